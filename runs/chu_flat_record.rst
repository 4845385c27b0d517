.. ---------------------------------------------------------------------------
.. chu_flat_record.rst : run 97, flat setup into the record registers
.. ---------------------------------------------------------------------------

===============================================
Run 97: flat setup into the record registers
===============================================

1. Failing paths
================

Flat timing of run 96 (``make flat-timing``) read -0.4 ps setup in func at SS,
and its ten worst paths all ran from ``u_reduction.read_slot`` into
``u_reduction.record_data``:

::

    -0.4  u_reduction.read_slot[1]  ->  u_reduction.record_data[97]
     0.8  u_reduction.read_slot[4]  ->  u_reduction.record_data[109]
     3.1  u_reduction.read_slot[4]  ->  u_reduction.record_data[98]
     ...
    11.2  u_reduction.read_slot[2]  ->  u_reduction.record_data[99]
    16.1  u_feeder.g_convert[2].u_convert.g_axis[0].partial[3]  ->  ...quotient[16]

2. Diagnosis
============

Every other path reads the same slack in flat timing and in the flow's final
session (the feeder's +16.1 ps in both). The record paths read +23.6 ps and
more in the final session, so the final stage's SLVT swap, which takes paths
under 15 ps, left them alone. The flat session's delay calculation adds a
term for inputs that switch together on the wide AND gates of the record
select (9.1 ps on one AND5x1 arc, runs/chu_refine_rate.rst), which the
session on the routed database does not apply. The path on run 96 still held
RVT and LVT cells: the launching SDFHx1_R, an OA22x2_R and an AND5x1_L.

3. Fix
======

The final stage now swaps to SLVT every cell on a path under 40 ps at SS into
``u_reduction.record_data*`` (``VT_SWAP_WIDE_SLACK`` and
``VT_SWAP_WIDE_ENDPOINTS`` in flow/settings/chu.mk), besides every path under
15 ps as before. The twins share footprint and pins, so no wire moves; the
stage's hold rounds give a cell its master back on a hold path under 4 ps at
FF, and gave none back. Run 97 is run 96's routed database through the new
final stage, at eight threads. The tile's final stage has no wide endpoints
and rebuilds the DEF of run 60 byte for byte with the new script.

4. Figures
==========

The table below compares the two runs, from the flow's final reports and from
``make flat-timing`` on each build.

==================================  =====================  =====================
Figure                              Run 96                 Run 97
==================================  =====================  =====================
Cells swapped to SLVT at final      29                     429
Flow setup and hold at final        +6.7 ps, +8.6 ps       +6.7 ps, +7.2 ps
Flat setup at SS                    -0.4 ps                +16.1 ps
Flat hold at FF                     +8.2 ps                +7.2 ps
Flat insertion and skew at SS       516.4 ps, 80.1 ps      516.4 ps, 80.1 ps
==================================  =====================  =====================

The worst flat setup path is now the feeder's, which the final session reads
alike. The worst flat hold path moved to the scan shift between two record
registers (``record_data[62]`` into ``record_data[83]``, +7.2 ps at FF),
whose launching flops are now SLVT.
