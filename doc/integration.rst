.. ---------------------------------------------------------------------------
.. integration.rst : integration notes for chu
.. ---------------------------------------------------------------------------

===============================
Hypostyle-CHU integration notes
===============================

1. Block
========

``chu`` is a hardened block that contains eight hardened ``chu_tile`` instances
and sixteen ``fakeram_256x128`` macros. The L1 fill port is on the north edge,
the ray and hit ports on the west edge, and the register ring and the test
ports on the south edge. The ports, formats and protocol rules are given in the
interface specification, and the floorplan and clocking in the design
specification.

The outline is a 2:1 rectangle, fixed at RTL freeze. The latest layout runs
use a die of 894.2 x 447.1 um, with tiles of 212.1 x 123.7 um and a spine of
190 um (design specification, sections 8.3 and 8.4). The tile is still above
its planned size (design specification, section 12), so the outline can still
change before the freeze.

2. Clocks
=========

The block has the two clocks of the table below. They are asynchronous to each
other, and every crossing between them goes through the block's own
synchronizers.

+--------------+---------------+---------------+-------------------------------+
| Clock        | ``func``      | ``shift``,    | Notes                         |
|              |               | ``capture``   |                               |
+==============+===============+===============+===============================+
| ``clk``      | 714 ps        | 10 ns         | Shared with the L1. Enters at |
|              |               |               | the middle of the north edge. |
+--------------+---------------+---------------+-------------------------------+
| ``ring_clk`` | 10 ns         | 10 ns         | Clocks the ring node and the  |
|              |               |               | ring chain only.              |
+--------------+---------------+---------------+-------------------------------+

The insertion delay from the ``clk`` port to any flop of either level is at
most 650 ps, with at most 120 ps of skew, so that the block balances with the
L1 and traversal partitions on the same spine. The design specification,
section 9, splits this budget between the levels. The measured insertion to
each tile is reported with each layout run.

3. Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, each
alone. Both are active low and may be asserted and released at any time,
because each is sampled, on assertion and on release, by a two-stage
synchronizer in its own domain. Each must stay low for at least four cycles of
its own clock. At power-up both are asserted and released together.

During a core reset, ``fill_ready``, ``ray_ready`` and ``hit_valid`` fall from
registers one cycle before the logic behind them resets, and the ring keeps
working. During a ring reset, the ring node ignores its input and drives no
frame, and the fill, ray and hit ports keep working. The exact sequence and
what each reset clears are given in interface section 10.

After a core reset, ``ray_ready`` rises by itself, one cycle after the internal
reset ends. ``fill_ready`` rises only once the L1 offers a beat, because the
block raises it for a beat it has seen (interface, section 7.3), so the L1
must not wait for ``fill_ready`` before it raises ``fill_valid``. The L1 and
the traversal unit need no other action after a core reset of the block. The
block discards the rest of a ray or strand that its reset cut. The register
ring gets answers from the core again from the 128th core cycle after its
reset.

The reset synchronizers have no test bypass, and ``scan_mode`` selects no reset
path. In test modes the reset ports act through the synchronizers as in
functional mode, and the scan chains, which hold the synchronizer flops like
every other register, set the internal resets directly.

4. Port budgets
===============

The neighbouring partitions and the block share each cycle as given in the
table below. A budget is the external delay on the input or output, and it
applies to an interface's ready signal as well as to its data.

+---------------------+---------+--------------------+---------------------+
| Interface           | Edge    | Ports              | Budget              |
+=====================+=========+====================+=====================+
| L1 fill             | north   | ``fill_*``         | 320 ps, inputs and  |
|                     |         |                    | outputs, ``func``   |
+---------------------+---------+--------------------+---------------------+
| Rays and candidates | west    | ``ray_*``          | 285 ps, inputs and  |
|                     |         |                    | outputs, ``func``   |
+---------------------+---------+--------------------+---------------------+
| Hits                | west    | ``hit_*``          | 355 ps, inputs and  |
|                     |         |                    | outputs, ``func``   |
+---------------------+---------+--------------------+---------------------+
| Register ring       | south   | ``ring_in_*``,     | 40% of 10 ns in     |
|                     |         | ``ring_out_*``     | every mode          |
+---------------------+---------+--------------------+---------------------+
| Test                | south   | ``scan_*``         | 40% of 10 ns in     |
|                     |         |                    | every mode          |
+---------------------+---------+--------------------+---------------------+
| Every port          |         |                    | 40% of 10 ns in     |
|                     |         |                    | ``shift`` and       |
|                     |         |                    | ``capture``         |
+---------------------+---------+--------------------+---------------------+

Every input is driven by a BUFx4 LVT cell, and every output is loaded with
5 fF. Inside the block, the top and each tile own half of the cycle (357 ps)
on every tile link, and the tile's test ports have 40% of the period. The
split is derived from the top's side of the links in the design
specification, section 9.2.

The hit port takes most of its cycle outside the block. ``hit_data`` and
``hit_valid`` leave a head register placed in a region at the west end of the
spine, and ``hit_ready`` reaches only that register's clock gate and a few
flags beside it. The ray port's ready is formed from registers only.

The test ports keep 40% of the period in ``func`` as well, which leaves too
little of the 714 ps cycle for the wire from the south edge to a north tile.
Each tile chain therefore passes one register at the top between ``scan_in``
and the tile, and one between the tile and ``scan_out``.

