.. ---------------------------------------------------------------------------
.. specification.rst : design specification of Hypostyle-CHU
.. ---------------------------------------------------------------------------

==================================
Hypostyle-CHU design specification
==================================

1. Design
=========

Hypostyle-CHU is the hair-strand curve hit unit of the RT core. It holds one
hair patch of 2,048 cubic Bezier segments in sixteen SRAMs, takes rays with
their candidate segment lists from the traversal unit, and returns the closest
hit of each ray. It is built on ASAP7 for 1.40 GHz (714 ps) as a top level,
``chu``, and eight copies of one hardened tile, ``chu_tile``.

The top contains the feeder, the segment banks, the crossbar, the issue logic,
the reduction and the register ring. The tiles cull and refine ray and segment
pairs. A pair (one ray and one candidate segment) is read from its bank,
carried by the crossbar to one tile, sheared into ray space and culled there,
refined by one of the tile's N secant units if it survives, and reported to the
reduction as exactly one result token. A ray completes when its last candidate
has been issued and all of its tokens have returned. Its record then leaves on
the hit port.

The formats, the arithmetic and everything seen at the ports and registers are
given in the interface specification (``doc/interface.rst``). The reference
model ``model/chu_model.py`` is bit exact for all of them.

The block is signed off against the targets in the table below, at SS
(0.63 V, 100 C) with OCV and also at FF.

+------------------------------+---------------------------------------------+
| Target                       | Value                                       |
+==============================+=============================================+
| Core clock ``clk``           | 1.40 GHz (714 ps), shared with the L1       |
+------------------------------+---------------------------------------------+
| Ring clock ``ring_clk``      | 100 MHz, asynchronous to ``clk``            |
+------------------------------+---------------------------------------------+
| Scan shift and capture       | 100 MHz on every clock                      |
+------------------------------+---------------------------------------------+
| Clock uncertainty            | 25 ps setup, 8 ps hold                      |
+------------------------------+---------------------------------------------+
| Clock insertion delay        | at most 650 ps from the ``clk`` port to any |
|                              | flop                                        |
+------------------------------+---------------------------------------------+
| Clock skew                   | at most 120 ps over both levels             |
+------------------------------+---------------------------------------------+
| Port budgets                 | integration notes, section 4                |
+------------------------------+---------------------------------------------+
| Tile placement               | 68% utilization, routed on M1 to M6         |
+------------------------------+---------------------------------------------+
| Top routing                  | M1 to M7 for signals, M8 and M9 for power   |
|                              | only                                        |
+------------------------------+---------------------------------------------+
| Channels between tiles       | plain routing channels, at most 12 um       |
+------------------------------+---------------------------------------------+
| Threshold voltage mix        | SLVT at most 25% of each level's cells, LVT |
|                              | open                                        |
+------------------------------+---------------------------------------------+
| Static IR drop               | at most 3% per rail, shared between the     |
|                              | levels (section 10)                         |
+------------------------------+---------------------------------------------+
| Outline                      | 2:1 rectangle, fixed at RTL freeze          |
+------------------------------+---------------------------------------------+
| Latency                      | a pair's token reaches the reduction within |
|                              | 160 cycles of its segment read, without     |
|                              | contention                                  |
+------------------------------+---------------------------------------------+
| Refine rate                  | 8N/6 pairs a cycle (2.67 at N = 2)          |
+------------------------------+---------------------------------------------+

2. Names
========

The names in the table below are fixed for both levels, because the locked
limits refer to them.

+------------------------------+---------------------------------------------+
| Item                         | Name                                        |
+==============================+=============================================+
| Top module and sign-off      | ``chu``                                     |
| level                        |                                             |
+------------------------------+---------------------------------------------+
| Tile module and sign-off     | ``chu_tile``, instances ``u_tile0`` to      |
| level                        | ``u_tile7``                                 |
+------------------------------+---------------------------------------------+
| Core clock port and SDC      | ``clk``, 714 ps                             |
| clock                        |                                             |
+------------------------------+---------------------------------------------+
| Ring clock port and SDC      | ``ring_clk``, 10 ns, asynchronous to        |
| clock                        | ``clk``                                     |
+------------------------------+---------------------------------------------+
| Resets, both active low      | ``rst_n`` (core domain), ``ring_rst_n``     |
|                              | (ring domain)                               |
+------------------------------+---------------------------------------------+
| Modes                        | ``func``, ``shift`` (``scan_en`` = 1,       |
|                              | ``scan_mode`` = 1, all clocks 10 ns),       |
|                              | ``capture`` (``scan_en`` = 0,               |
|                              | ``scan_mode`` = 1, all clocks 10 ns)        |
+------------------------------+---------------------------------------------+
| Test ports                   | ``scan_en``, ``scan_mode``, ``scan_in[*]``, |
|                              | ``scan_out[*]``                             |
+------------------------------+---------------------------------------------+
| Top port prefixes            | ``fill_``, ``ray_``, ``hit_``,              |
|                              | ``ring_in_``, ``ring_out_``                 |
+------------------------------+---------------------------------------------+
| Tile port prefixes           | ``seg_``, ``res_``, ``cfg_``, ``cnt_`` and  |
|                              | the test ports                              |
+------------------------------+---------------------------------------------+

