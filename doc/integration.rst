.. ---------------------------------------------------------------------------
.. integration.rst : integration notes for chu
.. ---------------------------------------------------------------------------

===============================
Hypostyle-CHU integration notes
===============================

1. Block
========

``chu`` is a hardened block of 964.440 x 482.220 um, a 2:1 rectangle frozen
with the RTL (design specification, section 8.4.1). It contains eight copies
of the hardened tile ``chu_tile`` (229.824 x 121.500 um) and sixteen
``fakeram_256x128`` SRAMs. Tiles ``u_tile0`` to ``u_tile3`` form the north row
from west to east, and ``u_tile4`` to ``u_tile7`` the south row, mirrored
about the horizontal axis so that every tile's pin edge faces the spine
between the rows. The spine is 228.96 um high and holds the SRAMs, in eight
banks of two, and the top's own logic. The channels between tiles are
11.664 um wide and hold no cells (design specification, section 8).

The block is built on ASAP7 for 1.40 GHz. The ports, formats and protocol
rules are given in the interface specification, and the floorplan and
clocking in the design specification. The tile on its own and the top with
its eight tiles each print SIGNOFF PASS (section 9). The design is not signed
off while ``signoff/pending`` lists a miss of the project's own checks, which
is the refine rate (design specification, section 4.1).

2. Pins and layers
==================

The top's signal pins lie on three edges, as the table below gives them for
the final layout of run 97. Positions are measured from the die's lower left
corner.

+--------+----------------------------+-------+-------+------------------------------------------+
| Edge   | Ports                      | Pins  | Layer | Span                                     |
+========+============================+=======+=======+==========================================+
| North  | ``clk``, ``rst_n``,        | 535   | M7    | x = 402.3 to 546.1 um, ``clk`` at        |
|        | ``fill_*``                 |       |       | 482.192 um, the middle of the edge       |
+--------+----------------------------+-------+-------+------------------------------------------+
| West   | ``ray_*``, ``hit_*``       | 278   | M6    | y = 185.7 to 293.4 um, within the spine  |
+--------+----------------------------+-------+-------+------------------------------------------+
| South  | ``ring_*``, ``scan_*``     | 104   | M7    | x = 422.3 to 542.1 um                    |
+--------+----------------------------+-------+-------+------------------------------------------+

The top routes signals on M1 to M7 and uses M7 over the tiles. M8 and M9
carry only power. The supply pins ``VDD`` and ``VSS`` are the vertical M9
straps, 1.6 um wide, that run over the whole height of the die, each supply's
5.4 um apart and interleaved with the other's (section 7).

The tile's pins are given in the table below, from its LEF view.

+------------------+--------+------------------------------------------------------------+
| Pins             | Layer  | Place                                                      |
+==================+========+============================================================+
| 573 signal pins  | M5     | The spine-facing edge, x = 4.1 to 225.3 um. The segment    |
|                  |        | link, ``cfg_patch_scale`` and ``rst_n`` lie west of the    |
|                  |        | clock, the test, credit, counter and result pins east of   |
|                  |        | it.                                                        |
+------------------+--------+------------------------------------------------------------+
| ``clk``          | M5     | x = 114.912 um, the middle of the spine-facing edge        |
+------------------+--------+------------------------------------------------------------+
| ``VDD``, ``VSS`` | M6     | Horizontal straps of 0.288 um across the tile, each        |
|                  |        | supply's 5.4 um apart, which the top joins from M7         |
+------------------+--------+------------------------------------------------------------+

The tile routes on M1 to M6, and its view blocks those layers over its whole
area.

3. Clocks
=========

The block has the two clocks of the table below. They are asynchronous to each
other, and every crossing between them goes through the block's own
synchronizers.

+--------------+----------+------------------------+----------------------------------+
| Clock        | ``func`` | ``shift``, ``capture`` | Pin                              |
+==============+==========+========================+==================================+
| ``clk``      | 714 ps   | 10 ns                  | North edge, M7, at the middle    |
+--------------+----------+------------------------+----------------------------------+
| ``ring_clk`` | 10 ns    | 10 ns                  | South edge, M7, x = 426.384 um   |
+--------------+----------+------------------------+----------------------------------+

