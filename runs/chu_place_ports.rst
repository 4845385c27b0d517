.. ---------------------------------------------------------------------------
.. chu_place_ports.rst : top placement with port and scan paths
.. ---------------------------------------------------------------------------

=========================================================
Runs 11 and 12: top placement after the reduction rework
=========================================================

1. Runs
=======

Both levels were rebuilt from synthesis with ``make place-all THREADS=4`` on
the RTL of commits 23353a4 (tile) and 79d444d (top). The tile placed at
-1.3 ps and the top at -210.9 ps, with 118,289 synthesized cells at the top.

2. Failing paths
================

The worst setup paths of run 12 at SS, with ideal clocks and placement
parasitics, are listed below.

======  =============================================  =============================================
Slack   Startpoint                                     Endpoint
======  =============================================  =============================================
-210.9  ``scan_in[12]``                                ``u_tile3/scan_in[0]``
-183.5  ``u_tile3/scan_out[1]``                        ``scan_out[13]``
-161.5  ``u_reduction.g_read[3].entry_q[42]``          ``u_reduction.write_valid[0]``
-146.7  ``u_hit_output.show_turn``                     ``hit_data[8]``
======  =============================================  =============================================

The scan paths start at the south-edge test pins, whose budget is 40% of the
clock in every mode, also in func (285 ps). The path to a north tile crosses
the die: 285 ps outside, 365 ps of buffered wire and a tile pin that needs
249 ps before the edge. The reduction path compared every pair of returning
tokens in one cycle behind a wide wire, and the hit output selected one of two
records with a register that drove all 128 data bits.

3. Fixes
========

Each tile chain now passes one plain register at the top on its way in and on
its way out (``scan_in_stage`` and ``scan_out_stage`` in ``chu.sv``), so the
wire to the tile has its own cycle. The scan swap keeps these registers plain
(``SCAN_STAGES``), and the floorplan check allows a plain flop only there. The
reduction compares token keys one stage earlier, and the hit output drives
``hit_data`` from one head register with a skid register behind it.

4. Figures
==========

The figures of the two runs are given in the table below. Later runs of the
same levels are in ``runs.csv``.

=====  ========  ===========  ============  =============  ============
Run    Level     WNS (ps)     TNS (ps)      Synth. cells   Placed cells
=====  ========  ===========  ============  =============  ============
11     chu_tile  -1.3         -1.3          83,710         89,220
12     chu       -210.9       -19,629.5     118,289        148,907
=====  ========  ===========  ============  =============  ============

Routing, the clock tree and hold at FF were not run.
