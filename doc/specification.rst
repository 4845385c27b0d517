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
the pipeline depth that the RTL gives them.

+--------------+--------------------------------------------------+----------+
| Unit         | Function                                         | Stages   |
+==============+==================================================+==========+
| Ray input    | Port register, derivation of the ray record in   | 1 + 12   |
|              | 12 stages, allocation of 32 ray slots, ray queue |          |
|              | of six rays, candidate beat queue of eight beats |          |
+--------------+--------------------------------------------------+----------+
| Feeder       | Fill port register, strand state, the nine       | 4        |
|              | sixths of a beat's chord differences in three    |          |
|              | stages, rotator onto the eight write buses       |          |
+--------------+--------------------------------------------------+----------+
| Banks (8)    | Two ``fakeram_256x128`` each, holding the        | 3        |
|              | 248-bit stored segment, SRAM input registers,    |          |
|              | SRAM read, read register beside the SRAM pins    |          |
+--------------+--------------------------------------------------+----------+
| Issue        | Buffer of two candidate beats, window of the     | 3        |
|              | current beat, up to four candidates a cycle in   |          |
|              | distinct banks, each to a column with a tile     |          |
|              | that holds a credit, output registers            |          |
+--------------+--------------------------------------------------+----------+
| Crossbar     | Column control delayed to meet the bank data,    | 2        |
|              | column select register, B1 and B2 formed and     |          |
|              | saturated, column output register with the ray   |          |
|              | record beside each column, each column addressed |          |
|              | to its north or south tile                       |          |
+--------------+--------------------------------------------------+----------+
| Reduction    | Link register beside each tile, one table port   | 6        |
|              | for each column with read, compare and write     |          |
|              | stages, closest-hit table of 32 slots, returned  |          |
|              | token count of each slot, completion pick and    |          |
|              | record read                                      |          |
+--------------+--------------------------------------------------+----------+
| Hit output   | Transit register, queue of two records with a    | 3        |
|              | skid register, head register at the west end     |          |
|              | that drives ``hit_data``                         |          |
+--------------+--------------------------------------------------+----------+
| Register     | Ring node in the ring domain, crossing to the    |          |
| ring         | configuration and status registers in the core   |          |
|              | domain                                           |          |
+--------------+--------------------------------------------------+----------+

The reduction counts from its link register to the record, and the hit output
from the record to ``hit_valid``, so a ray's last token reaches the port 9
cycles after its link register. Interface section 7.4 lists the depths that
verification needs.

The reduction sums each slot's returned tokens in a register before they are
taken from its outstanding count, one cycle after a hit reaches its port
register and two cycles after a miss reaches its link register. A hit's
table write lands at the end of the second cycle after its port register, and
a record is read no earlier than the fourth, so the last hit of a ray is in the
table when its record is read. Comparisons between two table ports are made
one stage early and registered, because the ports lie apart along the spine.

The hit output drives ``hit_data`` from the head register, which loads only
from the skid register and is placed by the west edge. ``hit_ready`` arrives
late at the port, so it reaches only the head's clock gate and the flags that
track the head and skid registers and the credit returned to the reduction.
Each of these flags selects between values formed from registered state. The
skid register loads only while it is empty, from the oldest queued record, or
from the transit register when the queue is empty. ``ray_ready`` is likewise
formed from registers only (interface section 7.3).

The conversion to Bezier form is split between the feeder and the crossbar. A
beat's window S holds the three points kept from the strand's previous beat
followed by the eight lanes, and segment j of the beat takes the points S[j] to
S[j+3]. Its B1 needs the chord difference S[j+2] - S[j] and its B2 the
difference S[j+3] - S[j+1], so the eight segments share nine chord differences
D_k = S[k+2] - S[k] (k = 0 to 8) in each component. The feeder therefore forms
36 sixths instead of 64, in three stages behind its port register: the chord
difference, the partial product of 43 D_k, and the sum of the three shifted
terms with the rounding (interface section 12.2). A bank stores each segment
as P1, sixth(P2 - P0), sixth(P3 - P1) and P2, and the crossbar forms B1 and B2
with their saturation in its column stage, on the way to the tiles. A
three-level rotator puts each segment on the write bus of its own bank. Under
the default mapping the eight segments of a beat leave in one cycle, and under
``BANK_MAP`` 1 and 2 one segment leaves a cycle, in index order.

Each bank has its own point-to-point write bus from the feeder, with the
signals in the table below.

+--------------+--------+------------------------------------------------------+
| Signal       | Width  | Meaning                                              |
+==============+========+======================================================+
| ``wr_valid`` | 1      | A segment for this bank in this cycle                |
+--------------+--------+------------------------------------------------------+
| ``wr_row``   | 8      | Row of the segment in the bank                       |
+--------------+--------+------------------------------------------------------+
| ``wr_data``  | 248    | Stored segment                                       |
+--------------+--------+------------------------------------------------------+

The stored segment is laid out as in the table below. Points use the fill
lane layout. A sixth holds x, y and z as signed 17-bit fields in [16:0],
[33:17] and [50:34], and the radius as a signed 9-bit field in [59:51]. The
SRAM pair stores bits [127:0] in the first macro and bits [247:128] in the
second, whose top eight bits are written as zero.

+-----------------+-------------+-------------------------------------------+
| Field           | Bits        | Content                                   |
+=================+=============+===========================================+
| P1              | [63:0]      | B0, point S[j+1]                          |
+-----------------+-------------+-------------------------------------------+
| sixth(P2 - P0)  | [123:64]    | Sixth of the chord difference D_j         |
+-----------------+-------------+-------------------------------------------+
| sixth(P3 - P1)  | [183:124]   | Sixth of the chord difference D_(j+1)     |
+-----------------+-------------+-------------------------------------------+
| P2              | [247:184]   | B3, point S[j+2]                          |
+-----------------+-------------+-------------------------------------------+

The write buses leave the rotator without a register. The feeder's budget from
its clock to the bus is about 300 ps, which leaves about 320 ps for the wire to
the farthest bank. A beat accepted at edge a is on the write buses in cycle a+3
and is written into the SRAMs at edge a+5.

The first plan broadcast the raw beat along the spine and converted in each
bank. That form synthesized to about 58,000 cells for the fill path, with eight
converters of about 5,150 cells. The central form took about 41,500 cells for
the whole fill path with B1 and B2 formed in the feeder, and 39,750 in its
present form (feeder, nine converters and eight banks, section 12). It pays
for this in spine wiring (section 8.2).

The ray input turns each header into the 182-bit ray record of interface
section 11.3, once per ray. The record carries the shear folded with the 2 x 2
matrix that restores perpendicular distance in ray space, so the tiles measure
true distances.

The issue logic holds the current candidate beat of the head ray, up to 12
indices, in a window. Each cycle it takes, in index order, the candidates whose
bank no earlier remaining candidate of the window uses, as many as there are
columns with a tile that holds a credit, and gives the k-th of them to the k-th
such column, counted from a first column that rotates. The first column moves
on by the number of columns served in each cycle, so that with every column
open a column passed over in one cycle is served first in the next. With a
fixed order the last column would get only the candidates that bank conflicts
leave, and its tiles would run empty while the others hold pairs. The south
tile of a column is chosen when the north one has no credit, when it holds more
credits, or in turn when both hold the same number. The window moves to the
next beat once all of its candidates have left. All candidates on the column
buses in one cycle belong to one ray, whose record is broadcast beside them.
Their order affects no record.

The tile contains the units in the table below. The depth of the cull is part
of the tile's measured latency (section 5).