The insertion delay from the ``clk`` pin to any flop of either level is at
most 650 ps, with at most 120 ps of skew, so that the block balances with the
L1 and traversal partitions on the same spine. The budget is split as 330 ps
from the pin to a tile's clock pin and 270 ps inside the tile (design
specification, section 9.1). The top's designed trunk and H-tree drive the
eight tile pins, and the top's own registers are aimed at the tiles' flops.

The table below gives the insertion that ``make report-insertion`` measures on
the build of run 97 (commit 2b9b2ab, with the tile of run 60), in ``func`` and
flat over both levels, with each tile's netlist and extracted parasitics read
into every copy. Each figure is a late arrival in ps from the ``clk`` pin with
the 5% derate, and the margin is what the latest flop of the group leaves of
the 650 ps limit. The port rows are the top's own registers on the port paths.

+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| Clock pins    | SS                                    | FF                                    |
|               +---------+----------+---------+--------+---------+----------+---------+--------+
|               | Tile    | Earliest | Latest  | Margin | Tile    | Earliest | Latest  | Margin |
|               | pin     |          |         |        | pin     |          |         |        |
+===============+=========+==========+=========+========+=========+==========+=========+========+
| ``u_tile0``   | 295.6   | 484.0    | 510.2   | 139.8  | 223.0   | 345.3    | 366.1   | 283.9  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| ``u_tile1``   | 296.3   | 484.9    | 511.1   | 138.9  | 223.7   | 346.1    | 366.8   | 283.2  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| ``u_tile2``   | 300.2   | 488.7    | 514.9   | 135.1  | 227.3   | 349.7    | 370.4   | 279.6  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| ``u_tile3``   | 301.1   | 489.7    | 515.9   | 134.1  | 228.2   | 350.6    | 371.3   | 278.7  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| ``u_tile4``   | 296.8   | 485.4    | 511.6   | 138.4  | 224.2   | 346.6    | 367.3   | 282.7  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| ``u_tile5``   | 296.7   | 485.3    | 511.5   | 138.5  | 224.1   | 346.5    | 367.2   | 282.8  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| ``u_tile6``   | 300.8   | 489.4    | 515.6   | 134.4  | 227.8   | 350.2    | 370.9   | 279.1  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| ``u_tile7``   | 301.5   | 490.2    | 516.4   | 133.6  | 228.5   | 351.0    | 371.7   | 278.3  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| Top registers |         | 436.3    | 490.1   | 159.9  |         | 289.0    | 338.2   | 311.8  |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| Fill port     |         | 449.6    | 458.0   | 192.0  |         | 299.0    | 305.4   | 344.6  |
| registers     |         |          |         |        |         |          |         |        |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| Ray port      |         | 451.8    | 474.4   | 175.6  |         | 306.7    | 328.0   | 322.0  |
| registers     |         |          |         |        |         |          |         |        |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| Hit port      |         | 465.9    | 472.2   | 177.8  |         | 315.7    | 322.2   | 327.8  |
| registers     |         |          |         |        |         |          |         |        |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| Scan port     |         | 449.7    | 471.5   | 178.5  |         | 298.9    | 328.2   | 321.8  |
| registers     |         |          |         |        |         |          |         |        |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+
| SRAM clock    |         | 411.3    | 435.4   |        |         | 279.6    | 309.8   |        |
| pins          |         |          |         |        |         |          |         |        |
+---------------+---------+----------+---------+--------+---------+----------+---------+--------+

The tiles' own share, from their clock pin to their flops, is 188.4 to
214.9 ps at SS and 122.3 to 143.2 ps at FF. The least margin to 650 ps is
133.6 ps at SS, at a flop of ``u_tile7``, and the top's own registers keep
159.9 ps. The skew of the late arrivals over both levels is 80.1 ps at SS
(``make flat-timing``). The ring clock has a small tree of its own, which
these reports do not measure. The port registers lie within 17.7 ps of their
mean at SS, 19.8 ps at TT and 21.5 ps at FF (``make report-clocks``).

4. Port budgets
===============

The neighbouring partitions and the block share each cycle as given in the
table below. A budget is the external delay on an input or an output, and it
applies to an interface's ready signal as well as to its data. Every delay
counts from the mean clock arrival at the block's registers, not from the
clock pin, and the minimum delays are zero.

