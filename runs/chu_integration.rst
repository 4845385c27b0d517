.. ---------------------------------------------------------------------------
.. chu_integration.rst : both levels with the closure changes together
.. ---------------------------------------------------------------------------

==========================================================
Runs 84 to 90: the closure changes together at both levels
==========================================================

1. Runs
=======

The tile of run 60 (``runs/chu_tile_closure.rst``), the top grid of run 42
(``runs/chu_power_grid.rst``), the column bus layers and the transition limit
(``runs/chu_column_links.rst``) and the designed clock tree of run 26
(``runs/chu_clock_tree.rst``) were merged and carried through the final stage
of the top, each run from a full top rebuild on the tile's views. The table
below gives the flow's final figures at SS.

====  ========  ===========  ==========  =========  =========================
Run   Commit    Setup (ps)   TNS (ps)    Hold (ps)  Change
====  ========  ===========  ==========  =========  =========================
84    b5d797d   -25.8        -79.6       +6.7       stock tree
85    be9ed2d   -126.5       -5,188.3    +7.3       designed tree, 227 ps limit
86    80a3162   -12.8        -69.8       +8.8       limit at 320 ps
87    27e0c74   -12.8        -69.8       +8.8       tree nets renamed
88    27e0c74   -12.8        -69.8       +8.8       CLOCK_TILE_LATENCY = min
====  ========  ===========  ==========  =========  =========================

Run 85 lost 110 ps against run 86 on the reduction's paths, where repair had
put strings of hold buffers and 30 to 80 ps of skew between top registers.
Run 88 aimed the top's registers at the tiles' earliest flops in place of
their mean; the tap took the same delay stages, and the layout came out the
same to the digit.

2. Flat timing and clocks
=========================

``make flat-timing`` on run 87 reads the figures in the table below, from the
routed netlists and extracted wires of both levels.

=======  ======  ===========  ==========  ===============  =========
Mode     Corner  Setup (ps)   Hold (ps)   Insertion (ps)   Skew (ps)
=======  ======  ===========  ==========  ===============  =========
func     SS      -12.7        +23.6       551.7            69.4
func     FF      +81.2        +8.2        382.2            53.9
shift    FF      +432.3       +8.2        382.2            53.9
capture  FF      +432.3       +8.2        382.2            53.9
=======  ======  ===========  ==========  ===============  =========

Flat hold, -4.2 ps at FF in run 24 on ``u_reduction.g_slot[1].entry_q[89]``
into ``u_reduction.record_data[105]``, is met in every mode and corner. In run
24 the two registers hung on different branches of the stock tree, which also
drove the tile clock pins, and the flat view loads those branches with the
tiles' own clock inputs in place of the pin capacitance of the tile's view.
With the designed tree the tile pins hang on the H-tree alone and the top's
registers below one tap. The cause in run 24 was not isolated by a run of its
own, so this is the reading of the two layouts, not a measurement.

``make report-clocks`` on run 87 gives SRAM clock leads over their read
registers of -1.1 to +52.8 ps at SS (mean 32.8) and -23.1 to +34.6 ps at FF,
against the 40 ps of design review R15, and port registers within 27.8 ps of
their mean at SS, 21.9 ps at TT and 18.8 ps at FF, against R16's 30 ps.

3. What stays open
==================

Setup misses by 12.8 ps on the links from ``u_crossbar.g_column_out[3]`` into
``u_tile3`` and ``u_tile7``. The tile of run 60 clocks its flops about 40 ps
earlier than run 20's, so its view asks 94.7 ps of setup at the segment pins
in place of 64.9. One result lane of tile 7 into ``u_reduction.g_link[7]``
misses by 1.6 ps behind 508 ps of hold buffers. ``make report-links`` lists
both (section 14 of the specification).

Two trials on the clock balance did not gain. Aiming the top's registers 21 ps
earlier (run 89, ``CLOCK_TILE_LATE_DERATE`` of 0.95) changed nothing, because
the tap already carries no delay stage: the top's registers arrive at 501.7
ps from the depth of their own leaves, at or past the target. Clocking the
tiles 18 ps later with BUFx12 quadrant buffers (run 90) took the tile pins to
317.7 ps and setup to -17.0 ps (TNS -174.0 ps). A shallower leaf tree for the
top's registers, or a tile input side that asks less setup, is what remains
to try.

4. Sign-off runs
================

The tile's whole run with ``--record`` started on be9ed2d and the top's on
27e0c74 (18:45 UTC). Their verdicts are in section 5 when they end.

5. Verdicts
===========

The tile's whole run (18:12 to 18:59 UTC, tile files of be9ed2d, the tile of
run 60) gives SIGNOFF PASS with 27 checks, and recorded its figures in
runs/signoff.csv: setup +18.8 ps, hold +8.1 ps, 66.83% utilization, 88.37 mW,
IR drop 0.51% (excerpt in signoff/reports/chu_tile.txt).