+--------------+--------------------------------------------------+----------+
| Unit         | Function                                         | Stages   |
+==============+==================================================+==========+
| Input buffer | Five entries of segment, ray record, slot and    | 1        |
|              | index, one credit each                           |          |
+--------------+--------------------------------------------------+----------+
| Cull         | Pair read in two halves on consecutive cycles,   |          |
|              | transform of two control points a cycle into ray |          |
|              | space, swept-sphere bounds, normalized u and v   |          |
|              | points, power-basis coefficients of f            |          |
+--------------+--------------------------------------------------+----------+
| Dispatch     | One survivor register, round robin to the secant | 1        |
|              | units, at most one pair every two cycles         |          |
+--------------+--------------------------------------------------+----------+
| Secant units | 20-stage loop with 20 pairs interleaved, six     | 120      |
| (N)          | passes on f(t) = u(t) u'(t) + v(t) v'(t), side   |          |
|              | data of each pair carried along                  |          |
+--------------+--------------------------------------------------+----------+
| Hit test and | Cubics of the normalized u and v points, of w    | 10       |
| normal       | and of the raw radius at the final parameter,    |          |
|              | distance test with the common shift, range test, |          |
|              | ray-space normal of 16 bits                      |          |
+--------------+--------------------------------------------------+----------+
| Result merge | Port register for cull rejects and hit tokens,   | 1        |
|              | and one register for a reject that meets a token |          |
+--------------+--------------------------------------------------+----------+

The secant units are fed round robin from the cull's survivor register, and
the cull stalls while that register is full. A pair enters a unit when an
empty slot passes the entry stage and leaves after its sixth pass. Because
pairs are dispatched at least two cycles apart and all make six passes, at
most one unit delivers a result in a cycle, and the result merge needs no
queue.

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

A secant unit holds 20 pairs, and each pair makes six passes of 20 cycles, so a
unit finishes one pair every six cycles. The block therefore refines at most
8N/6 pairs a cycle, which is 2.67 at N = 2, and 8N/6 is the target. The locked
bound is 2.66 (8N/6 less the ends of the measured window). The dispatch loss
below takes some draws at every list length below the bound, down to 2.647
pairs a cycle, and lists of 16 candidates refine 2.553 to 2.599 (section 4.3).
At N = 3 the refine rate would equal the cull rate, so bank conflicts and short
lists would show directly in the measured rate.

Each tile's dispatch gives its secant units at most one pair every two
cycles between them, so that hit tokens leave the units at that rate too and
the tile's result merge can share its port with cull rejects. A free entry
slot that a unit shows in the cycle after a dispatch therefore passes empty
while a pair waits, and returns 20 cycles later. Which tile falls into this
pattern, and how often, depends on the draw.

The fill port takes one 64-byte beat a cycle under the default bank mapping,
because the eight segments of a steady beat fall in eight banks and are written
in one cycle. Under ``BANK_MAP`` 1 and 2 the feeder writes one segment a cycle,
and the port waits meanwhile.

4.2 Credits and input buffer
----------------------------

Flow control into a tile is by credits. The credit round trip R, from the
edge at which an entry leaves the input buffer to the edge at which a pair
sent on its credit is written into the buffer, is given in the table below.

+-----------------------------------------------------------+----------------+
| Step                                                      | Cycles         |
+===========================================================+================+
| Credit pulse register in the tile, then the top's credit  | 1              |
| counter                                                   |                |
+-----------------------------------------------------------+----------------+
| Issue output register                                     | 1              |
+-----------------------------------------------------------+----------------+
| SRAM input register, SRAM read, bank read register        | 3              |
+-----------------------------------------------------------+----------------+
| Crossbar column select and output registers               | 2              |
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

A ray holds one of the 32 slots from its header to the read of its record.
With no contention that is 14 cycles from the header to the first bank read,
the latency of section 5 from the read to the token at the reduction, and 5
cycles more until the record is read, plus one cycle for each further issue
cycle of its list, about 173 cycles for a ray of one issue cycle. At the refine
rate of 8N/6 the secant units are saturated, so pairs also wait in the tiles'
input buffers, up to five a tile, and a ray keeps its slot until its last pair
is done. A ray of 16 candidates then holds its slot for about 193 cycles. The
ray port keeps a margin of one slot (interface, section 7.3), so lists of 16
carry at most 31 x 16 / 193 = 2.57 pairs a cycle, and 8N/6 = 2.67 needs lists
of at least 2.67 x 193 / 31 = 17 candidates.

A ray of C candidates is culled at C / ceil(C/4) pairs a cycle for a list in
full beats of 12, because at most four candidates of one ray issue in a cycle.
A beat of k indices takes at least ceil(k/4) issue cycles.

The sustained workload uses lists of 16 to 32 candidates that all survive the
cull, each list in full beats of 12 indices, the rest in its last beat, with
indices in random banks. Rays are sent back to back with ``hit_ready`` held
high. Lists of 64 to 96 candidates run the same way over a cluster of
segments that culls none (section 13). The refine rates that the design
reaches on such traffic are given in the table below, as refined pairs a cycle
over a steady-state window of 1,600 records (600 for lists of 64 to 96), over
draws of the runs of section 13 (``make rates`` with 1,200 draws on commit
a3d92e4, RTL of commit a471a8e). Each draw builds the run's stimulus from its
own seed. Draws of the same traffic made outside the project reached the
lower figures of section 4.1 (runs/chu_refine_draws.rst).

+---------------------------+----------------+--------+------------------------+
| Lists                     | Run            | Draws  | Refined pairs a cycle  |
+===========================+================+========+========================+
| 16 to 32 candidates       | ``workload``   | 400    | 2.6527 to 2.6658, 8    |
|                           |                |        | draws below 2.66       |
+---------------------------+----------------+--------+------------------------+
| 16 candidates             | ``lists16``    | 200    | 2.5538 to 2.5974, all  |
|                           |                |        | below 2.66             |
+---------------------------+----------------+--------+------------------------+
| 32 candidates             | ``lists32``    | 400    | 2.6511 to 2.6662, 8    |
|                           |                |        | draws below 2.66       |
+---------------------------+----------------+--------+------------------------+
| 64 to 96 candidates       | ``lists64``    | 200    | 2.6551 to 2.6665, 1    |
|                           |                |        | draw below 2.66        |
+---------------------------+----------------+--------+------------------------+

Lists of 16 miss 8N/6 by about 3%, because 31 slots held for about 193 cycles
carry fewer pairs than the secant units refine, and the dispatch loss of
section 4.1 adds to it. That loss also takes some draws of every other list
length below 2.66, lists of 32 and longer included. These misses are listed
in ``signoff/pending``.

5. Latency budget
=================

A pair's token must reach the reduction within 160 cycles of its segment's bank
read, without contention as the interface specification defines it in section
7.4. The read is counted from the edge at which the issue logic registers it,
and the token is counted at the edge at which the reduction's link register
takes it. The table below gives the depth of each part of that path as the RTL
has it, with the plan's target.

+-----------------------------+---------+-------------------------------------+
| Part                        | Target  | RTL                                 |
+=============================+=========+=====================================+
| Bank read and crossbar, to  | 6       | 5                                   |
| ``seg_valid``               |         |                                     |
+-----------------------------+---------+-------------------------------------+
| Tile, from ``seg_valid`` to | 142     | 146                                 |
| ``res_valid`` of a hit      |         |                                     |
+-----------------------------+---------+-------------------------------------+
| of which six secant passes  | 120     | 120                                 |
+-----------------------------+---------+-------------------------------------+
| of which hit test, normal   | 11      | 11                                  |
| and result register         |         |                                     |
+-----------------------------+---------+-------------------------------------+
| Link register at the        | 6       | 1                                   |
| reduction                   |         |                                     |
+-----------------------------+---------+-------------------------------------+
| Total                       | 154     | 152, measured by the ``latency``    |
|                             |         | run                                 |
+-----------------------------+---------+-------------------------------------+
| Limit                       | 160     | 160                                 |
+-----------------------------+---------+-------------------------------------+

The top adds 6 cycles to the tile's own latency, so the tile may take up to
154 cycles. The tile in its first form took 149 cycles with a hit unit of 13
stages, and the present hit unit has 10 stages and no slope or tangent steps.
The tile now takes 146 cycles, and the pair's token reaches the link register
152 cycles after its read, 8 cycles inside the limit.

Two fixed depths lie outside this path and are needed to measure it at the
ports. The first bank read of a ray is issued 14 cycles after its header is
accepted, when its first candidate beat follows within 10 cycles (12 stages of
ray derivation after the port register), and 4 cycles after a candidate beat
whose ray record is already derived. The ray's record is on ``hit_valid`` 9
cycles after the link register takes its last token. A testbench that measures
from the header accepted at edge p to ``hit_valid`` after edge h therefore
finds the latency as h - p - 23, for a ray of one candidate. The interface
specification, section 7.4, lists these depths.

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
before it is complete. The allocation of the 20 stages in the RTL is given in
the table below.