+--------------------------------------+--------------+--------------------------+------------------------+
| Ports                                | Clock        | ``func``                 | ``shift``, ``capture`` |
+======================================+==============+==========================+========================+
| ``fill_*`` (north)                   | ``clk``      | 320 ps                   | 4 ns                   |
+--------------------------------------+--------------+--------------------------+------------------------+
| ``ray_*`` (west)                     | ``clk``      | 285 ps                   | 4 ns                   |
+--------------------------------------+--------------+--------------------------+------------------------+
| ``hit_*`` (west)                     | ``clk``      | 355 ps                   | 4 ns                   |
+--------------------------------------+--------------+--------------------------+------------------------+
| ``ring_in_*``, ``ring_out_*``        | ``ring_clk`` | 4 ns                     | 4 ns                   |
| (south)                              |              |                          |                        |
+--------------------------------------+--------------+--------------------------+------------------------+
| ``scan_en``, ``scan_mode``,          | ``clk``      | 285.6 ps                 | 4 ns                   |
| ``scan_in[39:0]``,                   |              |                          |                        |
| ``scan_out[39:0]`` (south)           |              |                          |                        |
+--------------------------------------+--------------+--------------------------+------------------------+
| ``scan_in[40]``, ``scan_out[40]``    | ``ring_clk`` | 4 ns                     | 4 ns                   |
| (south)                              |              |                          |                        |
+--------------------------------------+--------------+--------------------------+------------------------+
| ``rst_n`` (north)                    | ``clk``      | at most 714 ps from the  | 4 ns                   |
|                                      |              | pin, no hold check       |                        |
+--------------------------------------+--------------+--------------------------+------------------------+
| ``ring_rst_n`` (south)               | ``ring_clk`` | at most 10 ns from the   | 4 ns                   |
|                                      |              | pin, no hold check       |                        |
+--------------------------------------+--------------+--------------------------+------------------------+

The 4 ns budgets are 40% of the 10 ns period, and the test ports keep 40% of
their clock's period in ``func`` too. Each reset port enters only the first
stage of its own two-flop synchronizer in ``func``, so its delay is bounded
without regard to the clock's latency. In ``shift`` and ``capture`` the
tester drives the resets on the test clock, and they are timed as inputs.
Every input is driven by a BUFx4 LVT cell (``BUFx4_ASAP7_75t_L``), every
output is loaded with 5 fF, and every net of the top is held to a transition
of 320 ps.

The hit port takes most of its cycle outside the block. ``hit_data`` and
``hit_valid`` leave a head register placed at the west end of the spine, and
``hit_ready`` reaches only that register's clock gate and a few flags beside
it. The ray port's ready is formed from registers only. Inside the block the
top and each tile own half of the cycle (357 ps) on every tile link, and the
tile's test ports have 40% of the period (design specification, section 9.2).

5. Resets
=========

Each clock domain has its own reset, and each reset alone clears only its own
domain, as the table below states. Both are active low and may be asserted and
released at any time, because each is sampled, on assertion and on release,
by a two-stage synchronizer in its own domain. Each must stay low for at least
four cycles of its own clock. The exact sequence of edges is given in
interface section 10.

+------------------+--------------------------------+------------------------+------------------------+
| Reset            | Clears                         | Keeps                  | Ports                  |
+==================+================================+========================+========================+
| ``rst_n``, core  | Every ray in flight (without a | SRAM contents, which   | ``fill_ready``,        |
| domain (``clk``) | record), the feeder's strand   | are then marked        | ``ray_ready`` and      |
|                  | state, the banks, crossbar,    | undefined, the ring    | ``hit_valid`` fall     |
|                  | issue logic and tile credits,  | node and ring traffic  | from registers one     |
|                  | the tiles through their        |                        | cycle before the logic |
|                  | registered reset, the          |                        | behind them resets     |
|                  | reduction and the hit output.  |                        |                        |
|                  | The configuration returns to   |                        |                        |
|                  | its defaults and the counters  |                        |                        |
|                  | to zero.                       |                        |                        |
+------------------+--------------------------------+------------------------+------------------------+
| ``ring_rst_n``,  | The ring node, its framing,    | The configuration, the | ``ring_out_valid`` and |
| ring domain      | the request it holds (without  | counters, the SRAMs    | ``ring_out_data`` are  |
| (``ring_clk``)   | a response) and the ring side  | and all core traffic   | forced low, and        |
|                  | of the crossing                |                        | incoming bytes are     |
|                  |                                |                        | ignored                |
+------------------+--------------------------------+------------------------+------------------------+