5. Register ring
================

The block holds one node of the daisy-chained register ring. The controller
reaches it with the hop count of its position on the ring, and the node
forwards every frame for a later node one ``ring_clk`` cycle after each byte.

The ring has no flow control, so the controller must keep at most one request
outstanding on the whole ring, as interface section 9.3 states. Its time-out
must exceed the response time of a configuration write, which waits until the
core is idle and so depends on the longest ray or strand that the traversal
unit and the L1 keep in transfer. A ring reset is the way to recover after a
time-out. After the reset the controller sends whole frames again, starting
with byte 0, and reads back any register whose write may have been lost
(interface, section 9.3).

6. Scan chains and ports
========================

Both levels have full scan with muxed scan flops. Each chain has its own port
pair, numbered as in the table below, and ``scan_en`` is common to all. A tile
chain seen from the top's ports is two flops longer than in the tile, because
of the chain stage registers of section 4. They are plain flops without a
scan mux, which pass the chain's data at every edge in every mode.

+----------------------+----------------------+-----------------------------+
| ``scan_in[i]``,      | Chain                | Clock                       |
| ``scan_out[i]``      |                      |                             |
+======================+======================+=============================+
| i = 4t + c, for 0 to | Chain c of           | ``clk``                     |
| 31                   | ``u_tile<t>``        |                             |
+----------------------+----------------------+-----------------------------+
| 32 to 39             | Top core chains      | ``clk``                     |
+----------------------+----------------------+-----------------------------+
| 40                   | Ring chain           | ``ring_clk``                |
+----------------------+----------------------+-----------------------------+

The modes are set by the test ports as shown in the table below.

+---------------+-------------+---------------+-----------------------------------+
| Mode          | ``scan_en`` | ``scan_mode`` | Clocks                            |
+===============+=============+===============+===================================+
| ``func``      | 0           | 0             | ``clk`` 714 ps, ``ring_clk`` 10   |
|               |             |               | ns                                |
+---------------+-------------+---------------+-----------------------------------+
| ``shift``     | 1           | 1             | all 10 ns                         |
+---------------+-------------+---------------+-----------------------------------+
| ``capture``   | 0           | 1             | all 10 ns                         |
+---------------+-------------+---------------+-----------------------------------+

Clock gates take their test enable from ``scan_en``, so every flop shifts in
``shift``. No chain ends on a synchronizer's first stage. The chains are
stitched during placement, so only the final netlists of both levels hold them.
The chain stage registers are not part of the top's own chains. The chain
lengths are given with the layout runs, and at the top each tile chain is its
length in the tile plus 2.

7. Power
========

The block has one supply domain, with power on M8 and M9 at the top. The static
IR drop limit of 3% per rail is split into 1% inside a tile and 2% at the top,
since the drops of the two levels add. The figures in the table below feed the
top's analysis until the measured power of each level exists.

+---------------------------------+---------------+--------------------------+
| Load                            | Each          | Count and total          |
+=================================+===============+==========================+
| ``fakeram_256x128`` (estimate)  | 6 mW          | 16, 96 mW                |
+---------------------------------+---------------+--------------------------+
| ``chu_tile`` at 1.40 GHz, every | 68 mW         | 8, 544 mW                |
| secant unit busy (estimate)     |               |                          |
+---------------------------------+---------------+--------------------------+
| Top logic of its own            | to be         |                          |
|                                 | measured      |                          |
+---------------------------------+---------------+--------------------------+

The top's IR drop analysis counts each ``chu_tile`` instance as a macro that
draws the tile's power on the sustained workload, and until that is measured,
the estimate above. The tile estimate is derived in the design specification,
section 10, from the counts of the present tile (40 mW on the planned counts).
The SRAM model is an abstract view with a typical corner only, so every figure
that involves the SRAMs is an estimate.

8. Hand-off views
=================

The block is handed over with the views in the table below, built by the
project's make targets from a clean checkout.

+---------------+-------------------+---------------------------------------+
| View          | Levels            | Content                               |
+===============+===================+=======================================+
| LEF           | ``chu_tile``,     | Abstracts with pins and blockages     |
|               | ``chu``           |                                       |
+---------------+-------------------+---------------------------------------+
| Liberty       | ``chu_tile``,     | Timing models at SS (0.63 V, 100 C)   |
|               | ``chu``           | and FF                                |
+---------------+-------------------+---------------------------------------+
| GDS           | ``chu_tile``,     | Layout, the top merged with its tiles |
|               | ``chu``           | and SRAMs                             |
+---------------+-------------------+---------------------------------------+
| Netlist       | ``chu_tile``,     | Final netlists with scan chains       |
|               | ``chu``           |                                       |
+---------------+-------------------+---------------------------------------+
| SPEF          | ``chu_tile``,     | Parasitics at the slow and the fast   |
|               | ``chu``           | corner                                |
+---------------+-------------------+---------------------------------------+
| SDC           | ``chu_tile``,     | Constraints for ``func``, ``shift``   |
|               | ``chu``           | and ``capture``                       |
+---------------+-------------------+---------------------------------------+
| Reports       | ``chu_tile``,     | Sign-off reports of each level        |
|               | ``chu``           |                                       |
+---------------+-------------------+---------------------------------------+

Until both levels sign off, the README states which targets are open.
