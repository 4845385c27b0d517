.. ---------------------------------------------------------------------------
.. chu_clock_tree.rst : the top's designed clock distribution (runs 26 and 27)
.. ---------------------------------------------------------------------------

====================================================
Runs 26 and 27: designed trunk and H-tree at the top
====================================================

Cause
-----

Up to run 24 the top's clock was the tree builder's alone, from the clk port
at the middle of the north edge. It treated the eight tile clock pins as sinks
with the tiles' Liberty latency and balanced them against 25,169 registers
behind 146 clock gates, so the tile pins arrived where the tree happened to
reach them (397 to 421 ps at SS in flat timing), the top's registers were
spread from about 560 to 724 ps, and two builds with unrelated changes gave
trees 50 ps apart. The latest register clock pin over both levels was a top
register at 702.5 ps against 650.

Fix
---

``flow/clock_htree.tcl`` (sourced by ``flow/cts.tcl`` on a level that holds
``CLOCK_TILE_MASTER`` instances; the tile keeps the stock tree) builds:

- A fixed trunk: a root buffer in the spine row nearest the port on the line
  to the centre of the eight tile clock pins (482.34, 241.11), and a centre
  buffer there.
- A balanced H-tree: half buffers at the centroids of the west and east pins
  (x 240.85 and 723.83, in the channels between the SRAM banks), quadrant
  buffers at the midpoints of each pin pair in the spine's first and last
  rows, each driving its two pins 120.7 um away. All BUFx24 SLVT, four levels
  from port to pin. Places come from the pins alone, snapped outward site by
  site to the nearest spot clear of fixed cells, and are set FIRM; detailed
  placement moves the logic around them. The nets keep to M6 and M7
  (``set_net_routing``, a router hook) under ``CLOCK_HTREE_2W2S`` (create_ndr
  -width \*2 -spacing \*2), and cells and nets are dont_touch. Each tree net
  drives only tree buffers, tile pins or the tap buffer, so its arrivals do
  not depend on placement. Routed arm lengths: centre arms 483.5 um in all,
  halves 227.0 and 226.0 um, quadrants 244.3 to 245.4 um.
- One tap at the root (``CLOCK_TAP_NODES = root``), a BUFx24 beside the root
  buffer on the port's net, onto which every top register and clock gate
  moves. Centre and half taps were tried: their trees came 17 ps later and
  their delay stages cost more than they saved.
- The tree builder builds only below the tap (``clock_tree_synthesis
  -clk_nets``): first on the 146 gated nets, then on the tap net, so that the
  second pass balances each gated branch with the time behind its gate. Built
  in one call with the gated nets listed, the gated branches were not
  balanced: the top's registers spread 480 to 779 ps.
- The trees are built on estimates that foretell extraction (router hook
  ``tool_cts_estimates``). On the flow's layer values the tree builder's nets
  come out 40 to 50 ps late against extraction, and the final stage found the
  gated branches out of balance (internal paths -79.5 ps); with the forecast
  the same flow ends at -11.6 ps.
- Delay stages behind the tap (the first a BUFx24 that takes over the tree's
  root net, then BUFx4 stages) move the top's registers to the tile pins'
  arrival plus the mean of the tile's min and max clock tree path tables at
  the pin's slew, with the late derate (``CLOCK_TILE_LATENCY = mean``). The
  forecast prices the double-width tree nets 50 ps short of extraction
  (246 ps at the tile pins against 297 extracted; without the rule it gives
  310), so the target comes out 40 ps early and the top's registers land at
  the lower edge of the tiles' flops rather than their middle. Targets that
  correct for this (tile pin timed without the rule, with the mean or the min
  table) put the registers 20 to 40 ps later and ended at -84.8 and -83.3 ps: with the crossbar
  to tile link failing, repair then stops on the worst end and leaves
  internal paths open. Left for after the link's extra register stage.
- SRAM clock buffers: ``attach_macro_clocks`` now tries the 16 taps that come
  nearest the target with the delay its buffer was seen to add, each timed as
  it stands, and keeps the best; the tree's own cells offer no tap.

Figures
-------