After a core reset, ``ray_ready`` rises by itself, one cycle after the
internal reset ends. ``fill_ready`` rises only once the L1 offers a beat,
because the block raises it for a beat it has seen (interface, section 7.3), so
the L1 must not wait for ``fill_ready`` before it raises ``fill_valid``. The
block discards the rest of a ray or strand that its reset cut, and the L1 and
the traversal unit need no other action. The register ring gets answers from
the core again from the 128th ``clk`` cycle after the core reset. After a ring
reset the ring controller starts again with a whole frame. The controller must
keep at most one request outstanding on the ring, with a time-out longer than
the longest ray or strand in transfer, since a configuration write waits for
the core to be idle (interface, section 9.3). At power-up both resets are
asserted and released together.

The reset synchronizers have no test bypass, and ``scan_mode`` selects no reset
path. In the test modes the reset pins act through the synchronizers as in
``func``, and the scan chains, which hold the synchronizer flops like every
other register, set the internal resets directly.

6. Scan chains and test modes
=============================

Both levels have full scan with muxed scan flops, and ``scan_en`` is common to
every chain. Each chain has its own pin pair, numbered as in the table below,
which gives the lengths of the final netlists of run 60 (tile) and run 97
(top). A tile chain seen from the top's pins is two flops longer than in the
tile, because it passes one plain register at the top on its way in and one
on its way out, so that the wire between the south edge and a north tile gets
a cycle of its own. These stage registers have no scan mux and pass the
chain's data at every edge in every mode.

+------------------------+--------------------------------+--------------+--------------+
| ``scan_in[i]``,        | Chain                          | Clock        | Flops at the |
| ``scan_out[i]``        |                                |              | top's pins   |
+========================+================================+==============+==============+
| i = 4t + c, c = 0 or 2 | Chain c of ``u_tile<t>``       | ``clk``      | 7,027        |
|                        | (7,025 flops in the tile)      |              |              |
+------------------------+--------------------------------+--------------+--------------+
| i = 4t + c, c = 1 or 3 | Chain c of ``u_tile<t>``       | ``clk``      | 7,028        |
|                        | (7,026 flops in the tile)      |              |              |
+------------------------+--------------------------------+--------------+--------------+
| 32, 33, 35, 36, 38     | Top core chains                | ``clk``      | 3,138        |
+------------------------+--------------------------------+--------------+--------------+
| 34, 37, 39             | Top core chains                | ``clk``      | 3,139        |
+------------------------+--------------------------------+--------------+--------------+
| 40                     | Ring chain                     | ``ring_clk`` | 73           |
+------------------------+--------------------------------+--------------+--------------+

The modes are set by the test pins as shown in the table below.

+-------------+-------------+---------------+------------------------------------+
| Mode        | ``scan_en`` | ``scan_mode`` | Clocks                             |
+=============+=============+===============+====================================+
| ``func``    | 0           | 0             | ``clk`` 714 ps, ``ring_clk`` 10 ns |
+-------------+-------------+---------------+------------------------------------+
| ``shift``   | 1           | 1             | every clock 10 ns                  |
+-------------+-------------+---------------+------------------------------------+
| ``capture`` | 0           | 1             | every clock 10 ns                  |
+-------------+-------------+---------------+------------------------------------+

Clock gates take their test enable from ``scan_en``, so every flop shifts in
``shift``. No chain ends on a synchronizer's first stage. The chains are
stitched during placement, so only the final netlists of both levels hold
them. ``make scan-flush`` shifts through every chain of a level's final
netlist in the simulator.

7. Power
========

The block has one supply domain, with the supply pins of section 2. The
static IR drop limit of 3% per rail is split into 1% inside a tile and 2% at
the top, because the drops of the two levels add (design specification,
section 10). The table below gives the loads that the top's analysis uses and
the drops that the whole sign-off runs measured.