+-----------------------------------------------------------+----------------+
| Step                                                      | Stages         |
+===========================================================+================+
| Five Horner steps of f(t), a multiply-add each            | 1 to 10        |
+-----------------------------------------------------------+----------------+
| Differences of f and t                                    | 11             |
+-----------------------------------------------------------+----------------+
| Leading one of abs(df)                                    | 12             |
+-----------------------------------------------------------+----------------+
| Mantissa bits below the leading one                       | 13             |
+-----------------------------------------------------------+----------------+
| Reciprocal table and abs(f)                               | 14             |
+-----------------------------------------------------------+----------------+
| Product of abs(f) and the reciprocal                      | 15 and 16      |
+-----------------------------------------------------------+----------------+
| Shift by the leading one and saturation of the ratio      | 17             |
+-----------------------------------------------------------+----------------+
| Product of the ratio and abs(dt)                          | 18 and 19      |
+-----------------------------------------------------------+----------------+
| Update and clamp of t                                     | 20             |
+-----------------------------------------------------------+----------------+

A pair enters the loop into register 20 with t = 1, as if it had just been
updated, and leaves from stage 20 after its sixth pass, so that a new pair can
take its slot in the same cycle.

7. Memories, ordering and configuration
=======================================

The sixteen SRAMs are ``fakeram_256x128`` macros with one port each, behind the
wrapper ``chu_sram_256x128``. A bank pair stores one segment per row as P1,
the two sixths and P2 (section 3), bits [127:0] in the first SRAM and bits
[247:128] in the second. A bank either reads or writes in a cycle. The bank
mapping register selects which bank and row hold a segment index (interface
section 8).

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

A west port region in the spine rows west of bank 0 holds the hit port's head
register and the gates on its port paths, because the hit port spends most of
its cycle outside the die. Buffers that timing repair adds to these paths may
leave the region. The ray port registers feed the beat decode in the same
cycle and are placed with it, since the ray inputs leave room for the wire.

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
| Write buses of the four banks on that side (4 x 257)      | 1,028          |
+-----------------------------------------------------------+----------------+
| Ray broadcast, ray record and slot (182 + 5)              | 187            |
+-----------------------------------------------------------+----------------+
| Result tokens of the four tiles on that side              | 400            |
+-----------------------------------------------------------+----------------+
| Ray input and hit output to the west-end ports            | 280            |
+-----------------------------------------------------------+----------------+
| Read valid and row of the four banks (4 x 9)              | 36             |
+-----------------------------------------------------------+----------------+
| Total                                                     | 3,467          |
+-----------------------------------------------------------+----------------+

A write bus holds 257 bits (valid, row and 248 bits of data). It held 265
bits while B1 and B2 were formed in the feeder, and the counts of runs 6 to 10
below were made on that form. The write buses take the place of the raw beat
broadcast of the first plan, which was counted at 529 bits and came to 739 as
built, because the three points kept from the previous beat went along. The
write valid and row are counted with the write buses, so the bank control left
is the read valid and row of each bank.

The nets across the cut were counted on the placed top of run 6 (the record
``runs/chu_spine_groute.rst``). The table below compares the count at the west
cut, which is the worse of the two, with the estimate.

+-----------------------------------------------+-------------+-------------+
| Group                                         | Estimate    | West cut,   |
|                                               |             | run 6       |
+===============================================+=============+=============+
| Write buses                                   | 1,028       | 1,079       |
+-----------------------------------------------+-------------+-------------+
| Read buses                                    | 1,024       | 1,062       |
+-----------------------------------------------+-------------+-------------+
| Column buses                                  | 512         | 428         |
+-----------------------------------------------+-------------+-------------+
| Ray broadcast                                 | 187         | 171         |
+-----------------------------------------------+-------------+-------------+
| Result tokens                                 | 400         | 15          |
+-----------------------------------------------+-------------+-------------+
| Ray and hit paths                             | 280         | 23          |
+-----------------------------------------------+-------------+-------------+
| Bank control                                  | 36          | 45          |
+-----------------------------------------------+-------------+-------------+
| Buses of the estimate                         | 3,467       | 2,823       |
+-----------------------------------------------+-------------+-------------+
| Every signal net across the cut               |             | 4,389       |
+-----------------------------------------------+-------------+-------------+

The bank buses match the estimate. Few tokens and ray paths cross because the
placer spreads the top's own logic over banks 2 and 3 instead of keeping it in
the center block, so the reduction's and the feeder's own nets cross the cut
in their place. The west cut therefore carries about 25% more signal nets than
the estimate.

8.3 Spine height
----------------

The plan's spine carried 2,937 bits in 160 um at 70% of its tracks, with 1,312
M6 tracks over the 84 um SRAMs and the M2, M4 and M6 tracks of 76 um of logic
rows. That is about 18.4 bits per um of spine height, and at the same rate the
cut of section 8.2 needs the height derived in the table below.

+-----------------------------------------------------------+----------------+
| Item                                                      | Value          |
+===========================================================+================+
| Bits across the worst cut                                 | 3,467          |
+-----------------------------------------------------------+----------------+
| Bits per um of spine at 70% of the tracks (2,937 / 160)   | 18.4           |
+-----------------------------------------------------------+----------------+
| Spine height needed by the wiring, S_min                  | 189 um         |
+-----------------------------------------------------------+----------------+
| SRAM height within S_min                                  | 84 um          |
+-----------------------------------------------------------+----------------+
| Logic rows within S_min                                   | 105 um         |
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

    w - h >= (S_min - 18 + m) / 2 = (189 - 18 + 5) / 2 = 88 um

with the edge margin m of 5 um. The tile floorplan shapes its outline to this
excess at its own area (section 8.4), and the spine then gets what the rule
leaves, which is S_min up to the rounding of the outline to the placement grid.

The first top global routes decided the height, as the table below shows
(runs 7 and 10). The same RTL was routed with the plan's spine and with a
190 um spine, the S_min of the 265-bit write buses. Only the spine height and
the tile outline that the 2:1 rule gives with it differ.

+-----------------------------------------------+-------------+-------------+
| Figure                                        | 160 um      | 190 um      |
|                                               | spine       | spine       |
+===============================================+=============+=============+
| Run                                           | 7           | 10          |
+-----------------------------------------------+-------------+-------------+
| Signal nets across the west cut               | 4,389       | 4,398       |
+-----------------------------------------------+-------------+-------------+
| Global route overflow, tracks                 | 12,381      | 1,081       |
+-----------------------------------------------+-------------+-------------+
| Overflow on M6                                | 6,627       | 674         |
+-----------------------------------------------+-------------+-------------+
| Tightest area, of what detailed routing can   | 134%        | 108%        |
| fill                                          |             |             |
+-----------------------------------------------+-------------+-------------+
| Die area above capacity                       | 0.9%        | 0.0%        |
+-----------------------------------------------+-------------+-------------+

At 160 um, 99% of the overflow lay between x = 340 and 370 um, over the first
SRAM of bank 3 beside the center block, where only M6 runs horizontally. The
190 um spine removes 91% of it, and what remains is spread thinly along the
spine. At the rate of the estimate, the 4,389 nets counted would need about
240 um. About 1,500 of them are the top's own nets that the placer spread over
the cut, and the route of run 10 carries them at 190 um with little overflow.
The spine was first set at 190 um (``SPINE_HEIGHT`` in
``flow/settings/outline.mk``). The first global route of the reworked top
(run 15) still had 2,649 tracks of overflow, 2,286 of them at the center
block between x = 360 and 560 um on M4 and M6, where the top's own logic and
the column buses cross the cut. The spine is therefore 230 um, and the top
places its cells at a density of 0.55, so that the center block spreads over
more rows. With both, the global route of run 18 has no gcell edge short of
tracks. It uses 190 tracks of the 25% reserve that the layer adjustment keeps
for the detailed router, at 194 edges, and the detailed route ends with no
violation.

8.4 Outline
-----------

With the excess of section 8.3 the 2:1 rule reads

::

    w = h + (2S - 36 + 2m) / 4

and the tile's area then fixes h. The table below derives the outline from the
planned tile, from the first synthesis of the tile in its first form, and
records the outline of runs 8 and 9, which the flow derives from the placed
tile of run 5. The outline is derived again from the final tile and fixed at
RTL freeze.

