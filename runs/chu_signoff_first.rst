.. ---------------------------------------------------------------------------
.. chu_signoff_first.rst : the top's first whole sign-off run
.. ---------------------------------------------------------------------------

Runs 22 to 25: the top's first whole sign-off run, its constraints and grid
===========================================================================

The top's whole sign-off run on run 21 (started 03:56 UTC, cut off by the end
of its session with routing, drc, mutants and the timing-constraint checks not
judged) had found three classes of failure: setup from the scan inputs, hold
from rst_n in the test modes, and static IR drop. Runs 22 to 25 decided the
first two in the constraints and the third in the grid. The routed top of
commit 5cfccef was rebuilt from a clean build folder with the figures of run
24 to the digit, and the whole sign-off run of this pass ran on it.

Scan inputs in the flow mode
----------------------------

Sign-off's func mode holds scan_en low by case analysis, yet the scan flops'
SI pins keep their setup arcs, so scan_in is timed into the first flop of each
core chain at 40% of the 714 ps period, as ``constraints/chu.sdc`` gives every
test port. The flow mode gave the test ports 10%, so repair saw 600 ps of room
on a wire that had 400:

::

    fail setup/func/SS: -0.1779 ns, scan_in[33] to the first flop of a core
    chain at the west edge; 563 endpoints miss, TNS -8.07 ns (run 21)

From f14212a the flow mode takes 40% too.

Resets in the flow mode
-----------------------

In shift and capture the tester drives rst_n on the test clock, so hold is
timed from it into the reset synchronizer's first stage and, with scan_mode
high, past it. The flow mode false-pathed that hold as func does:

::

    fail hold/shift/FF: -0.0100 ns, rst_n to u_core_reset.sample_first (run 21)

Run 22 tried func's ``set_max_delay -ignore_clock_latency`` beside a clocked
input delay. The input delay's reference is the mean clock arrival (600 ps at
SS), which then counted into the setup path (-33.4 ps on rst_n), and a small
case in static timing showed that the exception also takes the clock latency
off the hold check (launch and capture both at zero). The committed version
times each reset in the flow mode as an input at zero delay from the mean
arrival, with no exception: its hold as the test modes check it, and its setup
within one period of its clock, which func's bound of one period matches to
within the skew. Run 23 had no reset among its hold paths and ended at +8.5 ps
of hold.

Top grid
--------

Run 21 read 8.87% of static drop on VDD and 8.03% on VSS against the top's 2%.
The M8 and M9 straps were 1.6 um wide at a 21.6 um pitch, at sign-off's 0.401
ohm a square, so that each supply had 7% of each layer, and a 16 um bump
covered one M9 strap of its supply (5 feed points). The top routes signals on
M1 to M7 only, so M8 and M9 can be denser without taking a track: from
5cfccef they stand at 5.4 um, each supply has 30% of both layers, and a bump
covers three straps (15 feed points, 2,565 a supply).

An IR-only sign-off run without the tile's own run in the build folder counts
the tiles as drawing nothing, which gave 1.88% on run 22; the figures below
give the tiles their own run's 89.12 mW, as the whole run does.

+------------------------------------+--------------+--------------+
| Top, VDD                           | Run 21       | Run 24       |
+====================================+==============+==============+
| M8 and M9 pitch                    | 21.6 um      | 5.4 um       |
+------------------------------------+--------------+--------------+
| Feed points a supply               | 855          | 2,565        |
+------------------------------------+--------------+--------------+
| Worst static drop (sign-off)       | 8.87%        | 4.21%        |
+------------------------------------+--------------+--------------+
| Worst drop at the top's own cells  | not read     | 6.1 mV       |
| (ir/VDD.voltage.csv)               |              | (0.88%)      |
+------------------------------------+--------------+--------------+

The eight worst nodes of run 24 are the tiles' own, 13.9 to 29.5 mV, worst in
u_tile6 and u_tile2, the third column of tiles from the west. The
check hands each tile's 127 mA to the solver as the current of one instance,
which sinks it at the middle of each of the tile's 22 M6 supply straps. Each
strap then carries 3.4 to 3.7 mA over the last 4.5 um from the nearest M7 via
(ir/VDD.current.csv), about 21 mV on a 0.288 um strap. The tile's cells draw
that current along the whole strap, so the drop at the tiles' pins in the
layout is lower than this model gives. That is a reading of the model, not a
measurement: the item stays open in ``signoff/pending``, and a flat analysis
with the tiles' own cells is the next step. A trial with M7 straps at 5.4 um as
well (run 25) was not taken: it halved the distance to the nearest via only
where a strap happens to fall, and took another eighth of M7's tracks.

+-------------------------------+-------------+-------------+-------------+-------------+
| Top                           | Run 21      | Run 22      | Run 23      | Run 24      |
+===============================+=============+=============+=============+=============+
| Scan ports in the flow mode   | 10%         | 40%         | 40%         | 40%         |
+-------------------------------+-------------+-------------+-------------+-------------+
| Resets in the flow mode       | func's      | max_delay   | input at    | input at    |
|                               | exceptions  | and input   | zero delay  | zero delay  |
+-------------------------------+-------------+-------------+-------------+-------------+
| M8 and M9 pitch               | 21.6 um     | 21.6 um     | 21.6 um     | 5.4 um      |
+-------------------------------+-------------+-------------+-------------+-------------+
| Final setup slack (TNS)       | -87.2 ps    | -39.0 ps    | -136.7 ps   | -57.5 ps    |
|                               | (-2,339 ps) | (-1,161 ps) | (-2,766 ps) | (-4,749 ps) |
+-------------------------------+-------------+-------------+-------------+-------------+
| Final hold slack              | +9.3 ps     | -4.9 ps     | +8.5 ps     | +8.2 ps     |
+-------------------------------+-------------+-------------+-------------+-------------+
| Clock insertion, top (final)  | 678.1 ps    | 672.2 ps    | 672.5 ps    | 724.0 ps    |
+-------------------------------+-------------+-------------+-------------+-------------+
| Router violations             | 0           | 0           | 0           | 0           |
+-------------------------------+-------------+-------------+-------------+-------------+

The final setup slack moves by some 100 ps between runs whose changes touch no
path near the worst one: run 23's worst path was bank 0's write data into its
SRAM over an unbuffered 486 ps wire (the SRAM's Liberty sets no transition
limit on its inputs, so repair did not see the 1.1 ns slew), and run 24's is
the crossbar's column 0 output registers into tile 0 (-57.5 ps). Run 24's
clock tree came out 50 ps later than run 23's at the tree stage already, and
the tiles' clock pins arrive at 397 to 421 ps at SS against 336 to 351 in run
21, so flat insertion rose from 678.1 to 702.5 ps.

Flat timing and the clocks of run 24
------------------------------------

``make flat-timing`` on run 24: setup -58.4 ps at SS in func (the same link
into tile 0), hold -4.2 ps at FF in func and capture inside the top's
reduction (u_reduction.g_slot[1].entry_q[89] to record_data[105], where the
flow's own final timing read +8.2 ps), 702.5 ps of insertion against 650, and
81.4 ps of skew, within 120. ``make report-clocks``: the SRAM clock pins lead
their read registers by -47.0 to +133.1 ps at SS (mean +29.0) and -56.8 to
+77.0 ps at FF (mean +4.2), where design review R15 asks about 40, and the
port registers lie up to 36.3 ps from their mean at SS and 34.1 ps at FF, the
ray port's latest, where R16 asks 30.