The top's whole run on run 87 (27e0c74, from 18:45 UTC) had judged lock,
size, structure, design, equiv, placement, rtl, crossings, coverage, bench,
power, grid, gatesim, parasitics, electrical, corners, macros, ir, lvs and
mutants by 20:50 UTC, all passing, with ir at 1.47% on VDD and 1.64% on VSS. Slack is open:
setup in func at SS misses by 6.1 ps on 7 of 56,314 endpoints (total 22.1
ps), the column 3 links into tiles 3 and 7, and every other slack item
passes. Routing, drc, the constraint checks and record had not ended when the
session landed, which stopped the run.

6. Last setup misses
====================

Run 91 adds a scripted step to the final stage (``flow/vt_swap.tcl``): after
the repair on extracted wires, every cell on a path under 5 ps of setup slack
at SS takes its SLVT twin, which has the same footprint, so no wire moves.
On run 87's layout it swapped 67 cells in two rounds, and the flow then read
+4.4 ps of setup (TNS 0) and +8.8 ps of hold, flat timing +5.0 ps of setup at
SS and +8.2 ps of hold at FF, and the SLVT share rose from 19.5% to 19.6%.
Sign-off's slack check on run 91 is in section 7.

7. Extraction gap and the SLVT threshold
========================================

Sign-off's slack check on run 91 (``--only slack,electrical``, commit
1d1f1e8's layout rebuilt from an empty build folder with the same figures)
failed one endpoint by 2.4 ps:

::

    fail setup/func/SS: -0.002354 ns (at least 0), u_tile3/res_data[55] to
      u_reduction.g_link[3].lane_q[55]$_DFF_P_/D; 1 of 56314 endpoints miss

The flow read +7.0 ps on that path. Timing the same database with the
flow's SPEF and with sign-off's (``parasitics/SS.spef``) in one session puts
the whole gap in the wires. Sign-off's extraction sees the H-tree branch
from ``clock_htree_centre`` to ``clock_htree_half_e`` 9.9 ps slower (56.7
against 46.8 ps of wire) and ``u_tile3/clk`` at 307.4 ps against 295.5. Both
extractions give that net the same total resistance (about 6.0 kohm), since
the router drew the H-tree at the default width, but sign-off's lumps it into
13 resistors where the flow's uses 125. Setting the cut resistances of the
kit's RC file on the technology layers changed the flow's result by 0.1 ps,
and extracting with no resistance limit moved the tile pin only to 299.8 ps,
so no setting of the flow's extraction matches sign-off's. The later tile
clock helps the column links into the tiles and costs the result lanes out of
them.

Run 92 raised ``VT_SWAP_SLACK`` from 5 to 15 ps, above the 9.4 ps gap: 1,085
cells took their SLVT twins in two rounds. One of them was a scan flop of
``u_issue.column_index`` whose output feeds the next flop's scan input
directly, and hold fell to +2.5 ps. Run 93 gives each swapped cell on a hold
path under the routed repair's 4 ps hold margin at FF its master back
(2 cells). The table below gives the flow's final figures and sign-off's slack
check.

====  =======  ==================  ==================  ===========================
Run   Commit   Flow setup / hold   Sign-off setup /    Change
               (ps)                hold (ps)
====  =======  ==================  ==================  ===========================
91    1d1f1e8  +4.4 / +8.8         -2.4 / +8.5         SLVT twins under 5 ps
92    90d6860  +4.5 / +2.5         not run             SLVT twins under 15 ps
93    90d6860  +4.5 / +4.3         +14.2 / +4.2        hold paths keep their cells
94    8439533  +4.5 / +4.3         +9.3 / +4.2         clock gates keep their cells
====  =======  ==================  ==================  ===========================

The flow's worst setup path after run 93 is the ray input port into
``u_ray_input.beat_data[44]`` (+4.5 ps), which has no cell left to swap.
Sign-off's check on run 93 passed electrical (19 of 19) and every slack item,
and failed only on the pending row, which nothing failed under any more: the
row was removed in bc4238a. The top's SLVT share after run 93 is 20.2% (``make vt-share``).

8. Whole runs on bc4238a
========================

The build of commit bc4238a was made from an empty build folder at cc2cd17
and rerun by content keys at each later commit. The last flow change,
782a913, reran the final stage of both levels and gave the same DEFs and
tile views byte for byte. ``make signoff SIGNOFF_OPTIONS=--record``
ran from 23:44 UTC.

The tile's whole run gives SIGNOFF PASS with 27 checks (23:44 to 00:40 UTC):
setup +18.8 ps, hold +8.1 ps, 88.37 mW, IR drop 0.51%, utilization 66.83%,
mutants 29 of 30 and 17 of 20. Its recorded figures equal the earlier row
(signoff/reports/chu_tile.txt).

