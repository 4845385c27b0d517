.. ---------------------------------------------------------------------------
.. chu_column_links.rst : top setup on the crossbar's column links
.. ---------------------------------------------------------------------------

=======================================================
Runs 80 to 87: the column links and the SRAM slew bound
=======================================================

1. Cause
========

The top's whole sign-off run on run 24 failed setup in ``func`` at SS by 63.8
ps on 234 endpoints, worst ``u_crossbar.g_column_out[0].points_out[130]`` into
``u_tile0/seg_points[130]``. The router's own listing of the failing paths
(a tool hook, read on run 24's final database with its extracted wires) gave
the parts of that path below.

======================================  ==========
Part of the path (run 24, SS)           ps
======================================  ==========
Clock to output of the column register  88.7
Fifteen repeaters                       190.3
Wire between them                       100.0
Tile view's setup at the pin            64.9
Skew, launch after the tile's pin       294.7
Slack                                   -57.5
======================================  ==========

The column register stood in the centre block at x = 485 um and the pin at
x = 40 um, 636.9 um of route on M4 and M5. The tile pin's clock arrived at
354.5 ps and the register's at 673.1 ps, which with the tile's internal
latency of about 290 ps left the register about 30 ps late as well.

2. Trials
=========

Three changes were tried on the link, each through the final stage.

- One more register stage on each column bus, placed in a band of rows above
  the SRAMs under the column's tile pins (run 80). The links closed and the
  top reached -17.9 ps, but the credit round trip grew by a cycle: the bench
  run ``one_tile`` fell from 0.500 to 0.455 pairs a cycle, below the cull
  rate of one pair every two cycles that the requirements give each tile. The
  uncontended latency rose from 152 to 153 cycles and the workload from 2.637
  to 2.632 pairs a cycle. Not taken.
- The column output registers moved half way from the centre block to their
  tiles by placement regions (run 82). The select-to-output cycle then took
  the wire, and the run ended at -156.9 ps with the links still failing.
  Not taken.
- The column bus nets kept on M6 and M7 (run 83, commit 26142e6), whose wires
  have about half the resistance of M4 and M5 in the platform's RC values
  (11.9 and 12.5 against 20.3 and 19.3 mOhm/um). The repeaters follow the
  layer assignment. Taken.

3. Transition limit
===================

Run 23 had driven bank 0's write data into its SRAM over an unbuffered wire
with 1.1 ns of slew, because the SRAM's Liberty sets no transition limit. The
SDC cannot bound a single pin, so ``set_max_transition`` is given for the whole
top. At 227 ps, the largest input transition of the SRAM view's tables, repair
added about 12,000 buffers, and the reduction's paths failed by up to 126.5 ps
with hold buffers on them (run 85). At the cells' own 320 ps (run 86) the top
read -12.8 ps, and the worst SRAM input transition was 209 ps.

4. Results
==========

The figures at the final stage are given below (flow's own timing, SS and FF
loaded together).

=====================================  ===========  ===========  ===========
Figure                                 Run 24       Run 83       Run 87
=====================================  ===========  ===========  ===========
Clock tree                             stock        stock        designed
Setup WNS (ps)                         -57.5        -127.1       -12.8
Setup TNS (ps)                         -4,749.4     -3,223.4     -69.8
Hold (ps)                              +8.2         +8.4         +8.8
Worst column link into a tile (ps)     -57.5        -18.9        -12.8
Cells                                  156,575      173,386      166,306
=====================================  ===========  ===========  ===========

Run 83 kept the stock tree, and its remaining misses were all clock skew of
72 to 262 ps between top registers. Run 87 (run 86 with the tree's nets renamed, same figures) has the designed tree of
``runs/chu_clock_tree.rst``, the tile of run 60 and the grid of run 42.

5. Not checked
==============

The trials of runs 80 to 85 were judged on the flow's own final timing. The
link stage of run 80 was run through the bench, its mutants and coverage
(all passed), but not through equivalence or sign-off, since it was not
taken. The transition limit of 227 ps was not taken to sign-off.