+----------------------------------------+----------------------------+--------------------------------+
| Item                                   | Figure                     | Source                         |
+========================================+============================+================================+
| ``chu_tile`` on the sustained workload | 99.29 mW each, 8 copies    | Tile's whole sign-off run      |
|                                        |                            | (tile of run 60, release run)  |
+----------------------------------------+----------------------------+--------------------------------+
| ``fakeram_256x128`` (estimate)         | 6 mW each, 16 copies, 96   | ``signoff/chu.limits.toml``    |
|                                        | mW                         |                                |
+----------------------------------------+----------------------------+--------------------------------+
| Static drop inside a tile              | 0.56%, limit 1%            | Tile's whole sign-off run      |
+----------------------------------------+----------------------------+--------------------------------+
| Static drop at the top                 | 1.65% on VDD, 1.85% on     | Top's whole sign-off run on    |
|                                        | VSS, limit 2%              | run 97                         |
+----------------------------------------+----------------------------+--------------------------------+

The top is fed from a regular bump array, which ``make bumps`` places and
writes as feed points into ``signoff/chu_bumps.toml`` for the sign-off's drop
analysis. The bumps are 16 um square. Along a row VDD and VSS bumps alternate
at 25 um, so that each supply's bumps are 50 um apart, and the rows are 50 um
apart with the supplies swapped from row to row. Nine rows cover the die,
five of them over the spine (y = 141.11 to 341.11 um), where the SRAMs draw
about 1 W/mm2, and each supply has 171 bumps. Each bump feeds the M9 straps of
its own supply under it at points 4 um apart, 2,565 points for each supply.
The committed file matches the final DEF of run 97. The drop figures in the
table above hold for this bump plan, so the package must place bumps of this
size and pitch over the block.

8. SRAM model
=============

The SRAM ``fakeram_256x128`` has an abstract view with one typical Liberty
corner. Its timing view stands for every corner, with a derate of 10% early and
late in place of the 5% of the characterized cells, and its power is taken as 6
mW a macro. Every figure that involves the SRAMs is therefore an estimate, in
particular the bank read path (design specification, section 9.3), the SRAM
clock leads over their read registers (+11.0 to +48.2 ps at SS and -6.7 to
+28.5 ps at FF on run 97), the hold at the SRAM inputs, and the drop at the
top. The SRAM clock pins hang on the top's register tree about 40 ps ahead of
the bank registers, which gives the SRAM inputs their hold at FF (design review
R15).

The SRAM view's tables end at an input transition of 227 ps, and the timer
extrapolates beyond it, while the SDC holds the top to the cells' own 320 ps.
``make report-sram-slew`` reads the transition at every input pin of the
sixteen SRAMs on the final top with its extracted wires, at SS and FF, and
fails above 227 ps. On run 97 the worst pin is ``addr_in[0]`` of
``g_bank[3].u_bank.u_sram_high.u_ram`` at 204.7 ps at SS, and the worst at FF
is 118.7 ps.

9. Sources of the figures
=========================

The layout that these notes describe is run 97 of ``runs/runs.csv``, the top
built by the flow of commit 2b9b2ab on the tile of run 60. The table below names the
run and the make target or sign-off run behind each figure. The budgets and
limits come from ``constraints/`` and ``signoff/``, not from a run.

