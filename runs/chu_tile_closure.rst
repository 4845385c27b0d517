.. ---------------------------------------------------------------------------
.. chu_tile_closure.rst : tile utilization and clock insertion
.. ---------------------------------------------------------------------------

=====================================================
Run 60: tile utilization and clock insertion
=====================================================

1. Run
======

The tile was rebuilt from its placement of run 20 with
``make LEVEL=chu_tile THREADS=4 final gds abstract``. Synthesis, floorplan,
power grid and placement were not rerun, so the pins, the LEF footprint and the
supply straps are those of run 20 (the pin section of the final DEF equals the
placed one). The clock tree stage was built again on commit 43625e1 and wrote
the same database, so run 60 is the layout of that commit.

2. Utilization
==============

2.1 Cause
---------

Run 20 ended at 68.47% of the frozen outline. Its final database held 8,920
delay cells (7,238 HB1xp67 and 1,682 HB2xp67), about 545 um2, most of them
added by hold repair behind the clock tree. The chains were stitched by
location after the first placement, before any tree existed, and the tree
builder then clustered the flops on its own terms. On the placement of run 20,
14,481 of the 28,098 chain links joined flops on two different leaves. A link
has no logic between ``QN`` and ``SI``, so the skew between two leaves decides
its hold. With the stock tree, 4,584 scan inputs were under the 6 ps hold
margin before repair, against 316 once the links stay within a leaf.

2.2 Fix
-------

``flow/scan_reorder.tcl`` restitches the chains of the tile in the clock tree
stage, after the tree is built and before repair (``SCAN_REORDER = leaf``). The
chains of one clock are followed from their scan inputs, their flops are
grouped by the leaf net on their clock pins, and the leaves are ordered in
vertical bands, up the west half and down the east half of each band as at
stitching. A nearest-neighbour walk orders the flops of each leaf. The tour is
then cut into four chains of 7,025 and 7,026 flops, and the chain listing is
written again. Repeaters that served only the old links are removed. In run 60,
26,758 of the 28,098 links join two flops of one leaf.

3. Clock insertion
==================

3.1 Cause
---------

The latest clock path of run 20 at SS passes eight levels, among them the
clock gate. The gates were ICGx1 RVT cells as synthesis left them, each driving
the root buffer of its own subtree, and the tree's nets were routed from M2 up.
The clock part of the worst setup path of run 20 is shown below.

::

    11.9   11.9 ^ clk (in)
    26.4   44.5 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
    21.1   67.6 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
    34.5  103.4 ^ g_secant[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    27.5  131.2 ^ clkbuf_0__028012_/Y (BUFx16f_ASAP7_75t_SL)
    25.9  164.1 ^ clkbuf_2_2_0__028012_/Y (BUFx16f_ASAP7_75t_SL)
    29.5  199.5 ^ clkbuf_4_8__f__028012_/Y (BUFx16f_ASAP7_75t_SL)
    44.4  250.0 ^ clkbuf_leaf_277__028012_/Y (BUFx4_ASAP7_75t_SL)

3.2 Trials
----------

Each lever was tried alone at the clock tree stage on the placement of run 20,
without repair, with the timer's insertion over both corners on estimated
wires. The results are given in the table below.

==========================================================  ==============  =========  ==========
Tree                                                        Insertion (ps)  Skew (ps)  Cells (um2)
==========================================================  ==============  =========  ==========
As in run 20                                                266.0 to 288.8  22.9       17,906.8
Gates ICGx2 SLVT                                            244.9 to 266.8  21.9       not taken
Gates ICGx3 SLVT                                            239.8 to 254.6  14.8       not taken
Gates ICGx4 SLVT                                            239.8 to 262.6  22.8       not taken
ICGx2 SLVT, 32 flops a leaf                                 234.6 to 253.9  19.3       not taken
ICGx2 SLVT, non-default rule on every level                 244.9 to 266.8  21.9       not taken
ICGx3 SLVT, no BUFx4, clock nets on M4 to M6                224.7 to 240.7  16.0       17,964.7
ICGx3 SLVT, clock nets on M4 to M6                          223.5 to 242.9  19.3       17,902.7
==========================================================  ==============  =========  ==========

3.3 Fix
-------

Each clock gate of the tile is replaced by ICGx3 SLVT before the tree is built
(``CLOCK_GATE_CELL``), which takes 21 cells into SLVT. Clock nets route on M4
to M6 (``CLOCK_MIN_ROUTING_LAYER``), whose resistance per micron is about half
of M2's and M3's. Leaves of BUFx4 were kept, since stronger leaves gained 2 ps
for 62 um2 of clock cells. The non-default rule and larger clusters gained
nothing that the gate and the layers did not.

4. Figures
==========

The figures of the final stage before and after are given in the table below.
Hold is the worst of both corners in the flow's own timing. The sign-off
figures of run 20 come from its whole sign-off run, and those of run 60 from
the slack, electrical and clocks checks alone.

==================================  ========================  ========================
Figure                              Run 20                    Run 60
==================================  ========================  ========================
Setup WNS, TNS (ps)                 +18.1, 0.0                +18.3, 0.0
Hold (ps)                           +4.9                      +8.2
Cell area (um2)                     18,603.5                  18,158.5
Utilization of the frozen outline   68.47%                    66.83%
Cells                               100,827                   93,738
Delay cells                         8,920                     2,534
Insertion at SS, min to max (ps)    234.7 to 270.9            201.1 to 227.2
Register skew (ps)                  36.2                      26.2
SLVT share of the cells             10.1%                     11.0%
Router violations                   0                         0
Sign-off setup (ps)                 +23.2                     +18.8 (func at SS)
Sign-off hold (ps)                  +5.4                      +23.5 at SS, +8.1 at FF
Sign-off clock skew (ps)            27.4                      24.3
==================================  ========================  ========================

The final metrics of run 60 read as follows.

::

    wns_ps                   18.3
    hold_ps                  8.2
    cell_um2                 18158.5
    utilization              0.6683
    insertion_min_ps         201.1
    insertion_max_ps         227.2
    register_skew_ps         26.2
    drc_count                0

The sign-off checks of run 60 passed as follows.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       15 of 15 items passed
    figures: period_ns=0.714 setup_slack_ns=0.018796 hold_slack_ns=0.008119

The worst hold in sign-off is a shift link at FF
(``u_result_merge.res_data_n[5]`` into ``u_hit.slot_q[10][3]/SI``, +8.1 ps).
The port registers lie within 7.2 ps of their mean at SS. On run 60,
``make LEVEL=chu_tile check-utilization`` gives 66.83% against 68% (met),
``make LEVEL=chu_tile scan-flush`` passes all four chains, and the equivalence
proof of the routed functional netlist passes.

5. Not checked
==============

The top was not rebuilt on the new tile views, so flat timing was not run and
the insertion from the tile's clock pin inside the top is not measured. In run
20, flat timing read 280 to 300 ps where the tile alone read up to 270.9 ps.
The tile's clock pin now arrives earlier at its flops, so the top's balance of
its own registers and its hold into the tile inputs must be checked again on
these views. The whole sign-off run of the tile, its IR drop and power, and the
DRC and LVS of its GDS were not run.
