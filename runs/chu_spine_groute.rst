.. ---------------------------------------------------------------------------
.. chu_spine_groute.rst : spine cut count and first top global routes
.. ---------------------------------------------------------------------------

====================================================
Runs 7 and 10: spine cut and first top global routes
====================================================

1. Runs
=======

The top of run 6 (on the views of the tile of run 5, die 856.4 x 428.2 um,
spine 159.3 um) was globally routed with ``make LEVEL=chu groute`` (M2 to M7,
layer adjustment 0.25, 30 congestion iterations, congestion allowed). The nets
across the two vertical cuts beside the center block were counted with
``make LEVEL=chu spine-cut``, which also sums the route's congestion report in
bands along the die. The center block is taken as the 90 um
(``CENTRE_WIDTH``) in the middle of the die. Run 10 repeats both on the same
RTL with the spine height of the specification's wiring bound, 190 um
(``SPINE_HEIGHT`` in ``flow/settings/outline.mk``), which reshapes the tile
(runs 8 and 9).

2. Cut count
============

A net crosses a cut when it has pins on both sides. The counts of run 6 by
group, next to the specification's estimate for one side, are given in the
table below.

======================  ======  ======  ==============
Group                   West    East    Specification
======================  ======  ======  ==============
Bank write buses        1,079   1,014   1,060
Bank read buses         1,062   1,257   1,024
Column buses            428     111     512
Ray broadcast           171     173     187
Result tokens           15      0       400
Ray and hit paths       23      0       280
Bank control            45      40      36
Buses of the plan       2,823   2,595   3,499
Tile control            33      42
Clock                   63      31
Scan                    145     49
Other                   1,325   469
Every signal            4,389   3,186
======================  ======  ======  ==============

The write and read buses match the estimate. Few tokens and ray paths cross
because the placer does not keep the top units inside the center block. The
reduction spreads over the west cut, so its slots sit beside the tiles that
feed them and 710 of its own nets cross instead of the tokens, and the feeder
adds 399 nets of its own. The west cut therefore carries 4,389 signal nets,
about 25% more than the 3,499 bits of the estimate. With the 190 um spine the
west cut carries 4,398 (2,691 of the plan's buses).

3. Global route at 160 um
=========================

Run 7 ends with 12,381 tracks of overflow. The last table of its log is quoted
below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             3646976        803568           22.03%             4 /  0 / 2464
    M3             4675441        906651           19.39%             0 /  4 / 47
    M4             3510732       1237011           35.24%             3 /  0 / 3180
    M5             3836021        673575           17.56%             0 /  3 / 33
    M6             2462673       1091370           44.32%             3 /  0 / 6627
    M7             5911969        686889           11.62%             0 /  3 / 30
    Total         24043812       5399064           22.46%            10 / 10 / 12381
    [INFO GRT-9011] Tightest area (361.4, 173.3) (363.7, 175.6) um: 134% of what detailed routing can fill; 0.9% of the die is above 100%.

The overflow of the congestion report, summed in bands of 40 um along the die,
is given in the table below (west cut at x = 383.2 um, east cut at 473.2 um).

==========  ==========  ========  ==================================
x (um)      Horizontal  Vertical  Contents
==========  ==========  ========  ==================================
240 - 280   7           0         bank 2
320 - 360   7,404       9         bank 3, both SRAMs and channel
360 - 400   4,765       101       bank 3 edge, west cut
400 - 440   32          0         center block
480 - 520   22          0         east cut, bank 4
520 - 560   41          0         bank 4
==========  ==========  ========  ==================================

Of the overflow, 99% lies between x = 340 and 370 um, over the first SRAM of
bank 3 (x = 347.3 to 364.0 um) and the logic rows beside it, all along the
spine. Over an SRAM only M6 runs horizontally. The placement density picture
shows the center logic spread west over banks 2 and 3, so the write and read
buses of banks 0 to 3, the column buses of tiles 0, 1, 4 and 5 and the
reduction's own wiring all cross that SRAM.

4. Global route at 190 um
=========================

The spine of run 6 followed the plan's 160 um, below the 190 um that the
specification derives from the cut count. With 190 um the same RTL gives the
figures in the table below.

===============================  ==============  ==============
Figure                           160 um spine    190 um spine
===============================  ==============  ==============
Tile outline                     202.6 x 129.3   212.1 x 123.7
Tile setup slack after placing   +8.7 ps         +25.8 ps
Die                              856.4 x 428.2   894.2 x 447.1
Spine height                     159.3 um        189.5 um
Top setup slack after placing    -176.2 ps       -210.2 ps
Top setup slack at global route  -254.2 ps       -180.9 ps
Overflow, tracks                 12,381          1,081
Overflow on M6                   6,627           674
Tightest area                    134%            108%
Die above capacity               0.9%            0.0%
===============================  ==============  ==============

The remaining overflow is spread thinly: the largest bands hold 460 tracks at
x = 360 to 400 um (west cut at 402.1 um) and 229 at 520 to 560 um. The spine
height is therefore set to 190 um, and both placed netlists of runs 8 and 9
were proved equal to the RTL.

5. Conclusion
=============

Risk R1 of the design review was confirmed at the west edge of the center
block with the plan's spine, and the specification's 190 um spine removes 91%
of the overflow. The top's own logic is still not confined to the center
block and adds about 1,500 nets at the west cut, so holding it inside its
block (a placement region, or blockages over banks 2 and 3) remains the next
step if detailed routing fails there. The split crossbar is not needed yet.
The top's setup slack is set by RTL paths in both runs.

Not checked: detailed routing, and a global route of the tile alone.