Tiles ``u_tile0`` to ``u_tile3`` form the north row from west to east, and
``u_tile4`` to ``u_tile7`` the south row. Column c holds tiles c and c + 4.

3. Units and data flow
======================

The top-level units are listed in data-flow order in the table below, with
their planned pipeline depth.

+--------------+--------------------------------------------------+----------+
| Unit         | Function                                         | Stages   |
+==============+==================================================+==========+
| Ray input    | Port registers at the west end of the spine,     | 3        |
|              | derivation of the ray record from the header,    |          |
|              | allocation of 32 ray slots, candidate queue      |          |
+--------------+--------------------------------------------------+----------+
| Feeder       | Fill port registers, strand state, conversion of | 4        |
|              | a beat's eight segments to Bezier form, rotator  |          |
|              | onto the eight write buses                       |          |
+--------------+--------------------------------------------------+----------+
| Banks (8)    | Two ``fakeram_256x128`` each (points 0 and 1 in  | 2        |
|              | the first, points 2 and 3 in the second), write  |          |
|              | register, read registers beside the SRAM pins    |          |
+--------------+--------------------------------------------------+----------+
| Issue        | Up to four candidates a cycle of the current     | 1        |
|              | ray, from distinct banks, each to a tile that    |          |
|              | holds a credit                                   |          |
+--------------+--------------------------------------------------+----------+
| Crossbar     | Eight bank read registers to four column buses   | 3        |
|              | of 256 bits, each addressed to the north or the  |          |
|              | south tile of its column, with the ray record    |          |
|              | beside them                                      |          |
+--------------+--------------------------------------------------+----------+
| Reduction    | Eight result lanes, a minimum tree over tokens   | 4        |
|              | of one ray, closest-hit table of 32 slots,       |          |
|              | completion queue                                 |          |
+--------------+--------------------------------------------------+----------+
| Hit output   | Pipeline to the output registers at the west end | 2        |
+--------------+--------------------------------------------------+----------+
| Register     | Ring node in the ring domain, crossing to the    |          |
| ring         | configuration and status registers in the core   |          |
|              | domain                                           |          |
+--------------+--------------------------------------------------+----------+

The feeder converts the segments before the banks. A beat's window S holds the
three points kept from the strand's previous beat followed by the eight lanes,
and segment j of the beat takes the points S[j] to S[j+3]. Its B1 needs the
chord difference S[j+2] - S[j] and its B2 the difference S[j+3] - S[j+1], so
the eight segments share nine chord differences D_k = S[k+2] - S[k] (k = 0 to
8) in each component. The feeder therefore forms 36 products of the 1/6
constant instead of 64, then B1 and B2 with their saturation, in three stages
behind its port registers. A three-level rotator puts each converted segment on
the write bus of its own bank. Under the default mapping the eight segments of
a beat leave in one cycle, and under ``BANK_MAP`` 1 and 2 one segment leaves a
cycle, in index order.

Each bank has its own point-to-point write bus from the feeder, with the
signals in the table below.

+--------------+--------+------------------------------------------------------+
| Signal       | Width  | Meaning                                              |
+==============+========+======================================================+
| ``wr_valid`` | 1      | A segment for this bank in this cycle                |
+--------------+--------+------------------------------------------------------+
| ``wr_row``   | 8      | Row of the segment in the bank                       |
+--------------+--------+------------------------------------------------------+
| ``wr_data``  | 256    | Converted segment, B0 in [63:0] to B3 in [255:192],  |
|              |        | each point in the fill lane layout                   |
+--------------+--------+------------------------------------------------------+

The write buses leave the rotator without a register. The feeder's budget from
its clock to the bus is about 300 ps, which leaves about 320 ps for the wire to
the farthest bank. A beat accepted at edge a is on the write buses in cycle a+3
and is written into the SRAMs at edge a+5.

The first plan broadcast the raw beat along the spine and converted in each
bank. That form synthesized to about 58,000 cells for the fill path, with eight
converters of about 5,150 cells. The central form takes about 41,500 cells for
the whole fill path, and pays for it in spine wiring (section 8.2).

The ray input turns each header into the 182-bit ray record of interface
section 11.3, once per ray. The record carries the shear folded with the 2 x 2
matrix that restores perpendicular distance in ray space, so the tiles measure
true distances.

The issue logic picks up to four candidates a cycle from the first eight queued
candidates of the current ray, so that they fall in distinct banks. All
candidates on the column buses in one cycle belong to one ray, whose record is
broadcast beside them. Their order affects no record.

The tile contains the units in the table below.