+-----------------------------+----------------+----------------+----------------+
| Item                        | Plan           | First          | Runs 8 and 9   |
|                             |                | synthesis      |                |
+=============================+================+================+================+
| Tile cells at N = 2         | 38,000         | about 140,000  | 83,710         |
|                             |                |                | synthesized,   |
|                             |                |                | 93,738 routed  |
|                             |                |                | (run 60)       |
+-----------------------------+----------------+----------------+----------------+
| Tile flops                  | 17,000         | 34,924         | not recorded   |
+-----------------------------+----------------+----------------+----------------+
| Tile cell area              | 9,000 um2      | 24,370 um2     | 17,891 um2     |
+-----------------------------+----------------+----------------+----------------+
| Tile outline at 68%         | 13,200 um2     | 35,840 um2     | 26,237 um2     |
| utilization                 |                |                |                |
+-----------------------------+----------------+----------------+----------------+
| Tile w x h (S = 190 um,     | 167 x 79 um    | 239 x 150 um   | 212.1 x 123.7  |
| m = 5 um, so                |                |                | um             |
| w = h + 88.5 um)            |                |                |                |
+-----------------------------+----------------+----------------+----------------+
| Die (4w + 46 by 2h + S +    | 716 x 358 um   | 1,001 x 500 um | 894.2 x 447.1  |
| 10)                         |                |                | um             |
+-----------------------------+----------------+----------------+----------------+

The plan's flops are the 40 pairs in the secant loops at about 340 bits, the
input buffer and the cull. Its cell area counts 17,000 SDFHx1 at 0.365 um2 and
21,000 other cells at 0.1 um2 (8,300 um2), with the clock tree, hold buffers
and taps on top. The cell areas of the first synthesis and of run 8 are those
of their placement (runs 2 and 8 in ``runs/``), before the clock tree. The
cell area of run 8 fills 68.2% of its outline, and the run table records 70.1%
of the core area inside the edge margins.

8.4.1 Frozen outline
^^^^^^^^^^^^^^^^^^^^

The outline is frozen with the RTL (section 14.1). The tile's core holds the
cell area of the routed tile at 68% utilization, and the top's die follows
from the 2:1 rule with the 230 um spine, 12 um channels and 5 um margins. The
cell area is that of the routed tile of the previous pass of the flow
(18,456.0 um2), which the tile's floorplan takes as ``FROZEN_CELL_AREA`` in
``flow/settings/outline.mk`` in place of the area of each new synthesis. The
table below gives the result, rounded to the placement grid (rows of 0.27 um,
core width in steps of 0.432 um) with a core margin of 1.08 um at each edge.

+-------------------------------------+--------------------------+
| Item                                | Value                    |
+=====================================+==========================+
| Frozen tile cell area               | 18,456.0 um2             |
+-------------------------------------+--------------------------+
| Tile core at 68% (w x h)            | 227.664 x 119.340 um     |
+-------------------------------------+--------------------------+
| Tile die (w x h)                    | 229.824 x 121.500 um     |
+-------------------------------------+--------------------------+
| Tile die area                       | 27,923.6 um2             |
+-------------------------------------+--------------------------+
| Top die (w x h)                     | 964.440 x 482.220 um     |
+-------------------------------------+--------------------------+
| Top die area                        | 465,072.3 um2            |
+-------------------------------------+--------------------------+

The routed tile of run 16 fills 68.25% of this core. Its cell area is 87.9
um2 above the frozen figure, mostly the hold buffers of the scan shift paths,
which the flow mode of the constraints times at the core period.

8.5 Pins and layers
-------------------

The tiles route on M1 to M6 and have every signal pin on the spine-facing edge,
on M5, with the clock pin at the middle of that edge. The tile has 573 pins,
which use about 16% of the 3,480 M5 tracks along the 167 um edge of the planned
outline, and a smaller share of the 212.1 um edge of run 8. The top routes on
M1 to M7 and uses M7 over the tiles. M8 and M9 carry only power.

The top's ports are counted in the table below against the edges that hold
them, on the die of run 9.

+-----------------------------+----------------------+----------------------+
| Edge                        | Ports                | Edge length          |
+=============================+======================+======================+
| North (fill, ``clk``,       | 535                  | 894.2 um             |
| ``rst_n``)                  |                      |                      |
+-----------------------------+----------------------+----------------------+
| West (rays and hits)        | 278                  | 447.1 um             |
+-----------------------------+----------------------+----------------------+
| South (register ring and    | 104                  | 894.2 um             |
| test)                       |                      |                      |
+-----------------------------+----------------------+----------------------+

9. Clocking and link timing
===========================

9.1 Clock tree
--------------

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
project's own scripts measure insertion and skew over both levels
(``make flat-timing``) and the insertion to each tile
(``make report-insertion``).

The trunk and the H-tree are placed by script (``flow/clock_htree.tcl``) at
places computed from the tile pins, four levels of BUFx24 SLVT on M6 and M7
under a rule of double width and spacing. The tree builder then builds only
the top's own registers, below one tap beside the root buffer, with delay
stages that aim them at the tile pins' arrival plus the tiles' internal
latency from their Liberty.

The figures below are measured on the routed top of run 97 (commit 2b9b2ab,
on the tile of run 60), with the routed netlists and extracted wires of both
levels. The final stage leaves clock gates on their masters when it swaps
cells to SLVT, and lifts the clock leaves of late port registers one level of
the tree. The table below gives the figures over both levels at SS.

+-----------------------------------------------------------+----------------+
| Figure                                                    | Run 97, SS     |
+===========================================================+================+
| Latest register over both levels                          | 516.4 ps       |
+-----------------------------------------------------------+----------------+
| Skew of the late arrivals over both levels                | 80.1 ps        |
+-----------------------------------------------------------+----------------+
| Tile clock pins                                           | 295.6 to 301.5 |
|                                                           | ps             |
+-----------------------------------------------------------+----------------+
| Tile clock pin to a tile flop                             | 188.4 to 214.9 |
|                                                           | ps             |
+-----------------------------------------------------------+----------------+
| SRAM clock pins ahead of their read registers             | +11.0 to +48.2 |
|                                                           | ps             |
+-----------------------------------------------------------+----------------+
| Port registers from their mean                            | at most 17.7   |
|                                                           | ps             |
+-----------------------------------------------------------+----------------+

The tile pins lie 28.5 ps under the top's 330 ps share, and the tile flops
within the tiles' 270 ps share. The least margin to 650 ps is 133.6 ps, at a
flop of ``u_tile7``. The insertion to each tile and to each group of the top's
registers, at SS and FF, is given in the integration notes, section 3.

The ring domain has its own small tree from ``ring_clk``. In ``shift`` and
``capture`` every clock runs at 10 ns.

Clock gates are ICG cells behind the wrapper ``chu_clock_gate``, with the test
enable on ``scan_en``. The secant units, the crossbar registers, the bank
registers, the feeder and each reduction slot are gated.

9.2 Tile port budgets
---------------------

Every tile link runs between a register at the top and a register in the tile.
The top places its side of each link beside the tile it serves. The crossbar's
column output registers drive the north and the south tile of their column
across the spine, and the reduction's link registers take the tokens beside
their tile. The tile's own side is short in both directions, because
``seg_points``, ``seg_ray`` and the other link inputs enter the input buffer's
entry registers with only an enable, and ``res_data`` leaves the result
register's inverted output directly.

The budget of a link therefore follows from the top's side, which holds the
long wire. The table below gives the top's side of the longest link, from a
column output register at the middle of its column to the farthest pin of its
tile.

+-----------------------------------------------+------------------------------+
| Part                                          | Delay                        |
+===============================================+==============================+
| Clock to output of the column register at SS  | about 65 ps (section 6)      |
+-----------------------------------------------+------------------------------+
| Wire and repeaters, half the tile width along | 438.6 ps from the register's |
| the spine (106 um on the tile of run 8) and   | output to tile 0's pin, the  |
| half the spine across it (95 um)              | longest column bus of the    |
|                                               | placed top (run 14)          |
+-----------------------------------------------+------------------------------+
| Clock skew between the column register and    | 103.9 ps in flat timing at   |
| the tile's input register                     | SS on run 91, derates        |
|                                               | included (column register    |
|                                               | late at 539.5 ps, tile input |
|                                               | register early at 435.6 ps)  |
+-----------------------------------------------+------------------------------+
| Share of the cycle given to the top           | 357 ps                       |
+-----------------------------------------------+------------------------------+

