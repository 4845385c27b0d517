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
refined pairs a cycle. ``make rates`` now builds each rate run again from
further seeds (``gen_cases.py --draw N``, seed 1,000 times the run's seed plus
N) and runs every draw in the simulator on the RTL of commit a471a8e, which is
unchanged since. The table below gives the spread in refined pairs a cycle,
from ``make rates`` on commit 2b9b2ab (build/rates/rates_summary.txt).

::

    Run        Draws   Lowest  Highest  Below bound  Lowest draw
    workload      48   2.6543   2.6656            3           23
    lists16       24   2.5684   2.5949           24            4
    lists32        4   2.6634   2.6662            0            4

Three draws of the sustained workload fall below the locked 2.66, the lowest
at 2.6543 (draw 23). The one committed draw, which the sign-off bench runs,
lies within it.

2. Cause
========

``chu_dispatch`` dispatches a pair only when it did not dispatch in the cycle
before (``dispatch = head_valid & ~dispatched & (|unit_ready)``), so that
hit tokens leave the tile's two secant units at one every two cycles at most. When a secant unit
shows a free entry slot in the cycle after a dispatch, while the survivor
register already holds the next pair, that slot passes the entry stage empty
and comes round again 20 cycles later.

A probe run counted these cycles in each tile over the whole of draw 23. The
probe is a module bound into ``chu_dispatch`` and added to the bench's file
list in a scratch folder; it is not committed, and is given here in full:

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

Its output, over 17,047 cycles:

::

    tile 0 dispatches 5319 held_free  16
    tile 1 dispatches 5319 held_free  19
    tile 2 dispatches 5316 held_free  24
    tile 3 dispatches 5317 held_free  21
    tile 4 dispatches 5193 held_free 481
    tile 5 dispatches 5303 held_free  75
    tile 6 dispatches 5312 held_free  33
    tile 7 dispatches 5312 held_free  41

Tile 4 loses 481 entry slots with a pair waiting and dispatches about 2.4%
fewer pairs than tiles 0 to 3, which accounts for the draw's shortfall. At
lists of 16 the same loss adds to the slot limit of the design specification,
section 4.3.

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