+--------------+--------------------------------------------------+----------+
| Unit         | Function                                         | Stages   |
+==============+==================================================+==========+
| Input buffer | Five entries of segment, ray record, slot and    | 1        |
|              | index, one credit each                           |          |
+--------------+--------------------------------------------------+----------+
| Cull         | Transform of two control points a cycle into ray | 8        |
|              | space, swept-sphere bounds, normalized u and v   |          |
|              | points, power-basis coefficients of f            |          |
+--------------+--------------------------------------------------+----------+
| Dispatch     | Survivor FIFO, round robin to the secant units,  | 2        |
|              | at most one pair every two cycles                |          |
+--------------+--------------------------------------------------+----------+
| Secant units | 20-stage loop with 20 pairs interleaved, six     | 120      |
| (N)          | passes on f(t) = u(t) u'(t) + v(t) v'(t), side   |          |
|              | data of each pair carried along                  |          |
+--------------+--------------------------------------------------+----------+
| Hit test and | Cubics of the normalized u and v points, of w    | 9        |
| normal       | and of the raw radius at the final parameter,    |          |
|              | distance test with the common shift, range test, |          |
|              | ray-space normal of 16 bits                      |          |
+--------------+--------------------------------------------------+----------+
| Result merge | One token a cycle to the top from cull rejects   | 2        |
|              | and secant results, FIFO sized for N + 1 tokens  |          |
|              | a cycle                                          |          |
+--------------+--------------------------------------------------+----------+

The secant units are fed round robin from the cull's survivor FIFO. A pair
enters a unit when an empty slot passes the entry stage and leaves after its
sixth pass.

Each pair carries the side data of the table below through its secant unit to
the hit test. The first form of the tile carried the full 21-bit u and v points
and the shifted 17-bit radii instead, 354 bits.

+-----------------------------------------------------------+----------------+
| Field                                                     | Bits           |
+===========================================================+================+
| Normalized u points nu0 to nu3, 14 bits each              | 56             |
+-----------------------------------------------------------+----------------+
| Normalized v points nv0 to nv3, 14 bits each              | 56             |
+-----------------------------------------------------------+----------------+
| Common shift s of the normalized points                   | 4              |
+-----------------------------------------------------------+----------------+
| w points w0 to w3, 21 bits each                           | 84             |
+-----------------------------------------------------------+----------------+
| Raw radii of B0 to B3, 10 bits each                       | 40             |
+-----------------------------------------------------------+----------------+
| tmax                                                      | 18             |
+-----------------------------------------------------------+----------------+
| Ray slot                                                  | 5              |
+-----------------------------------------------------------+----------------+
| Segment index                                             | 11             |
+-----------------------------------------------------------+----------------+
| Total                                                     | 274            |
+-----------------------------------------------------------+----------------+

4. Throughput
=============

4.1 Cull and refine rates
-------------------------

Each tile accepts one segment every two cycles, which is its cull rate, so the
eight tiles cull four pairs a cycle. The four column buses carry exactly this
rate at half the wiring of eight dedicated 256-bit links.

A secant unit holds 20 pairs, and each pair makes six passes of 20 cycles, so
a unit finishes one pair every six cycles. The block therefore refines 8N/6
pairs a cycle, which is 2.67 at N = 2. At N = 3 the refine rate would equal the
cull rate, so bank conflicts and short lists would show directly in the
measured rate.

The fill port takes one 64-byte beat a cycle under the default bank mapping,
because the eight segments of a steady beat fall in eight banks and are written
in one cycle. Under ``BANK_MAP`` 1 and 2 the feeder writes one segment a cycle,
and the port waits meanwhile.

4.2 Credits and input buffer
----------------------------

Flow control into a tile is by credits. The credit round trip R is estimated in
the table below.

+-----------------------------------------------------------+----------------+
| Step                                                      | Cycles         |
+===========================================================+================+
| Credit pulse from the tile to the top's credit counter    | 1              |
+-----------------------------------------------------------+----------------+
| Issue                                                     | 1              |
+-----------------------------------------------------------+----------------+
| Bank read                                                 | 2              |
+-----------------------------------------------------------+----------------+
| Crossbar                                                  | 3              |
+-----------------------------------------------------------+----------------+
| Link to the tile and buffer write                         | 1              |
+-----------------------------------------------------------+----------------+
| Round trip R                                              | 8              |
+-----------------------------------------------------------+----------------+

A tile takes R/2 segments during one round trip at its cull rate, and one more
entry covers the cycle in which a credit is in transit. The input buffer
therefore holds R/2 + 1 = 5 entries. With two entries a tile would receive two
segments every 8 cycles, and the block would cull at most 2.0 pairs a cycle,
below the refine rate.

4.3 List length
---------------

A ray holds one of the 32 slots for about 160 cycles, from its header to its
record. A list of C surviving candidates therefore sustains at most 32C/160
pairs a cycle, so the refine rate of 2.67 pairs a cycle needs lists of at least
14 surviving candidates. A ray of C candidates is culled at C / ceil(C/4)
pairs a cycle, because four candidates of one ray issue in a cycle. The
sustained workload uses lists of 16 to 32 candidates that all survive the
cull.

5. Latency budget
=================