+--------------------------------------+----------------------+------------------------------------+
| Figures                              | Run                  | Made by                            |
+======================================+======================+====================================+
| Outline, pins, supply straps, chain  | Runs 97 (top) and 60 | Final DEF and scan chain lists of  |
| lengths                              | (tile)               | the flow, the tile's LEF view      |
+--------------------------------------+----------------------+------------------------------------+
| Insertion to each tile and the       | Run 97               | ``make report-insertion``          |
| tiles' share (section 3)             |                      |                                    |
+--------------------------------------+----------------------+------------------------------------+
| Flat skew 80.1 ps, flat hold +7.2 ps | Run 97               | ``make flat-timing``               |
| at FF, flat setup +16.1 ps at SS     |                      |                                    |
+--------------------------------------+----------------------+------------------------------------+
| SRAM clock leads and port register   | Run 97               | ``make report-clocks``             |
| arrivals                             |                      |                                    |
+--------------------------------------+----------------------+------------------------------------+
| SRAM input transition                | Run 97               | ``make report-sram-slew``          |
+--------------------------------------+----------------------+------------------------------------+
| Link paths (design specification,    | Run 97               | ``make report-links``              |
| section 9.3)                         |                      |                                    |
+--------------------------------------+----------------------+------------------------------------+
| Bump plan                            | Run 97               | ``make bumps``, whose output for   |
|                                      |                      | run 97's DEF equals the committed  |
|                                      |                      | file                               |
+--------------------------------------+----------------------+------------------------------------+
| Tile power 99.29 mW, tile drop       | Tile of run 60       | Tile's whole sign-off run in the   |
| 0.56%, tile SIGNOFF PASS             |                      | release run, ``runs/signoff.csv``  |
+--------------------------------------+----------------------+------------------------------------+
| Top setup +3.5 ps and hold +7.1 ps,  | Run 97               | Top's whole sign-off run on commit |
| drop 1.65% and 1.85%, port registers |                      | 2b9b2ab, ``runs/signoff.csv``,     |
| within 23.9 ps, top SIGNOFF PASS     |                      | ``signoff/reports/chu.txt``        |
+--------------------------------------+----------------------+------------------------------------+

10. Hand-off views
==================

``make handoff`` builds the views of both levels into ``build/handoff/``, and
``make handoff-check`` checks them. The table below lists them.

+-----------+----------------------------------------------+------------------------------------+
| View      | Files                                        | Content                            |
+===========+==============================================+====================================+
| LEF       | ``lef/chu_tile.lef``, ``lef/chu.lef``        | Abstracts with pins and routing    |
|           |                                              | obstructions                       |
+-----------+----------------------------------------------+------------------------------------+
| Liberty   | ``lib/chu_tile_{SS,TT,FF}.lib``,             | Timing models at SS (0.63 V, 100   |
|           | ``lib/chu_{SS,TT,FF}.lib``                   | C), TT and FF                      |
+-----------+----------------------------------------------+------------------------------------+
| GDS       | ``gds/chu_tile.gds``, ``gds/chu.gds``        | Layout, the top merged with its    |
|           |                                              | tiles and the SRAM views           |
+-----------+----------------------------------------------+------------------------------------+
| Netlist   | ``netlist/chu_tile.v``, ``chu_tile.pg.v``,   | Final netlists with the scan       |
|           | ``chu.v``, ``chu.pg.v``                      | chains, without and with supply    |
|           |                                              | pins                               |
+-----------+----------------------------------------------+------------------------------------+
| SPEF      | ``spef/chu_tile_{SS,TT,FF}.spef``,           | Parasitics of the final layouts    |
|           | ``chu_{SS,TT,FF}.spef``                      |                                    |
+-----------+----------------------------------------------+------------------------------------+
| SDC       | ``sdc/chu_tile_{func,shift,capture}.sdc``,   | Constraints of each mode           |
|           | ``chu_{func,shift,capture}.sdc``             |                                    |
+-----------+----------------------------------------------+------------------------------------+

The list holds no view of the SRAM of its own. Its LEF and Liberty are the
kit's ``fakeram_256x128`` views. The kit ships no layout of that SRAM, so the
flow's own top GDS holds empty SRAM cells, and ``gds/chu.gds`` draws each
SRAM from its LEF view (pins and obstructions), which is enough to place and
route against, not to manufacture. The excerpts of the sign-off runs stand in
``signoff/reports/``.

The views have these known limits, none of which the hand-off check judges:

- ASAP7 has one set of RC rules, so the three SPEF files per level hold the
  same extraction under each corner's name.
- The Liberty views time ``scan_mode`` as a static input with no arcs; the
  test modes are timed by their own SDC in ``shift`` and ``capture``.
- The SDC files are written by the timer from the sessions' constraints, so
  they carry none of the comments and reasons of ``constraints/``: read the
  reasons there.
- The top's LEF obstructs every layer, M1 to M9, with one rectangle over
  the whole die, so a parent reaches the block only at its pins and routes
  no wire across it.
