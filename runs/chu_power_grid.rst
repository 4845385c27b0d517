.. ---------------------------------------------------------------------------
.. chu_power_grid.rst : top grid over the tiles for the static drop
.. ---------------------------------------------------------------------------

=================================================
Runs 40 to 42: the top's M7 straps over the tiles
=================================================

1. Cause
========

The whole sign-off run on run 24 read 4.21% of static drop on VDD and 3.90% on
VSS against the top's 2%. The check gives each tile's 127 mA to the solver as
the current of one instance, whose node is tied to the middle of each of the
tile's M6 supply straps (22 on VDD, 23 on VSS). The tile's node is reported at
the straps' centroid, for example u_tile6 at (603.072, 67.953). In sign-off M6
has 0.38 ohm a square, 1.32 ohm/um on a 0.288 um strap, and a V6 array of 4 x 7
cuts has 0.29 ohm.

In run 24 the core's M7 pairs (0.544 um at 10.8 um) fall at a different
distance from the middle of each tile column, and the drop follows that
distance, as the table below shows (ir/VDD.voltage.csv and the M7 straps of
run 24's DEF).

=================  ============  ===========  ===========
Tiles              Strap middle  Nearest VDD  VDD drop
                   x (um)        via (um)     (mV)
=================  ============  ===========  ===========
u_tile3, u_tile7   844.560       0.592        13.9, 14.8
u_tile0, u_tile4   120.096       1.456        19.0, 20.0
u_tile1, u_tile5   361.584       2.432        23.5, 24.1
u_tile2, u_tile6   603.072       4.480        29.0, 29.5
=================  ============  ===========  ===========

Even the column with a via 0.59 um away reads 14.8 mV, because M6, V6 and M7
next to the middle carry the whole tile's current, and the M8 and M9 mesh
spreads it from one line to the bumps. In the tiles-only solve of section 2,
M9 at zero resistance takes run 42's grid from 11.7 to 5.7 mV on VSS, so about
half of what is left lies in that spreading.

2. Grid
=======

Over each tile the core's M7 straps are replaced by a grid of the tile's own
(``flow/pdn_top.tcl``). Eleven groups of four M7 straps (VSS VDD VSS VDD, 0.544
um at 0.128 um spacing) stand every 5.4 um, and the sixth group is centred on
the straps' middle, so each supply has a via 0.336 um on one side of the middle
and 1.008 um on the other. The groups span 28.3 um on either side of the
middle.

The edge ports (``fill_*`` on the north edge, ``scan_*`` on the south edge)
cross the tiles on M7, 0 to 57 um and 154 to 228 um from a tile's west edge in
run 24. Groups over the whole tile (run 40) and core-density pairs at one
offset for all tiles (run 41) both left port wires without a track at the
tiles' edges, so the global route stopped short. Outside the groups each tile
therefore keeps the core's pairs at the core's own positions, which need one
grid for each tile instance. No M7 over the spine changes.

The grid was chosen on the grid stage alone with a copy of the check's own
solve, run outside the repository: the same layer resistances, feed points and
89.12 mW for each tile, with only the tiles drawing current and the grid above
M6 kept. On run 24's grid it read 4.22% and 3.91%, against sign-off's 4.21% and
3.90%. The figures of the grids that were tried are given in the table below.

====================================================  ========  ========
Grid over the tiles                                   VDD       VSS
====================================================  ========  ========
Core pairs at 10.8 um (run 24)                        4.22%     3.91%
One pair straddling the middle, every 10.8 um         2.16%     2.30%
Groups of four every 10.8 um                          1.71%     1.85%
Groups of four every 5.4 um over the whole tile       1.51%     1.66%
Eleven groups of four at the middle (run 42)          1.48%     1.67%
====================================================  ========  ========

3. Results
==========

The ir report of the sign-off run on run 24 (``/var/cache/chu-build``) and of
the IR-only sign-off run on run 42 are quoted below.

::

    run 24  VDD  Worstcase IR drop: 2.95e-02 V   Percentage drop  : 4.21 %
    run 24  VSS  Worstcase IR drop: 2.73e-02 V   Percentage drop  : 3.90 %
    run 42  VDD  Worstcase IR drop: 1.03e-02 V   Percentage drop  : 1.48 %
    run 42  VSS  Worstcase IR drop: 1.16e-02 V   Percentage drop  : 1.66 %

Run 24 and run 42 are compared in the table below. The IR figures are
sign-off's, with each tile at 89.12 mW, and the rest are the flow's.

==============================  ==============  ==============
Top                             Run 24          Run 42
==============================  ==============  ==============
Static drop, VDD                4.21%           1.48%
Static drop, VSS                3.90%           1.66%
Worst node                      u_tile6         u_tile6
Setup WNS (ps)                  -57.5           -79.6
Setup TNS (ps)                  -4,749.4        -1,720.4
Hold (ps)                       +8.2            +3.6
Global-route overflow           2,577           496
Router DRC                      0               0
Cells                           156,575         161,033
==============================  ==============  ==============

Setup and hold are worse than in run 24. Run 24's grid, rebuilt in a scratch
folder from the same build and carried through placement to the final stage,
gave run 24's figures to the digit (-57.5 ps, -4,749.4 ps, +8.2 ps), so the
flow repeats and the loss comes with the new grid. The grid changes the
database that placement starts from, and the placed top of run 42 differs from
run 24's throughout (-368.3 ps of setup at placement against -99.9 ps). The worst setup
path runs from the hit_ready port through three hold buffers into the hit
output's head clock gate, in the spine. The worst hold path runs from the
fill_last port on the north edge into the feeder's request register. Its wire
runs straight down on M7 over u_tile1 at x = 403.856 um, 157 um from the tile's
west edge, where the core's pairs stand as in run 24, and the path's change
lies in its buffering in the spine.

4. Not checked
==============

The IR-only run (39 minutes) gave the tiles their own run's 89.12 mW, because
the tile's sign-off run is not in this build folder. The grid check had not
ended when this record was written. No whole sign-off run was made on run
42, so the kit's DRC deck has not seen the new V6 and V7 arrays over the tiles,
and routing, antenna and timing are the flow's figures only. The setup and hold
loss against run 24 is not resolved here. The feed points regenerated by
``make bumps`` are unchanged, since M9 did not move.