A pair's token must reach the reduction within 160 cycles of its segment's bank
read, without contention. The table below gives the target of each part of that
path, the first measurement and the final figure. The first measurement is of
the tile in its first form, from ``seg_valid`` to ``res_valid`` for a refined
pair, before the hit unit was rewritten (section 12). The top's parts have not
been measured yet.

+-----------------------------+---------+-------------------+----------------+
| Part                        | Target  | First measurement | Final          |
+=============================+=========+===================+================+
| Bank read and crossbar      | 6       | not measured      | to be measured |
+-----------------------------+---------+-------------------+----------------+
| Tile input buffer, cull and | 11      | 15                | to be measured |
| dispatch to a secant unit   |         |                   |                |
+-----------------------------+---------+-------------------+----------------+
| Six secant passes           | 120     | 120               | to be measured |
+-----------------------------+---------+-------------------+----------------+
| Hit test, normal and result | 11      | 14 (13 and 1)     | to be measured |
| merge                       |         |                   |                |
+-----------------------------+---------+-------------------+----------------+
| Link to the top and         | 6       | not measured      | to be measured |
| reduction                   |         |                   |                |
+-----------------------------+---------+-------------------+----------------+
| Total                       | 154     | 161 (149 in the   | to be measured |
|                             |         | tile and 12 at    |                |
|                             |         | target)           |                |
+-----------------------------+---------+-------------------+----------------+
| Limit                       | 160     | 160               | 160            |
+-----------------------------+---------+-------------------+----------------+

The targets give the tile 142 cycles, and the limit leaves it 148 once the top
has spent its 12. The tile in its first form took 149 cycles, one over. Its
path to dispatch took 15 cycles against 11, and its hit unit 13 against 9. The
rewritten hit unit has no slope or tangent steps. The margin is small, so every
stage that the RTL adds to these paths is counted against it.

6. Stage budget and the secant loop
===================================

A stage gets 714 ps less 25 ps of uncertainty and about 30 ps of setup. After
the 5% late derate and about 65 ps of clock to output, about 560 ps of logic
remain at SS. A whole 18 x 18 multiply needs 620 to 690 ps at SS and fits only
with most of the tile in SLVT, above the 25% share. Every multiply therefore
takes two stages, carry-save compression of the partial products with the
addend merged in, then the carry-propagate add. Any other stage holds at most
one such add of about 36 bits or its equal.