The cycle is split in half at the tile pins. Each link input and output of the
tile has an external delay of 357 ps from the mean clock arrival, and the
tile's paths from those pins must close in the other 357 ps less the 25 ps of
uncertainty. The half split holds while the top's side, with its wire of
about 200 um, fits in 357 ps. If the top's measured side exceeds it, the
tile's budget is cut by the excess, which its short pin paths allow.

The test ports need a stage of their own. The top's ``scan_*`` ports have
40% of the period in every mode, ``func`` included, where that leaves 285 ps
outside the block and 429 ps inside. A chain from the south edge to a north
tile crosses the die, and the placed top of run 12 reported these paths as its
worst in ``func`` (-211 ps, with about 365 ps of buffered wire and 249 ps
needed at the tile pin). Each tile chain therefore passes one register at the
top on its way in and one on its way out (``scan_in_stage`` and
``scan_out_stage`` in ``chu.sv``), so the wire between the test pins and a
tile gets a cycle of its own. The tile's test ports keep 40% of the period.

In the placed top of run 14 these paths meet in ``func``: into a
``scan_in_stage`` register +109.4 ps, from the stages to the tile pins
+81.0 ps, into a ``scan_out_stage`` register +129.8 ps, and from the stages to
the ``scan_out`` ports +66.7 ps.

The column buses do not keep to the half split. In the placed top of run 14
the longest one, from ``u_crossbar.g_column_out[0]`` to tile 0, reaches the pin
519.2 ps after the clock (80.6 ps at the register and 438.6 ps of wire and
repeaters), where the tile's view asks for 187.2 ps of setup, so the path
fails by 17.4 ps. The top's side is 162 ps over its 357 ps; the tile's side is
170 ps under its own.

The routed top of run 24 still missed on this link by 57.5 ps. Its wire from
the column register in the centre block to tile 0's pin ran 637 um on M4 and
M5, through 15 repeaters, and took 297 ps. A register stage on each column
bus closed the links (run 80), but lengthened the credit round trip by a
cycle, so that a lone tile was fed 0.455 pairs a cycle, below its cull rate of
one pair every two cycles. Output registers moved half way towards their
tiles gave no gain (run 82). The column bus nets are therefore kept on M6 and
M7, whose wires have about half the resistance of M4 and M5, with the same
register and latency. In run 83 the links from the column registers to the
eight tiles reach between -18.9 and +73.8 ps under the stock clock tree, and
the rest of their miss is the tree's skew (section 9.1).

9.3 Link paths
--------------

``make report-links`` times the final top with the tiles' views and the
extracted wires, at SS and at FF, and reports the worst setup path of each
link class through the crossbar, the tiles and the reduction. It splits the
path's delay into the launch (clock to output of its first cell), cell delay
and wire delay, and adds the routed length of the path's nets by layer from
the final DEF, every branch of each net included. The excerpt below is its
report on run 97 (commit 2b9b2ab, with the tile of run 60), with the start and
end columns moved to the table after it. Times are in ps and lengths in um.
The wires are those of one extraction at both corners, and M8 carries no
signal.

::

    corner  class            slack_ps  launch_ps  cell_ps  wire_ps  wire_%      M2      M3      M4      M5      M6      M7
    SS      bank_read            67.0      239.8      0.0    327.6    57.7   146.6    57.3    28.7    34.4     0.1     0.0
    SS      crossbar_select      36.0       81.1    469.9     28.5     4.9    12.5    32.8    35.9    38.8    31.5    61.1
    SS      column_register      33.4       84.3    487.8      9.3     1.6    12.6    27.4     5.1     0.5    56.8     0.4
    SS      column_to_tile       57.2       97.6    199.6     76.5    20.5     4.5     2.3    85.6    13.4   253.8   174.7
    SS      ray_broadcast        91.8       76.5    227.6     41.9    12.1     0.3     0.4    52.7    31.4   147.4   141.4
    SS      tile_result         126.6      316.6    300.6     14.0     2.2     0.1     6.8     0.4    55.7     0.4    78.4
    SS      table_write          54.6       94.3    400.6     44.7     8.3    11.6    46.5    85.5   103.3    27.0    28.1
    SS      hit_port            104.1       50.1    105.0     16.7     9.7    65.5    48.2    36.5     0.0     0.2     0.0
    FF      bank_read            91.6      239.8      0.0    328.8    57.8   146.6    57.3    28.7    34.4     0.1     0.0
    FF      crossbar_select     333.4       39.8    197.6     54.0    18.5     6.8    41.9    41.6    71.8    27.5    21.1
    FF      column_register     326.2       65.7    232.0     10.2     3.3    11.0    17.6     9.0     2.6    44.5     0.6
    FF      column_to_tile      338.1       46.0    108.2     79.2    33.9     4.5     2.3    85.6    13.4   253.8   174.7
    FF      ray_broadcast       368.6       45.3     82.8     39.7    23.7     0.4     0.4   145.9    17.8    60.2   155.1
    FF      tile_result         352.7      188.1    107.4     78.4    21.0   244.0    50.0    61.4    38.2     0.0     0.0
    FF      table_write         310.3       33.1    205.3     93.2    28.1    31.6    81.6    62.3    71.2    38.2    20.4
    FF      hit_port            219.2       32.3     40.9     14.6    16.6    12.1    18.0    32.5    35.3     0.1     0.0

The paths at SS run between the registers and pins in the table below.

+---------------------+--------------------------------------------------+--------------------------------------------------+
| Class               | Start                                            | End                                              |
+=====================+==================================================+==================================================+
| ``bank_read``       | ``g_bank[4].u_bank.u_sram_high.u_ram`` pin       | ``g_bank[4].u_bank.rd_data[225]``                |
|                     | ``rd_out[97]``                                   |                                                  |
+---------------------+--------------------------------------------------+--------------------------------------------------+
| ``crossbar_select`` | ``u_crossbar.delay_bank[33]``                    | ``u_crossbar.g_select[3].points_q[31]``          |
+---------------------+--------------------------------------------------+--------------------------------------------------+
| ``column_register`` | ``u_crossbar.g_select[0].points_q[202]``         | ``u_crossbar.g_column_out[0].points_out[146]``   |
+---------------------+--------------------------------------------------+--------------------------------------------------+
| ``column_to_tile``  | ``u_crossbar.g_column_out[3].points_out[205]``   | ``u_tile3`` pin ``seg_points[205]``              |
+---------------------+--------------------------------------------------+--------------------------------------------------+
| ``ray_broadcast``   | ``u_crossbar.g_column_out[3].ray_out[4]``        | ``u_tile7`` pin ``seg_ray[4]``                   |
+---------------------+--------------------------------------------------+--------------------------------------------------+
| ``tile_result``     | ``u_tile1`` pin ``res_data[9]``                  | ``u_reduction.g_link[1].lane_q[9]``              |
+---------------------+--------------------------------------------------+--------------------------------------------------+
| ``table_write``     | ``u_reduction.write_slot[9]``                    | ``u_reduction.g_slot[19].entry_q[61]``           |
+---------------------+--------------------------------------------------+--------------------------------------------------+
| ``hit_port``        | ``u_hit_output.head_data[5]``                    | port ``hit_data[5]``                             |
+---------------------+--------------------------------------------------+--------------------------------------------------+

The crossbar's select and column multiplexers set the margin of the links at
SS (+36.0 ps and +33.4 ps). They are logic, 470 to 488 ps of cells with under
5% wire. The column bus from ``u_crossbar.g_column_out[3]`` into ``u_tile3``
is the longest link, with 428 um of M6 and M7 on its nets, and keeps 57.2 ps,
since the tile's view asks its setup at the pin and the wire is a fifth of
the path. The result lanes keep 126.6 ps at SS, the table write 54.6 ps and
the hit port 104.1 ps against its 355 ps output budget.

