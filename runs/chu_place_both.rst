.. ---------------------------------------------------------------------------
.. chu_place_both.rst : placement of both levels at 714 ps
.. ---------------------------------------------------------------------------

=================================================================
Runs 13 to 15: both levels placed at 714 ps, and the top's route
=================================================================

1. Runs
=======

Runs 13 and 14 were made with ``make place-all THREADS=6`` from an archive of
commit 6d3b9c2. The CI flow step (``make place-all`` at the default four
threads, on a clean checkout of commit 98221c3, whose RTL, constraints and
flow equal those of 6d3b9c2) gave the same metrics to the last digit, so the
figures below hold for both. Run 15 is ``make LEVEL=chu TILE_REBUILD=0
THREADS=6 groute`` on the placement of run 14.

====  ========  ======  ========  =========  =======  ========  ===========
Run   Level     Stage   WNS ps    TNS ps     Hold ps  Cells     Utilization
====  ========  ======  ========  =========  =======  ========  ===========
13    chu_tile  place   +16.3     0.0        +17.9    89,361    70.2%
14    chu       place   -21.6     -183.6     +30.5    126,170   14.8%
15    chu       groute  -40.9     -1,082.8   +30.5    126,170   14.8%
====  ========  ======  ========  =========  =======  ========  ===========

The timing is at SS with ideal clocks, 25 ps of uncertainty, 5% derate, scan
flops and clock gates in, and placement parasitics (runs 13 and 14) or
global-route parasitics (run 15). Both placed levels are inside the placement
aim of -36 ps. The SLVT share of the placed cells is 9.2% in the tile and
11.1% at the top, under the 25% cap.

2. Worst placed paths of the top
================================

======  =============================================  =============================================
Slack   Startpoint                                     Endpoint
======  =============================================  =============================================
-21.6   ``u_issue.issue_last[2]``                      ``u_issue.column_bank[9]``
-17.4   ``u_crossbar.g_column_out[0].points_out[11]``  ``u_tile0/seg_points[11]``
-17.2   ``u_issue.issue_last[2]``                      ``u_issue.rd_row[3]``
-12.2   ``u_ray_input.axis_shear[4]``                  ``u_ray_input.u_axis_term`` sum register
======  =============================================  =============================================

The issue paths run from the last-issued pointer through the bank choice to
the column and read-row registers, one cycle of selection logic. The column
bus to tile 0 is wire: 80.6 ps of clock to output at the column register, then
an inverter and seven buffers, 438.6 ps in all, to the pin at 519.2 ps, where
the tile's view asks for 187.2 ps of setup. The top's side of that link
therefore takes 519 ps, not the 357 ps of the half split in section 9 of the
specification, and the link closes only because the tile's own side is
short. The ray input's paths are single adder stages of the multipliers.

The chain stages added for the test ports meet with margin in ``func``: the
worst path into a ``scan_in_stage`` register has +109.4 ps, from the stages to
the tile pins +81.0 ps, into a ``scan_out_stage`` register +129.8 ps, and from
the stages to the ``scan_out`` ports +66.7 ps (a query on the placement of run
14).

3. Spine cut and global route
=============================

``make LEVEL=chu TILE_REBUILD=0 spine-cut`` on the placement of run 14 counts
3,608 signal nets across the west cut and 4,568 across the east cut, of which
2,366 and 2,468 are buses of the plan (bank write 1,019 and 1,051, bank read
1,106 and 992). The east cut carries 1,930 nets of the center block's own
logic that the placer spread over it.

The global route of run 15 ends with 2,649 tracks of overflow, 1,697 of them
on M6 and 711 on M4, all horizontal but 11. Summed in bands of 40 um
(``make LEVEL=chu TILE_REBUILD=0 spine-cut`` after the route), 2,286 tracks
lie between x = 360 and 560 um, that is the center block (x = 400.5 to
490.5 um) and the bands beside it; the spine west and east of that has 352
tracks in all, and none lies beyond x = 720 um. The tightest place is at
(516, 244) um, at 110% of what detailed routing can fill, and 0.1% of the die
is above 100%. The overflow is therefore at the center block, where the
reduction, crossbar and issue logic sit at a density that the horizontal
layers there cannot serve, rather than along the spine's bank buses. It is
the first floorplan item of the routed pass, to be cleared before detailed
routing.