The secant loop is a recursive section. Its 20 stages are balanced by cut-set
retiming and 20-slow interleaving ("Time-area efficient multiplier-free
recursive filter architectures for FPGA implementation", section 3), so that
20 independent pairs occupy the loop at once and no pair sees its own result
before it is complete. The planned allocation of the 20 stages is given in the
table below.

+-----------------------------------------------------------+----------------+
| Step                                                      | Stages         |
+===========================================================+================+
| Five Horner steps of f(t), a multiply-add each            | 10             |
+-----------------------------------------------------------+----------------+
| Differences of f and t                                    | 1              |
+-----------------------------------------------------------+----------------+
| Leading-one detection and mantissa                        | 1              |
+-----------------------------------------------------------+----------------+
| Reciprocal table                                          | 1              |
+-----------------------------------------------------------+----------------+
| Product of abs(f) and the reciprocal                      | 2              |
+-----------------------------------------------------------+----------------+
| Shift and saturation of the ratio                         | 1              |
+-----------------------------------------------------------+----------------+
| Product of the ratio and abs(dt)                          | 2              |
+-----------------------------------------------------------+----------------+
| Update and clamp of t                                     | 2              |
+-----------------------------------------------------------+----------------+
| Loop                                                      | 20             |
+-----------------------------------------------------------+----------------+

7. Memories, ordering and configuration
=======================================

The sixteen SRAMs are ``fakeram_256x128`` macros with one port each, behind the
wrapper ``chu_sram_256x128``. A bank pair stores one segment per row, with
points 0 and 1 in the first SRAM and points 2 and 3 in the second. A bank
either reads or writes in a cycle. The bank mapping register selects which
bank and row hold a segment index (interface section 8).

The fill path and the candidate path never meet at a bank. Fill beats and
candidate beats are ordered by their acceptance at the ports, and a candidate
reads exactly the segments of the fill beats accepted before it. The rules that
give this order are in interface section 7.1.

The configuration registers and the status counters live in the core domain.
A configuration write from the ring is applied only when the core is idle, so
it never takes effect in the middle of a ray or a strand (interface section
7.2).

8. Floorplan
============

8.1 Arrangement
---------------

The die is a 2:1 rectangle. Four tiles stand in a north row and four in a south
row, and a horizontal spine between the rows holds the SRAMs and the top logic.
Every tile faces the spine, so no tile's data passes through a channel. The
channels between neighbouring tiles are plain routing channels of at most
12 um, with no cells. Tiles in the south row are mirrored copies of the same
tile.

The spine holds banks 0 to 3 in its west half and banks 4 to 7 in its east
half. Each bank is an SRAM pair, the second mirrored, with their pins facing a
shared channel that holds the bank's write and read registers. The issue logic,
the crossbar, the reduction, the feeder with the segment conversion and the
ring node sit in the center block between the two halves. Logic rows above and
below the SRAMs carry the spine's horizontal wiring, taps and repeater stages.
The ray and hit port registers sit at the west end of the spine.

The L1 fill port is on the north edge, rays and hits on the west edge, and the
register ring and the test ports on the south edge. The clock enters at the
middle of the north edge.

8.2 Spine cross-section
-----------------------

All east-west signal wiring at the top runs in the spine, on M6 over the SRAMs
and on M2, M4 and M6 in the logic rows, because M7 is vertical and M1 to M4 are
blocked over the SRAMs. The worst cross-section lies beside the center block,
where the buses in the table below cross.

+-----------------------------------------------------------+----------------+
| Bus                                                       | Bits           |
+===========================================================+================+
| Read buses of the four banks on that side                 | 1,024          |
+-----------------------------------------------------------+----------------+
| Column buses of the two columns on that side              | 512            |
+-----------------------------------------------------------+----------------+
| Write buses of the four banks on that side (4 x 265)      | 1,060          |
+-----------------------------------------------------------+----------------+
| Ray broadcast, ray record and slot (182 + 5)              | 187            |
+-----------------------------------------------------------+----------------+
| Result tokens of the four tiles on that side              | 400            |
+-----------------------------------------------------------+----------------+
| Ray input and hit output to the west-end ports            | 280            |
+-----------------------------------------------------------+----------------+
| Read valid and row of the four banks (4 x 9)              | 36             |
+-----------------------------------------------------------+----------------+
| Total                                                     | 3,499          |
+-----------------------------------------------------------+----------------+

A write bus holds 265 bits (valid, row and 256 bits of data). The write buses
take the place of the raw beat broadcast of the first plan, which was counted
at 529 bits and came to 739 as built, because the three points kept from the
previous beat went along. The write valid and row are counted with the write
buses, so the bank control left is the read valid and row of each bank.

8.3 Spine height
----------------

The plan's spine carried 2,937 bits in 160 um at 70% of its tracks, with 1,312
M6 tracks over the 84 um SRAMs and the M2, M4 and M6 tracks of 76 um of logic
rows. That is about 18.4 bits per um of spine height, and at the same rate the
cut of section 8.2 needs the height derived in the table below.

+-----------------------------------------------------------+----------------+
| Item                                                      | Value          |
+===========================================================+================+
| Bits across the worst cut                                 | 3,499          |
+-----------------------------------------------------------+----------------+
| Bits per um of spine at 70% of the tracks (2,937 / 160)   | 18.4           |
+-----------------------------------------------------------+----------------+
| Spine height needed by the wiring, S_min                  | 190 um         |
+-----------------------------------------------------------+----------------+
| SRAM height within S_min                                  | 84 um          |
+-----------------------------------------------------------+----------------+
| Logic rows within S_min                                   | 106 um         |
+-----------------------------------------------------------+----------------+

The rate is an average over the plan's spine. The added height is all logic
rows, which hold more tracks per um than the part over the SRAMs, so S_min is
on the safe side.

The spine height is not chosen on its own, however. With tiles of width w and
height h, channels of 12 um and an edge margin m, the die is 4w + 36 + 2m wide
and 2h + S + 2m high, and the 2:1 rule makes the height half the width:

::

    2h + S + 2m = (4w + 36 + 2m) / 2
    S           = 2 (w - h) + 18 - m

Once the tile outline is fixed, the rule sets the spine height. The wiring only
bounds it from below, so the tile must be wider than it is high by at least

::

    w - h >= (S_min - 18 + m) / 2 = (190 - 18 + 5) / 2 = 88.5 um

with the edge margin m of 5 um. The tile floorplan shapes its outline to this
excess at its own area (section 8.4), and the spine then gets what the rule
leaves, which is S_min up to the rounding of the outline to the placement grid.

The count is taken again from the synthesized top and at the first top global
route, and the excess follows it. Splitting the crossbar into a west and an
east half, at the middle of each half of the spine, lowers the count and is the
first fallback.

8.4 Outline
-----------

With the excess of section 8.3 the 2:1 rule reads

::

    w = h + (2S - 36 + 2m) / 4

and the tile's area then fixes h. The table below derives the outline from the
planned tile and from the first synthesis of the tile in its first form. It is
derived again from the final tile, and the outline is fixed at RTL freeze.

+---------------------------------------+------------------+------------------+
| Item                                  | Plan             | First synthesis  |
+=======================================+==================+==================+
| Tile cells at N = 2                   | 38,000           | about 140,000    |
+---------------------------------------+------------------+------------------+
| Tile flops                            | 17,000           | 34,924           |
+---------------------------------------+------------------+------------------+
| Tile cell area                        | 9,000 um2        | 24,370 um2       |
+---------------------------------------+------------------+------------------+
| Tile outline at 68% utilization       | 13,200 um2       | 35,840 um2       |
+---------------------------------------+------------------+------------------+
| Tile w x h (S = 190 um, m = 5 um, so  | 167 x 79 um      | 239 x 150 um     |
| w = h + 88.5 um)                      |                  |                  |
+---------------------------------------+------------------+------------------+
| Die (4w + 46 by 2h + S + 10)          | 716 x 358 um     | 1,001 x 500 um   |
+---------------------------------------+------------------+------------------+

The plan's flops are the 40 pairs in the secant loops at about 340 bits, the
input buffer and the cull. Its cell area counts 17,000 SDFHx1 at 0.365 um2 and
21,000 other cells at 0.1 um2 (8,300 um2), with the clock tree, hold buffers
and taps on top. The first synthesis's cell area is that of its placement (run
2 in ``runs/``), before the clock tree.