The bank read is the only path whose wire is most of its delay (58%). The
SRAM's read pin drives its register over one net of 267 um, mostly M2 and M3,
without a repeater. Its launch of 239.8 ps is the SRAM's clock to output from
its typical-only view with the 10% derate, which stands at FF as well, so the
path is the worst of the classes at FF (+91.6 ps) and both figures are
estimates. A repeater on the longest read nets would be tried first if a
characterized slow view of the SRAM takes the slack. Every other class has at
least 210 ps of setup slack at FF.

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

The top's drop must include the tiles' current, which is most of the block's
current. In the top's analysis every ``chu_tile`` instance is therefore a macro
that draws the tile's power on the sustained workload, the ``workload`` run of
section 13, which also gives the activity. The SRAMs draw 6 mW each (an
estimate). Until the tile's power on the workload exists, each tile is counted
at 68 mW, an estimate for 1.40 GHz with every secant unit busy, derived below
from the plan's size and then from the present tile.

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
| Tile on the planned counts (estimate) |                      | 40 mW      |
+---------------------------------------+----------------------+------------+

The estimate rests on the planned 17,000 flops and 21,000 other cells. The
present tile has 28,102 flops and 55,608 other cells (section 12), which on
the same basis give about 47 mW of clock, 16 mW of other cells and 5 mW of
leakage, about 68 mW a tile, which the top's analysis uses. The planned 40 mW
would understate the tile's current by about 40%. The tile's sign-off run
measures 99.29 mW on the sustained workload of section 4.3 (release run on
commit 2fb2c72), which the top's analysis uses. The
top's grid has M7 straps of 0.544 um at 10.8 um and M8 and M9 straps of 1.6 um
at 5.4 um. Its whole sign-off run on run 24 read 4.21% of static drop on VDD
and 3.90% on VSS, worst at the tiles (runs/chu_signoff_first.rst), because the
check sinks each tile's current at the middle of its M6 straps, up to 4.5 um
from the nearest M7 via. Over each tile the top now has eleven groups of four
M7 straps (VSS, VDD, VSS, VDD) every 5.4 um, the middle group centred on the
straps' middle, and the core's pairs elsewhere, where the edge ports cross
the tiles on M7. Sign-off's IR check on run 42 reads 1.48% on VDD and 1.66%
on VSS (runs/chu_power_grid.rst).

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
in reset. The assertion of each reset is synchronized as well as its release,
through two flops in ``chu_reset_sync``. The synchronizer then sets a port
block register beside each port one cycle before the internal reset, and the
ready and valid outputs of that domain's ports are masked by it, so they fall
from registers and no port takes a transfer while the logic behind it resets.
What each reset does at the ports is specified in interface section 10.

The only crossings are between the ring node and the core domain. A ring
request is held in a ring-side snapshot register, which loads only when its
request and the synchronized acknowledge are both low and whose data bits have
no reset. Request and acknowledge pass through two-flop synchronizers behind
the wrapper ``chu_sync``. The core's response is held stable while its
acknowledge is high, and the ring node takes it on the synchronized
acknowledge. The core serves no new request in the first 128 cycles after its
reset, because at power-up the ring node's request is undefined until the ring
reset has passed its own synchronizer.

Both levels have full scan. ASAP7's scan flops have no asynchronous reset, so
every register resets synchronously, including the reset synchronizers, which
sample their reset input like any other asynchronous input. The synchronizers
have no scan bypass. Their flops are scanned like the others, so the tester
controls the internal resets through the chains, and ``scan_mode`` selects no
reset path. Each tile has four chains. The top has eight chains of its own
in the core domain and one chain in the ring domain, clocked by ``ring_clk``.
No chain ends on a synchronizer's first stage. The chain numbering is given in
the integration notes, section 6.

Each tile chain passes the two chain stage registers of section 9.2 at the
top, so at the top's ports it is two flops longer than in the tile. These
registers are plain flops in series with the chain and carry its data through
their D pins, so the flow's scan swap leaves them plain (``SCAN_STAGES`` in
``flow/settings/chu.mk``) and does not stitch them into the top's own chains.
The floorplan check allows a plain flop only where ``SCAN_STAGES`` lists it.
The stages have no reset, because in ``shift`` their data is the chain
itself.

12. Size and the parameter N
============================

The size parameter is the number of secant units per tile, N. It is planned at
N = 2, with 1 to 3 accepted. The tile is planned at 38,000 cells and the top at
34,000 cells of its own. The locked limits set the size of each level at
twice these, 76,000 cells for the tile and 68,000 for the top, and the
sign-off's size check allows 1.5 times that in the synthesized netlist, so
114,000 cells for the tile and 102,000 for the top. The pair state of the secant
loops holds most of the tile's flops, so the tile's size follows N closely.

The first synthesis of the whole tile at N = 2 gave about 140,000 cells, with
34,924 flops. It exceeded the planned 38,000 cells, the size check's 114,000,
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

With these changes the tile of run 5 synthesized to 85,273 cells at N = 2
(``runs/runs.csv``). The tile of commit
c0cc0ab synthesized to 83,710 cells and 28,102 flops at N = 2, with 15,085 um2
of cell area. Its cells and flops by unit are given in the table below. A
unit's cells are those in front of its own registers, so the units add up to
the tile within a few cells.

+-------------------------------------------+------------------+------------------+
| Tile unit at N = 2                        | Cells            | Flops            |
+===========================================+==================+==================+
| Input buffer                              | 2,591            | 2,297            |
+-------------------------------------------+------------------+------------------+
| Cull                                      | 30,990           | 4,092            |
+-------------------------------------------+------------------+------------------+
| Dispatch                                  | 1,951            | 386              |
+-------------------------------------------+------------------+------------------+
| Secant unit 0                             | 17,966           | 9,490            |
+-------------------------------------------+------------------+------------------+
| Secant unit 1                             | 17,932           | 9,490            |
+-------------------------------------------+------------------+------------------+
| Hit test and normal                       | 11,900           | 2,235            |
+-------------------------------------------+------------------+------------------+
| Result merge                              | 354              | 108              |
+-------------------------------------------+------------------+------------------+
| Tile top, with the reset register         | 15               | 3                |
+-------------------------------------------+------------------+------------------+
| Tile                                      | 83,710           | 28,102           |
+-------------------------------------------+------------------+------------------+

The same RTL was synthesized at each accepted value of N, with the results in
the table below.

+-----------------------------+----------------+----------------+----------------+
| Figure                      | N = 1          | N = 2          | N = 3          |
+=============================+================+================+================+
| Tile cells                  | 65,526         | 83,710         | 101,898        |
+-----------------------------+----------------+----------------+----------------+
| Tile flops                  | 18,611         | 28,102         | 37,593         |
+-----------------------------+----------------+----------------+----------------+
| Tile cell area              | 11,266 um2     | 15,085 um2     | 18,933 um2     |
+-----------------------------+----------------+----------------+----------------+
| Refine rate, 8N/6 pairs a   | 1.33           | 2.67           | 4.00           |
| cycle                       |                |                |                |
+-----------------------------+----------------+----------------+----------------+

A secant unit adds about 18,200 cells and 9,490 flops. The two targets of the
tile's size conflict. N = 1 gives the tile nearest the planned 38,000 cells
and the only one under the limits' size of 76,000, but the block then refines
8/6 = 1.33 pairs a cycle, against the required 8N/6 and the locked limits'
2.66 refined pairs a cycle on the sustained workload. No placement or routing
can recover that rate, because a secant unit finishes exactly one pair every
six cycles. N = 2 is the smallest value that can meet the throughput goal,
and refines close to it, below the locked bound in some draws through the
dispatch loss of section 4.1, so N = 2 stands. The tile at N = 2 has 2.2 times the planned cells and
lies within the size check's 114,000. N = 3 would add a third loop of pair state and would set the
refine rate equal to the cull rate, so that every bank conflict and short list
would show in the measured rate.

The top's own cells by unit are given in the table below, from a synthesis of
commit 5937359 that keeps the units as modules. The flat synthesis of the
same RTL, in the CI flow on commit 98221c3, gives 95,520 cells.