The top's whole run started at 00:40 UTC with three jobs. By 03:20 it had
passed 21 checks and failed none:

::

    PASS  grid         7 of 7 items passed, 1479 s
    PASS  power        4 of 4 items passed, 2797 s
    PASS  gatesim      22 of 22 items passed, 3140 s
    PASS  slack        54 of 54 items passed, 4420 s
    PASS  ir           2 of 2 items passed, 4635 s
    PASS  mutants      2 of 2 items passed, 7868 s
    PASS  lvs          7 of 7 items passed, 8985 s

IR drop is 1.47% on VDD and 1.65% on VSS, and mutants 29 of 30 and 15 of 20.
DRC had finished 334 of its 951 windows, at about four windows a minute, so
the run would have ended after the session. It was stopped, and routing,
drc, clocks, sdc, constrained, exceptions, levels, goals, faults and record
were started in a run of their own with twelve jobs (about 13 windows a
minute), which the landing stopped at about window 120, with no verdict.
Those checks are not judged on run 93. The next whole run of the top takes
more jobs from its start, since its memory stayed under 30 GB at three.

The project's own checks on this build all ran and passed: flat timing
(setup +8.3 ps at SS, hold +4.3 ps at FF, insertion 551.7 ps, skew 69.4 ps),
scan shift (tile 4 of 4, top 41 of 41 chains), equivalence of both final
netlists, the four-state reset check, final slack, router DRC and wiring,
tile utilization, SLVT share (tile 11.0%, top 20.2%), ``make handoff-check``
(26 of 26 views) and ``make report-insertion``. ``make report-clocks`` reads
the port registers within 38.4 ps of their mean at SS, above R16's 30 ps.

9. Run 94: clock gates out of the swap
======================================