8.5 Pins and layers
-------------------

The tiles route on M1 to M6 and have every signal pin on the spine-facing edge,
on M5, with the clock pin at the middle of that edge. The tile has 573 pins,
which use about 16% of the 3,480 M5 tracks along the 167 um edge of the planned
outline. The top routes on M1 to M7 and uses M7 over the tiles. M8 and M9 carry
only power.

The top's ports are counted in the table below against the edges that hold
them.

+-----------------------------+----------------------+----------------------+
| Edge                        | Ports                | Edge length          |
+=============================+======================+======================+
| North (fill, ``clk``,       | 535                  | 716 um               |
| ``rst_n``)                  |                      |                      |
+-----------------------------+----------------------+----------------------+
| West (rays and hits)        | 278                  | 358 um               |
+-----------------------------+----------------------+----------------------+
| South (register ring and    | 104                  | 716 um               |
| test)                       |                      |                      |
+-----------------------------+----------------------+----------------------+

9. Clocking
===========

The clock enters at the middle of the north edge. The top builds a trunk to the
center of the spine and an H-tree to the eight tile clock pins, which lie at the
middle of each tile's spine-facing edge. The insertion budget is split between
the levels as shown in the table below.

+-----------------------------------------------------------+----------------+
| Part                                                      | Budget         |
+===========================================================+================+
| ``clk`` port to a tile's clock pin (trunk and H-tree)     | 330 ps         |
+-----------------------------------------------------------+----------------+
| Tile clock pin to any tile flop                           | 270 ps         |
+-----------------------------------------------------------+----------------+
| Total                                                     | 600 ps         |
+-----------------------------------------------------------+----------------+
| Limit                                                     | 650 ps         |
+-----------------------------------------------------------+----------------+
| Margin                                                    | 50 ps          |
+-----------------------------------------------------------+----------------+

The skew over both levels is at most 120 ps. The top's own registers are
balanced to the tiles' registers. The registers on the fill, ray and hit port
paths are balanced within 30 ps of their mean at every corner, because these
paths are budgeted against the neighbouring partitions. The SRAM clock pins hang
on the register tree about 40 ps ahead of the bank registers. This gives the
SRAM inputs their 50 ps of hold at FF, where the bank registers are about
28 ps short on a common leaf, and gives the read path the same 40 ps. The
project's own script measures insertion and skew over both levels and reports
the insertion to each tile.

The ring domain has its own small tree from ``ring_clk``. In ``shift`` and
``capture`` every clock runs at 10 ns.

Clock gates are ICG cells behind the wrapper ``chu_clock_gate``, with the test
enable on ``scan_en``. The secant units, the crossbar registers, the bank
registers, the feeder and each reduction slot are gated.

10. Power
=========

The tile's grid is M1 rails with M5 and M6 straps. The top's grid runs on M7 to
M9, with M5 straps over the SRAMs' M4 pins. The static IR drop limit of 3% is
split as shown in the table below, because the drops of the two levels add.

+---------------------------------------------+------------------------------+
| Level                                       | Static IR drop limit         |
+=============================================+==============================+
| Inside a tile                               | 1%                           |
+---------------------------------------------+------------------------------+
| Top, from the bumps to the tile pins and    | 2%                           |
| the SRAMs                                   |                              |
+---------------------------------------------+------------------------------+
| Total                                       | 3%                           |
+---------------------------------------------+------------------------------+

The top's drop is computed with 6 mW for each SRAM (an estimate) and with each
tile's current. Until the tile's power on the sustained workload exists, each
tile is counted at 40 mW, an estimate derived in the table below for 1.40 GHz
with every secant unit busy.

+---------------------------------------+----------------------+------------+
| Part                                  | Basis                | Power      |
+=======================================+======================+============+
| Clock of 17,000 flops with their      | about 1.2 fJ a cycle | 29 mW      |
| share of the tree                     | each (0.6 fJ         |            |
|                                       | internal to SDFHx1   |            |
|                                       | at SS, doubled for   |            |
|                                       | pin and tree load)   |            |
+---------------------------------------+----------------------+------------+
| Other 21,000 cells                    | 20% toggle rate,     | 6 mW       |
|                                       | about 1 fJ a toggle  |            |
+---------------------------------------+----------------------+------------+
| Leakage and allowance                 |                      | 5 mW       |
+---------------------------------------+----------------------+------------+
| Tile (estimate)                       |                      | 40 mW      |
+---------------------------------------+----------------------+------------+