+-----------------------------------------------+-----------------------------+
| Top unit                                      | Cells                       |
+===============================================+=============================+
| Ray input with the ray derivation             | 12,187                      |
+-----------------------------------------------+-----------------------------+
| Feeder                                        | 11,786                      |
+-----------------------------------------------+-----------------------------+
| Converters, nine                              | 19,682                      |
+-----------------------------------------------+-----------------------------+
| Banks, eight                                  | 8,282                       |
+-----------------------------------------------+-----------------------------+
| Issue                                         | 3,801                       |
+-----------------------------------------------+-----------------------------+
| Crossbar, with B1 and B2                      | 12,915                      |
+-----------------------------------------------+-----------------------------+
| Reduction                                     | 27,769                      |
+-----------------------------------------------+-----------------------------+
| Hit output                                    | 1,173                       |
+-----------------------------------------------+-----------------------------+
| Configuration and status registers            | 894                         |
+-----------------------------------------------+-----------------------------+
| Ring node                                     | 294                         |
+-----------------------------------------------+-----------------------------+
| Glue logic at the top                         | 304                         |
+-----------------------------------------------+-----------------------------+
| Top of its own, units kept                    | 99,087                      |
+-----------------------------------------------+-----------------------------+

At the top, the fill path alone takes 39,750 cells (feeder, converters and
banks), more than the 34,000 planned for the whole top. The top of run 12
synthesized to 118,289 cells of its own, and the present top to 95,520. That
is under the 110,000 cells up to which the sign-off run fits this machine in
one level and within the size check's 102,000, at 2.8 times the planned
34,000 cells.

13. Verification
================

The reference model in Python is bit exact for every format, rounding,
saturation, tie and secant rule. The self-checking top-level testbench is
written from the interface specification, independently of the RTL. It
compares each hit record with the model by ray tag, since records of
different rays may leave in any order.

The testbench ``tb/chu_tb.sv`` has the runs in the table below, each selected
by ``+test=NAME``. Their stimulus and the model's records are generated by
``tests/gen_cases.py`` into ``tests/cases``.

+-----------------+-------------------------------------------------------------+
| Run             | Content                                                     |
+=================+=============================================================+
| ``workload``    | The sustained workload of section 4.3, with lists of 16 to  |
|                 | 32 candidates. Prints ``FIGURE refined_pairs_per_cycle``,   |
|                 | the REFINED counter's growth over a window of 1,600 records |
|                 | read over the ring, and fails below 2.66. Gives the         |
|                 | activity for power.                                         |
+-----------------+-------------------------------------------------------------+
| ``lists16``,    | The same traffic with lists of exactly 16 and 32            |
| ``lists32``     | candidates, failing below 2.66. ``make rates`` runs draws   |
|                 | of these, of ``lists64`` and of ``workload`` outside the    |
|                 | sign-off bench, and accepts fails on the rate alone while   |
|                 | ``signoff/pending`` lists them.                             |
+-----------------+-------------------------------------------------------------+
| ``lists64``     | Lists of 64 to 96 candidates in random banks over a cluster |
|                 | that culls none: every point within 4,000 of one centre at  |
|                 | radius 1023, ``PATCH_SCALE`` 7. Window of records 100 to    |
|                 | 700, failing below 2.66.                                    |
+-----------------+-------------------------------------------------------------+
| ``latency``     | Rays of one candidate, each drained before the next. Prints |
|                 | ``FIGURE uncontended_latency_cycles``, the longest time     |
|                 | from a segment read to its token at the reduction, with the |
|                 | fixed depths of section 5 taken off.                        |
+-----------------+-------------------------------------------------------------+
| ``cases``       | Corner cases bit exact against the model: straight,         |
|                 | end-on and beyond-the-end segments, the saturating          |
|                 | conversion, a line shared by two strands, joint hits        |
|                 | through unequally loaded tiles, runs of empty lists,        |
|                 | oblique rays, the ray and fill protocol rules, and          |
|                 | ``PATCH_SCALE`` 7.                                          |
+-----------------+-------------------------------------------------------------+
| ``core_reset``  | Core reset alone in mid-traffic and with a write pending,   |
|                 | with an access in the first cycle after it ends, the rest   |
|                 | of a cut ray and strand sent after it, then refill and      |
|                 | query.                                                      |
+-----------------+-------------------------------------------------------------+
| ``ring_reset``  | Ring reset alone in mid-traffic, in the middle of a         |
|                 | request, of a write waiting for idle and of a response,     |
|                 | with the traffic staying bit exact.                         |
+-----------------+-------------------------------------------------------------+
| ``ring_writes`` | Every register and address, writes inside a ray and inside  |
|                 | a strand, back-to-back writes during traffic, a second      |
|                 | request while one is pending, and forwarded frames.         |
+-----------------+-------------------------------------------------------------+
| ``one_tile``    | One tile enabled, streaming culled pairs, measuring that    |
|                 | tile's accept rate against 0.5 pair a cycle. Fails below    |
|                 | 0.45.                                                       |
+-----------------+-------------------------------------------------------------+
| ``short_lists`` | Lists of 4 to 9 candidates, with the measured rate compared |
|                 | against 32C/160. Fails below 85% of it.                     |
+-----------------+-------------------------------------------------------------+
| ``mappings``    | Each bank mapping, the patch-undefined status after a       |
|                 | change, refill and query.                                   |
+-----------------+-------------------------------------------------------------+
| ``interleave``  | Fills and rays interleaved under port stalls, with strands  |
|                 | rewritten and queried at once, empty lists and closing      |
|                 | beats without an index.                                     |
+-----------------+-------------------------------------------------------------+
| ``horner``      | Pairs whose record turns on the floor of one Horner step,   |
|                 | with a product on or within 16 of a multiple of 2^14:       |
|                 | straight segments at every value of t mod 16, and curved    |
|                 | ones for each step and side. Each pair is sent twice in a   |
|                 | row to each tile alone, so that both of its secant units    |
|                 | take it.                                                    |
+-----------------+-------------------------------------------------------------+

The figures that the sign-off command checks are the refine rate (at least 2.66
pairs a cycle) and the uncontended latency (at most 160 cycles). The sign-off
bench run of the top's sign-off run on commit 2b9b2ab gave the figures in the
table below.

+-------------------------------------------+----------------+----------------+
| Figure                                    | Measured       | Bound          |
+===========================================+================+================+
| ``refined_pairs_per_cycle`` (workload)    | 2.6646         | at least 2.66  |
+-------------------------------------------+----------------+----------------+
| ``uncontended_latency_cycles``, read to   | 152            | at most 160    |
| link register (latency)                   |                |                |
+-------------------------------------------+----------------+----------------+
| One tile's accept rate (one_tile)         | 0.500          | 0.5, at least  |
|                                           |                | 0.45           |
+-------------------------------------------+----------------+----------------+
| Short lists, C = 4                        | 0.715          | 0.8            |
+-------------------------------------------+----------------+----------------+
| Short lists, C = 5                        | 0.889          | 1.0            |
+-------------------------------------------+----------------+----------------+
| Short lists, C = 6                        | 1.067          | 1.2            |
+-------------------------------------------+----------------+----------------+
| Short lists, C = 7                        | 1.224          | 1.4            |
+-------------------------------------------+----------------+----------------+
| Short lists, C = 8                        | 1.407          | 1.6            |
+-------------------------------------------+----------------+----------------+
| Short lists, C = 9                        | 1.574          | 1.8            |
+-------------------------------------------+----------------+----------------+

The short lists reach 87% to 89% of 32C/160 and pass the bench's 85%. The
bound takes a slot as held for 160 cycles, while a ray of one issue cycle
holds it for about 171 cycles at the measured latency (section 4.3). Against
32C/171 the measured rates are 93% to 96%.

Unit testbenches in ``tests/unit`` check each unit against the model's
vectors: the feeder and banks (``fill_tb``), the ray input (``ray_input_tb``),
the reduction (``reduction_tb``), the ring node and registers with reset
sweeps (``ring_tb``), the tile and its hit, secant and multiplier units
(``chu_tile_tb``, ``hit_tb``, ``secant_tb``, ``mul2_tb``), one strand and
one ray through the top (``chu_smoke_tb``), which also prints the fixed depths
of section 5, and the resets of the top (``chu_reset_tb``). In the four-state
simulator ``chu_reset_tb`` fails when a control output is unknown after a
reset, and a run that skips the reset must fail.

The checks in the table below are planned and not built yet.