In run 93 the swap took the fill port's clock gate
(``u_feeder.u_port_gate.u_icg``), since a gating check under 15 ps ends on
it, and the 537 fill port registers behind it were clocked up to 17 ps
earlier. From 8439533 the final stage leaves the masters of
``CLOCK_GATE_MASTERS`` alone, and the stage's key takes that setting. Run 94
(the final stage alone, from run 93's routed database) swapped 1,021 cells
and gave 2 back; the flow reads +4.5 ps of setup and +4.3 ps of hold, as in
run 93.

``make report-clocks`` on run 94 gives the clock figures of run 87 again:
port registers within 27.8 ps of their mean at SS, 21.9 ps at TT and
18.8 ps at FF (R16's 30 ps), and SRAM leads of -1.1 to +52.8 ps at SS.
``make report-insertion`` differs from run 93 only in the fill port row
(511.3 to 518.1 ps at SS, 131.9 ps of margin), and ``make report-links``
only in the hit port (+130.0 ps at SS). Sign-off's check
(``--only slack,electrical``, 34 minutes at four jobs) passed both: setup
+9.3 ps, hold +4.2 ps, electrical 19 of 19. Its worst setup paths at SS in
``func`` are now the fill port's inputs: ``fill_data[295]`` into
``u_feeder.port_data[295]`` (+9.3 ps) and ``fill_valid`` into the port's
clock gate (+10.6 ps). Why they read less than in run 93, where the same
registers were clocked earlier, was not traced; the flow's own worst path
stays the ray input port (+4.5 ps).

The build folder emptied and ``make signoff`` run again from a clean
checkout of 8439533 gave the same final DEFs, netlist and tile views, byte
for byte, as this build (the flow took 12 minutes at eight threads).

10. The release run on 8439533
==============================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of
8439533 with an empty build folder, from 04:57 UTC. The flow took 12 minutes
at eight threads and gave the DEFs of run 60 (tile) and run 94 (top) byte for
byte. A first attempt from 04:42 UTC, on the same checkout and an empty
build folder, asked sign-off for ``--record --release`` together, which it
refuses (a release run compares with the record, so the record is written
in a run of its own); both whole runs stopped at once, and the project's own
checks of that attempt all ran and passed on the same bytes: flat timing
(setup +8.3 ps at SS, hold +4.3 ps at FF, insertion 551.7 ps, skew
69.4 ps), scan shift (4 of 4 and 41 of 41 chains), the four-state reset
check, tile utilization 66.83%, SLVT shares of 11.0% and 20.1%, and router
DRC and wiring at both levels.

The tile's whole run gave SIGNOFF PASS with 27 checks (ended 05:57 UTC),
with the same figures as its recorded row.

The top's whole run, at twelve jobs from 05:57 UTC, passed 27 checks and
failed one item of ``clocks``:

::

    FAIL  clocks       23 of 24 items passed, 6289 s
            fail port_skew/func/SS/clk: 0.037317 ns (at most 0.0357),
            scan_out_stage[11]$_DFF_P_/CLK at 0.5168, mean 0.4795;
            19 of 882 port registers over

Sign-off holds the registers on port paths within 5% of the period of their
mean clock arrival. The 19 registers over it are scan stage registers beside
the north tiles (``scan_in_stage`` and ``scan_out_stage`` of tile chains 8 to
15 and 24 to 31), at 515.2 to 516.8 ps against a mean of 479.5 ps: they are
port registers, since they stand between the scan pins and the tiles, but the
tree builder aims them, like every top register, at the tiles' flops. The
project's own ``make report-clocks`` reads arrivals midway between early and
late, and read 27.8 ps here against R16's 30 ps, so it did not show the miss;
that gap between the two measures is a weakness of the own report. DRC took
951 windows in 57 minutes at twelve jobs, and the run's routing check went on
after the constraint checks, tile by tile at about a minute each.

At about 08:40 UTC the system's out-of-memory killer ended the top's run
while its routing check was at its second tile group, with 11 GB of swap in
use: two more sign-off runs on run 95 had been started beside it (below).
Routing, levels, goals, faults and record were therefore not judged, the run
wrote no report, and nothing was recorded for the top. The release run's
own checks had then passed the tile's scan shift; the top's scan shift
simulation, with its threads on a machine loaded past its cores, had not
ended after 19 minutes, and the release run was stopped there. The
excerpt signoff/reports/chu.txt is made from the console output.

11. Run 95: late port registers lifted one level of the tree
============================================================

From b5eac8e the final stage, before its repair, reads the late clock
arrivals of the port registers at SS on extracted wires and gives each clock
leaf that drives one later than the port registers' mean plus
``PORT_CLOCK_SPREAD`` (20 ps) the input of its parent buffer, so that it skips
one buffer; the nets whose loads change are routed again
(``flow/port_clock_lift.tcl``, ``reports/final_port_clock_lift.rpt``). Run 95
lifted 9 leaves with 31 late port registers. The flow then reads +8.9 ps of
setup and +5.7 ps of hold, insertion 294.3 to 555.0 ps, and router DRC zero.

The gain is smaller than one buffer: the six leaves lifted from
``clknet_12_*`` onto ``clknet_11_6_0`` load its buffer, so the registers that
stay below it come later, and the latest port register is now
``scan_in_stage[28]`` on a leaf that was not lifted, 24.1 ps over the mean in
the flow's late arrivals. ``make report-clocks`` reads the port registers
within 26.2 ps of their mean at SS (27.8 in run 94).

Sign-off's checks on run 95 (``--only clocks,slack,electrical``, eight jobs,
from about 08:02 UTC) passed slack (54 of 54 items; setup +8.6 ps at SS in
``func``, on ``u_reduction.g_port_register[3].entry_q[41]`` into
``u_reduction.g_read[3].write_closer_q[2]``, and hold +5.4 ps at FF, read from
its timing reports) and electrical (19 of 19). That run was stopped before
its clocks check ended, to leave memory to the whole run of the top on
b5eac8e, which judges clocks with the rest. ``make flat-timing`` on run 95:
setup +10.2 ps at SS, hold +5.7 ps at FF, insertion 555.0 ps and skew
72.7 ps at SS.
Own checks on run 95: scan shift through all 41 chains of the top, the
equivalence proof of its final netlist, SLVT share 20.0%, router DRC and
wiring clean (all passed).

12. Whole run of the top on b5eac8e
===================================

The whole run of the top on run 95 (twelve jobs, ``--record``, from 08:13
UTC, in the build of run 95 with the tile of run 60) had passed 26 checks, LVS
among them, and failed none when the session landed at about 10:40 UTC:

::

    PASS  mutants      2 of 2 items passed, 1468 s
    PASS  slack        54 of 54 items passed, 3050 s
    PASS  drc          3 of 3 items passed, 4421 s
    PASS  ir           2 of 2 items passed, 5756 s
    PASS  clocks       24 of 24 items passed, 7057 s
    PASS  sdc          30 of 30 items passed, 7059 s

The clocks check passes port skew on run 95. Mutants are 29 of 30 and 15 of
20. The power check of this run counted the tiles at ``power.macro_mw``, not
at the tile run's 88.37 mW (its note: "the power of fakeram_256x128, chu_tile
is only what Liberty and power.macro_mw state"), so its IR drop of 1.19% on
VDD and 1.06% on VSS is not comparable with the release run's 1.47% and
1.65%. Routing, levels, goals, faults and record were not reached, and
the landing stops the run. The excerpt is signoff/reports/chu_run95.txt.
The release run of both levels on the commit holding run 95 is the next
step.
