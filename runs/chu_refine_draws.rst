.. ---------------------------------------------------------------------------
.. chu_refine_draws.rst : refine rate over draws of the rate runs
.. ---------------------------------------------------------------------------

==========================================
Refine rate over draws of the rate runs
==========================================

1. Runs
=======

The sign-off bench runs one draw of the sustained workload, the stimulus that
``tests/gen_cases.py`` builds from the workload run's own seed, and read 2.6646
refined pairs a cycle. ``make rates`` builds each rate run again from further
seeds (``gen_cases.py --draw N``, seed 1,000 times the run's seed plus N) and
runs every draw in the simulator on the RTL of commit a471a8e, which is
unchanged since. The run ``lists64`` sends lists of 64 to 96 candidates over a
cluster of segments that culls none (every point within 4,000 of one centre at
radius 1023, ``PATCH_SCALE`` 7), and reads the window from record 100 to 700.

The table below gives the spread in refined pairs a cycle over 1,200 draws,
from ``make rates RATE_DRAWS="lists32:400 lists64:200 workload:400
lists16:200" RATE_JOBS=14 RATE_SIM_THREADS=1`` on commit a3d92e4, 101 minutes
(build/wide/rates/rates_summary.txt):

::

    Run        Draws   Lowest  Highest  Below bound  Lowest draw
    lists32      400   2.6511   2.6662            8          108
    lists64      200   2.6551   2.6665            1          190
    workload     400   2.6527   2.6658            8           86
    lists16      200   2.5538   2.5974          200           97

Every list length falls below the locked 2.66 in some draws, and lists of 16
in all. The one committed draw of the workload, which the sign-off bench runs,
lies within the spread. ``make rates`` with its default draws (48 of the
workload, 24 of lists of 16, 8 of lists of 32 and 4 of lists of 64 to 96),
the set that CI runs, covers a part of these seeds.

Draws made outside the project, with the same list lengths, full beats,
random banks and back-to-back rays, over other seeds and a cluster that culls
none at every length, gave the figures below (1,600 draws of the workload,
1,000 of lists of 16 and of lists of 32, and 600 of lists of 64 to 96). They
are not rebuilt here. The documents take the lower of the two lowest figures
of each length, rounded down, and the outer ends of the two spreads:

::

    Lists            Draws   Refined pairs a cycle   Below 2.66
    16 to 32         1,600   2.6496 to 2.6662        30
    16               1,000   2.5549 to 2.5988        all
    32               1,000   2.6479 to 2.6663        20
    64 to 96           600   2.6520 to 2.6667        2

The lowest figures are therefore 2.649 on the workload, 2.647 at lists of 32,
2.652 at lists of 64 to 96, and 2.553 to 2.599 at lists of 16.

2. Cause
========

``chu_dispatch`` dispatches a pair only when it did not dispatch in the cycle
before (``dispatch = head_valid & ~dispatched & (|unit_ready)``), so that
hit tokens leave the tile's two secant units at one every two cycles at most. When a secant unit
shows a free entry slot in the cycle after a dispatch, while the survivor
register already holds the next pair, that slot passes the entry stage empty
and comes round again 20 cycles later.

A probe counted these cycles in each tile over the whole of three draws: draw
23 of the workload (2.6543, from the set of 48 that ``make rates`` ran on
commit 2b9b2ab, whose seeds are unchanged), and the lowest draws of lists of 32
and of lists of 64 to 96 above. The probe is a module bound into
``chu_dispatch`` and added to the bench's file list in a scratch folder; it is
not committed, and is given here in full:

::

    module dispatch_count (input logic clk, input logic rst, input logic lost, input logic dispatch);
      longint cycles, lost_cycles, dispatches;
      always @(posedge clk) begin
        if (!rst) begin
          cycles <= cycles + 1;
          lost_cycles <= lost_cycles + lost;
          dispatches <= dispatches + dispatch;
        end
      end
      final $display("PROBE %m cycles %0d dispatches %0d held_free %0d", cycles, dispatches, lost_cycles);
    endmodule

    bind chu_dispatch dispatch_count u_count (.clk(clk), .rst(rst),
      .lost(head_valid & dispatched & (|unit_ready)), .dispatch(dispatch));

Its output, dispatches and held-free cycles of each tile:

::

           workload draw 23    lists32 draw 108    lists64 draw 190
           2.6543, 17,047 cy   2.6511, 22,327 cy   2.6551, 23,952 cy
    tile 0  5319   16           7068   44           7538   12
    tile 1  5319   19           7056   93           7533   26
    tile 2  5316   24           7079   14           7526   53
    tile 3  5317   21           7078   14           7535   22
    tile 4  5193  481           7071   26           7331  768
    tile 5  5303   75           7070   37           7533   35
    tile 6  5312   33           6828  928           7535   18
    tile 7  5312   41           7070   51           7535   13

In each draw one tile loses several hundred entry slots with a pair waiting
and dispatches about 2.4% to 3.5% fewer pairs than the others, which accounts for
the draw's shortfall; which tile, and how many slots, differs from draw to
draw. At lists of 16 the same loss adds to the slot limit of the design
specification, section 4.3.

3. Outcome
==========

Mending the cause means dispatching in adjacent cycles, so that hit tokens
could leave the secant units in adjacent cycles too. ``chu_result_merge``
shares the tile's one result port between cull rejects and hit tokens on the
rule that each delivers at most every second cycle, so the change reaches the
tile's result path and its architecture, and it is not made here. The miss is listed in
``signoff/pending`` under ``refine-rate`` with the figures above, and
``make rates`` passes only while it stays listed and a draw stays below the
bound.