+-------------------------------+---------------------------------------------+
| Check                         | Content                                     |
+===============================+=============================================+
| Top IR drop with the tiles'   | Static IR drop of the top's grid with 6 mW  |
| current                       | for each SRAM and each ``chu_tile`` as a    |
|                               | macro at its power on the ``workload`` run, |
|                               | 68 mW until that exists, against the top's  |
|                               | 2% (section 10).                            |
+-------------------------------+---------------------------------------------+
| Hold at the SRAM inputs       | FF hold of the bank registers to the SRAM   |
|                               | pins after clock tree synthesis, with the   |
|                               | hold buffers counted (section 9.1).         |
+-------------------------------+---------------------------------------------+
| Port register balance         | The sign-off clock checks of the top, with  |
|                               | fill, ray and hit registers within 30 ps of |
|                               | their mean at every corner.                 |
+-------------------------------+---------------------------------------------+
| Tile timing with OCV          | Routed timing of the tile at SS with 5%     |
|                               | OCV and the uncertainty, and its SLVT share |
|                               | (section 6).                                |
+-------------------------------+---------------------------------------------+

14. Figures from synthesis and layout
=====================================

The figures in the table below come from synthesis, layout, flat timing, the
testbench and the sign-off runs. The recorded column holds earlier runs of
``runs/runs.csv`` and the first measurement of the tile in its first form. The
present column holds the routed tile of run 60 and the routed top of run 97
(commit 2b9b2ab), with ``make flat-timing``, ``make report-clocks``,
``make report-insertion`` and ``make report-links`` on them and the sign-off
runs that each row names. The SRAM model is an abstract view with a typical
corner only, so figures that involve the SRAMs are estimates.

+---------------------------+----------------+------------------------------+--------------------------------+
| Figure                    | Planned        | Recorded                     | Present                        |
+===========================+================+==============================+================================+
| Tile cells at N = 2       | 38,000         | about 140,000 (first form),  | 83,710 synthesized, 100,827    |
|                           |                | 85,273 (run 5)               | routed (run 20)                |
+---------------------------+----------------+------------------------------+--------------------------------+
| Tile flops                | 17,000         | 34,924 (first form)          | 28,102 synthesized             |
+---------------------------+----------------+------------------------------+--------------------------------+
| Top cells of its own      | 34,000         | fill path alone about        | 160,574 routed (run 97)        |
|                           |                | 41,500, 118,289 (run 12)     |                                |
+---------------------------+----------------+------------------------------+--------------------------------+
| Tile cell area and        | 9,000 um2 at   | 24,370 um2 (run 2), 17,684   | 18,158.5 um2 routed, 66.83% of |
| utilization               | 68%            | um2 (run 11)                 | the frozen outline (run 60)    |
|                           |                |                              |                                |
+---------------------------+----------------+------------------------------+--------------------------------+
| SLVT share, tile and top  | at most 25%    | not recorded                 | 11.0% of the routed tile (run  |
|                           |                |                              | 60), 20.6% of the routed top   |
|                           |                |                              | (run 97)                       |
+---------------------------+----------------+------------------------------+--------------------------------+
| Signal nets across the    | 3,467 bits     | 4,389 (run 6), 4,398 (run    | 3,608, of which 2,366 are      |
| west cut of the spine     |                | 10)                          | buses of the plan; 4,568 at    |
|                           |                |                              | the east cut (run 14)          |
+---------------------------+----------------+------------------------------+--------------------------------+
| Overflow over the spine   | none           | 12,381 tracks at 160 um (run | no gcell edge short of tracks; |
| at the top global route   |                | 7), 1,081 at 190 um (run 10) | 1,613 tracks into the 25%      |
|                           |                |                              | reserve; no router violation   |
|                           |                |                              | (run 21)                       |
+---------------------------+----------------+------------------------------+--------------------------------+
| Tile setup slack at SS    | not negative   | +25.8 ps (run 8), -1.3 ps    | +18.8 ps setup, +8.1 ps hold   |
| after placement           |                | (run 11)                     | over every mode and corner     |
|                           |                |                              | (sign-off slack check, run 60) |
+---------------------------+----------------+------------------------------+--------------------------------+
| Top setup slack at SS     | not negative   | -180.9 ps at global route    | +3.5 ps setup, +7.1 ps hold    |
| after placement           |                | (run 10), -210.9 ps placed   | over every mode and corner     |
|                           |                |                              | (sign-off slack check, run 97) |
|                           |                | (run 12)                     |                                |
+---------------------------+----------------+------------------------------+--------------------------------+
| Insertion delay to each   | at most 330 ps | not recorded                 | 295.6 to 301.5 ps at SS (flat  |
| tile's clock pin          |                |                              | timing, run 97)                |
+---------------------------+----------------+------------------------------+--------------------------------+
| Insertion delay and skew  | at most 650 ps | not recorded                 | 516.4 ps and 80.1 ps at SS     |
| over both levels          | and 120 ps     |                              | (flat timing, run 97)          |
+---------------------------+----------------+------------------------------+--------------------------------+
| Worst routed top paths    | within 714 ps  | reduction port to table      | crossbar select +36.0 ps and   |
| through the crossbar and  |                | write -161.5 ps after        | column register +33.4 ps,      |
| the reduction, with their |                | placement (run 12), wire     | under 5% of it wire; column    |
| wire share of delay       |                | share not recorded           | bus into tile 3 +57.2 ps,      |
|                           |                |                              | 20.5% wire, on M6 and M7 (run  |
|                           |                |                              | 97, make report-links, section |
|                           |                |                              | 9.3)                           |
+---------------------------+----------------+------------------------------+--------------------------------+
| Hold buffers at the bank  | none needed    | not recorded                 | SRAM clock leads of +11.0 to   |
| SRAM inputs at FF         | with the 40 ps |                              | +48.2 ps at SS (run 97); flat  |
|                           | offset         |                              | hold met at every corner;      |
|                           |                |                              | buffer count not separated     |
+---------------------------+----------------+------------------------------+--------------------------------+
| Tile power on the         | 40 mW          | 89.1 mW (tile sign-off, run  | 99.29 mW (tile sign-off in the |
| sustained workload        | (estimate)     | 20)                          | release run on 2fb2c72, tile   |
|                           |                |                              | of run 60, sustained workload  |
|                           |                |                              | of section 4.3)                |
+---------------------------+----------------+------------------------------+--------------------------------+
| Static IR drop inside a   | 1% and 2%      | 0.50% in the tile (run 20),  | 0.56% inside the tile; 1.65%   |
| tile and at the top       |                | 1.48% and 1.66% at the top   | on VDD and 1.85% on VSS at the |
|                           |                | (run 42)                     | top (whole sign-off runs of    |
|                           |                |                              | runs 60 and 97)                |
+---------------------------+----------------+------------------------------+--------------------------------+
| Refined pairs a cycle     | 8N/6 = 2.67    | 2.632 before commit a471a8e  | Below 2.66 in some draws at    |
| (workload)                |                | (runs/chu_refine_rate.rst)   | every list length, down to     |
|                           |                |                              | 2.649 on the workload and      |
|                           |                |                              | 2.647 at lists of 32; 2.553 to |
|                           |                |                              | 2.599 at lists of 16 (sections |
|                           |                |                              | 4.1 and 4.3)                   |
+---------------------------+----------------+------------------------------+--------------------------------+
| Uncontended latency in    | 154            | 149 in the tile alone (first | 152 (sign-off bench run,       |
| cycles (latency)          |                | form)                        | release run)                   |
+---------------------------+----------------+------------------------------+--------------------------------+

14.1 RTL freeze
---------------

The RTL is frozen at commit ac6d9c3. The first pass of both levels through
clock tree, routing, GDS and sign-off asked for one last change of the RTL,
which that commit makes: the assertions wait for their module's reset before
they judge, because gate-level simulation starts from random states. The
reports of the pass ask for no change of the logic. The outline is frozen
with it (section 8.4.1). After the freeze, every change of the RTL needs a
reason from a report, a review finding or a failing test, which its commit
message gives. One change has been made since, at commit a471a8e: the issue
logic counts open columns from a rotating first column (section 3), because
the workload run, once it counted refined pairs, measured 2.632 pairs a cycle
against the 2.66 of the locked limits.