The estimate rests on the planned 17,000 flops. The tile's first form had
34,924, which would raise the clock term from 29 mW to about 59 mW, so the
estimate is made again from the final count.

The SRAMs alone draw about 1 W/mm2 over the spine. On this estimate the tiles
draw about 3 W/mm2, three times as much, so their current sets the drop in the
top's grid over the tile rows. The top is fed at points along the M9 straps
under every bump, with bump rows over the spine.

SLVT cells are at most 25% of each level's cells. The flow checks the share
after each synthesis.

11. Resets, crossings and test
==============================

Each clock domain has its own reset, and each reset alone clears only its own
domain. A core reset clears all core state and the tiles and returns the
configuration to its defaults. The SRAMs keep their contents, but the stored
patch is marked undefined. A ring reset clears only the ring node and the ring
side of the crossings. No port accepts a transfer while the logic behind it is
in reset. The assertion of each reset is synchronized too. The ready and valid
outputs of the core ports fall from their registers one cycle before the
internal core reset begins. What each reset does at the ports is specified in
interface section 10.

The only crossings are between the ring node and the core domain. A ring
request is held in a ring-side snapshot register, which loads only when its
request and the synchronized acknowledge are both low and whose data bits have
no reset. Request and acknowledge pass through two-flop synchronizers behind
the wrapper ``chu_sync``, and the core returns read data and status the same
way.

Both levels have full scan. ASAP7's scan flops have no asynchronous reset, so
every register resets synchronously, and the reset synchronizers sample their
reset input like any other asynchronous input. ``scan_mode`` selects the reset
port directly. Each tile has four chains. The top has eight chains of its own
in the core domain and one chain in the ring domain, clocked by ``ring_clk``.
No chain ends on a synchronizer's first stage. The chain numbering is given in
the integration notes, section 6.

12. Size and the parameter N
============================

The size parameter is the number of secant units per tile, N. It is planned at
N = 2, with 1 to 3 accepted. The tile is planned at 38,000 cells and the top at
34,000 cells of its own, and the locked limits allow at most twice these,
76,000 cells for the tile and 68,000 for the top. The pair state of the secant
loops holds most of the tile's flops, so the tile's size follows N closely.

The first synthesis of the whole tile at N = 2 gave about 140,000 cells, with
34,924 flops. It exceeded the planned 38,000 cells and the ceiling of 76,000,
and also the 110,000 cells up to which the sign-off run fits this machine in
one level. Its cells by unit are given in the table below.

+-----------------------------------------------------------+----------------+
| Unit                                                      | Cells          |
+===========================================================+================+
| Secant units, two of about 30,000                         | 60,000         |
+-----------------------------------------------------------+----------------+
| Hit test and normal                                       | 38,000         |
+-----------------------------------------------------------+----------------+
| Cull                                                      | 37,000         |
+-----------------------------------------------------------+----------------+
| Input buffer                                              | 4,600          |
+-----------------------------------------------------------+----------------+
| Tile, with dispatch and result merge                      | 140,000        |
+-----------------------------------------------------------+----------------+

The figures are rounded. After this synthesis the following changes were made:

- Hit unit. The hit test works on the 14-bit normalized u and v points with
  their common shift, the radius is the raw 10-bit radius evaluated as a cubic
  and shifted by the patch scale afterwards, and the normal is the ray-space
  offset from the curve's axis toward the ray (interface, sections 12.8 and
  12.9). The first form evaluated full-width cubics and three slopes and formed
  a normal from the tangent.
- Side data. A pair carries 274 bits through its secant unit instead of 354
  (section 3), in every stage of both loops.
- Flop polarity. ASAP7's scan flops have only an inverted output, so a register
  that presents its data in true polarity needs an inverter on every bit.
  Registers that only pass data on now take the inverted output as it is and
  save that inverter.
- Multiplier stage. The first stage of each two-stage multiply ends in
  carry-save form, as section 6 describes, instead of two partial products each
  formed with its own carry-propagate add.

The final count is to be measured. N is then chosen within 1 to 3 to come
nearest the planned tile size.

At the top, the fill path alone takes about 41,500 cells with the central
conversion of section 3, more than the 34,000 planned for the whole top. The
top's own count is to be measured against its ceiling of 68,000.

13. Verification
================

The reference model in Python is bit exact for every format, rounding,
saturation, tie and secant rule. The self-checking top-level testbench is
written from the interface specification, independently of the RTL. It
compares each hit record with the model by ray tag, since records of
different rays may leave in any order.

The testbench has the runs in the table below. They are planned, and none of
them exists yet.