Run 26 is the flow of fcfd655 on the placement of run 24, ``make LEVEL=chu
TILE_REBUILD=0 THREADS=4 final`` then ``make flat-timing report-clocks
TILE_REBUILD=0 THREADS=4``. Internal paths are top register to top register
(the router's own failing-path report on the stage's database; final with its SPEF).

===============================================  ===================  ====================
Figure (SS unless named)                         Run 24 (stock tree)  Run 26 (H-tree)
===============================================  ===================  ====================
CTS stage WNS / TNS (ps)                         -137.2 / -44374.0    -134.3 / -35801.6
CTS stage hold (ps)                              6.2                  7.0
CTS stage worst internal path (ps)               -70.1                -60.4
Final WNS / TNS (ps)                             -57.5 / -4749.4      -11.6 / -30.8
Final hold, both corners (ps)                    8.2                  8.2
Final worst internal path (ps)                   -44                  -3.1 (3 registers)
Tile clock pins, final (ps)                      354 to 421           294.4 to 298.9
Tile clock pins, flat (ps)                       397.1 to 420.6       299.1 to 303.6
Top registers, flat late arrival (ps)            639.3 to 702.5       470.5 to 543.6
Flat setup SS / hold FF (ps)                     -58.4 / -4.2         -11.4 / +4.9
Flat insertion / skew (ps)                       702.5 / 81.4         562.3 / 91.9
R15 SRAM lead over read registers (ps)           -47.0 to +133.1      -81.5 to +74.2
R16 port registers from their mean (ps)          36.3                 26.4
Cells / cell area (um2) at final                 156,575 / 22556.5    154,346 / 22763.3
===============================================  ===================  ====================

::

    flat_timing: flat_func_SS setup -11.4 hold 10.8 insertion 562.3 skew 91.9 ps (final)
    flat_timing: flat_func_FF setup 121.0 hold 4.9 insertion 390.7 skew 76.1 ps (final)
    check_flat: clock insertion (ps, <= 650, at SS): met (listed as flat-insertion: the row can go)
    check_flat: hold slack (ps, >= 0, at SS TT FF): met (listed as flat-hold: the row can go)
    check_flat: PASS

The worst setup path at final is the crossbar's column output into tile 0's
segment inputs (-11.6 ps), the link that gets a register stage in the RTL.
The three internal ends left (-3.1, -1.6, -0.8 ps) show skew of -31 to -43 ps
by the report, which is the late and early derates on 420 ps of tree below the
root tap; their late arrivals lie within 30 ps of each other.

Open: R15. Banks 0 to 6 lead by -11 to +74 ps, but bank 7 at the east end lags
by 81.5 ps: within 250 um of its clock pin the top's tree has only 16 outputs,
all late. The flat skew rose from 81.4 to 91.9 ps because the top's registers
now sit at the early edge of the tiles' flops (tile flops 455.7 to 562.3 ps).

Reproducibility (run 27)
------------------------

Run 27 repeats placement with ``PLACE_DENSITY=0.57`` (instead of 0.55) and the
clock tree stage of the same flow in a scratch folder. Its placement differs
(4_place.odb differs; its CTS stage ends at -84.8 / -17154.0 ps and its top's
tap target at 486.0 ps against 485.1), yet its ``reports/cts_htree.rpt`` is
identical to run 26's: every H-tree buffer has the same cell, place and
arrival, and every tile pin arrives at 310.9 to 312.1 ps on the stage's
estimates.

::

    $ diff build/chu/reports/cts_htree.rpt /var/cache/clock-exp-r/chu/reports/cts_htree.rpt && echo IDENTICAL
    IDENTICAL
    clock_htree_root     BUFx24_ASAP7_75t_SL  481.518  353.160  R0  46.6   84.1
    clock_htree_centre   BUFx24_ASAP7_75t_SL  481.518  241.110  MX  95.1  133.5
    clock_htree_half_w   BUFx24_ASAP7_75t_SL  240.030  241.110  MX 182.7  228.9
    clock_htree_quad_wn  BUFx24_ASAP7_75t_SL  240.030  353.160  R0 241.7  278.7