+-----------------+-------------------------------------------------------------+
| Run             | Content                                                     |
+=================+=============================================================+
| ``workload``    | Sustained traffic with lists of 16 to 32 candidates that    |
|                 | all survive, keeping every secant unit busy. Prints         |
|                 | ``FIGURE refined_pairs_per_cycle`` over its steady-state    |
|                 | window and gives the activity for power.                    |
+-----------------+-------------------------------------------------------------+
| ``latency``     | Uncontended pairs. Prints                                   |
|                 | ``FIGURE uncontended_latency_cycles``, the longest time     |
|                 | from a segment read to its token at the reduction.          |
+-----------------+-------------------------------------------------------------+
| ``cases``       | Every input file of ``tests/cases``, bit exact against the  |
|                 | model.                                                      |
+-----------------+-------------------------------------------------------------+
| ``core_reset``  | Core reset alone in mid-traffic, with an access in the      |
|                 | first cycle after it ends, then refill and query.           |
+-----------------+-------------------------------------------------------------+
| ``ring_reset``  | Ring reset alone in mid-traffic and with a ring request     |
|                 | open, with an access in the first cycle after it ends.      |
+-----------------+-------------------------------------------------------------+
| ``ring_writes`` | Configuration writes at every point of a ray and a strand,  |
|                 | back to back and during traffic.                            |
+-----------------+-------------------------------------------------------------+
| ``one_tile``    | One tile enabled, streaming culled pairs, measuring that    |
|                 | tile's accept rate against 0.5 pair a cycle.                |
+-----------------+-------------------------------------------------------------+
| ``short_lists`` | Lists shorter than 14 and empty lists, with the measured    |
|                 | rate compared against 32C/160.                              |
+-----------------+-------------------------------------------------------------+
| ``mappings``    | Each bank mapping, the patch-undefined status after a       |
|                 | change, refill and query.                                   |
+-----------------+-------------------------------------------------------------+

The figures that the sign-off command checks are the refine rate (at least 2.6
pairs a cycle) and the uncontended latency (at most 160 cycles).

14. Figures from synthesis and layout
=====================================

The figures in the table below come from synthesis, placement, routing and the
testbench. The first measurement is of the tile in its first form, before the
changes of section 12. The final figures are filled in from the runs recorded
in ``runs/``. The SRAM model is an abstract view with a typical corner only, so
figures that involve the SRAMs are estimates.

+-------------------------+--------------+------------------+----------------+
| Figure                  | Planned      | First            | Final          |
|                         |              | measurement      |                |
+=========================+==============+==================+================+
| Tile cells at N = 2     | 38,000       | about 140,000    | to be measured |
+-------------------------+--------------+------------------+----------------+
| Tile flops              | 17,000       | 34,924           | to be measured |
+-------------------------+--------------+------------------+----------------+
| Top cells of its own    | 34,000       | fill path alone  | to be measured |
|                         |              | about 41,500     |                |
+-------------------------+--------------+------------------+----------------+
| Tile cell area          | 9,000 um2    | 24,370 um2 after | to be measured |
|                         |              | placement        |                |
+-------------------------+--------------+------------------+----------------+
| SLVT share, tile and    | at most 25%  | not recorded     | to be measured |
| top                     |              |                  |                |
+-------------------------+--------------+------------------+----------------+
| Spine cross-section     | 3,499 bits   | not recorded     | to be measured |
| from the synthesized    |              |                  |                |
| top                     |              |                  |                |
+-------------------------+--------------+------------------+----------------+
| Overflow over the spine | none         | not recorded     | to be measured |
| at the first top global |              |                  |                |
| route                   |              |                  |                |
+-------------------------+--------------+------------------+----------------+
| Tile setup slack at SS  | not negative | 7.4 ps (run 2)   | to be measured |
| after placement         |              |                  |                |
+-------------------------+--------------+------------------+----------------+
| Insertion delay to each | at most 330  | not recorded     | to be measured |
| tile's clock pin        | ps           |                  |                |
+-------------------------+--------------+------------------+----------------+
| Insertion delay and     | at most 650  | not recorded     | to be measured |
| skew over both levels   | ps and 120   |                  |                |
|                         | ps           |                  |                |
+-------------------------+--------------+------------------+----------------+
| Worst top paths through | within 714   | not recorded     | to be measured |
| the crossbar and the    | ps           |                  |                |
| reduction, with their   |              |                  |                |
| wire share of delay     |              |                  |                |
+-------------------------+--------------+------------------+----------------+
| Hold buffers at the     | none needed  | not recorded     | to be measured |
| bank SRAM inputs at FF  | with the 40  |                  |                |
|                         | ps offset    |                  |                |
+-------------------------+--------------+------------------+----------------+
| Tile power on the       | 40 mW        | not recorded     | to be measured |
| sustained workload      | (estimate)   |                  |                |
+-------------------------+--------------+------------------+----------------+
| Static IR drop inside a | 1% and 2%    | not recorded     | to be measured |
| tile and at the top     |              |                  |                |
+-------------------------+--------------+------------------+----------------+
| Refined pairs a cycle   | 2.67         | not recorded     | to be measured |
| (``workload``)          |              |                  |                |
+-------------------------+--------------+------------------+----------------+
| Uncontended latency in  | 154          | 149 in the tile  | to be measured |
| cycles (``latency``)    |              | alone            |                |
+-------------------------+--------------+------------------+----------------+
