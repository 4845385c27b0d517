.. ---------------------------------------------------------------------------
.. chu_route_first.rst : first routed pass of both levels
.. ---------------------------------------------------------------------------

Runs 16 to 21: first routed pass of both levels
================================================

Both levels were taken from placement through clock tree, global and detailed
routing, repair on extracted wires, fill and GDS. Three faults of the flow
came out on the way, and each run below decided one of them.

SRAM clock pins
---------------

The flow takes the SRAM clock pins off the tree before it is built and joins
them to the register tree after it, because the tree builder would put the
SRAMs on a macro tree of their own. In run 17 each pin was wired to the leaf
net nearest its target arrival. The long wire slowed the leaf and its
registers, and the SRAMs came up to 196 ps late:

::

    g_bank\[6\].u_bank.u_sram_low.u_ram      910.3     714.4    -195.8
    g_bank\[7\].u_bank.u_sram_high.u_ram     901.4     716.0    -185.3

From run 18 on, each SRAM clock pin has a BUFx8 of its own beside the pin,
fed from the ungated tree net whose arrival plus the buffer's comes nearest
40 ps ahead of the registers that drive the SRAM's inputs (design review
R15), with one more pick after the first buffer's delay is seen. At the
clock tree stage the leads came to -28 to +143 ps, most of them 40 to 60 ps.

Ideal clocks at routing
-----------------------

The route and final stages read the constraints without the built tree and
without propagated clocks, so their repair timed ideal clocks. The tile's
first whole sign-off run found hold misses at its segment inputs that the
flow had not seen:

::

    fail hold/func/FF: -0.008495 ns (at least 0), seg_points[236] to
    u_input_buffer.g_entry[0].high_q[98]$_DFF_P_/D; 58 of 56183 endpoints miss

The run was stopped. From run 19 on, both stages read the SDC with the tree
built and propagate the clocks. The top's global route then showed the real
picture of run 19 (-301.7 ps).

Noise cures at the top
----------------------

Run 19's repair on the global route buffered 35,010 nets into or over the
tiles and SRAMs against switching neighbours, with 39,193 buffers: the column
bus from the crossbar to tile 0 passed 20 repeaters (about 470 ps), and 17
tracks were short, so detailed routing did not start. No sign-off limit asks
for these cures, and they are off from placement on (the router's option
stands in ``tools/route_hooks.tcl``).

+-------------------------------+-------------+-------------+-------------+
| Top                           | Run 18      | Run 19      | Run 21      |
+===============================+=============+=============+=============+
| Clocks at route and final     | ideal       | propagated  | propagated  |
+-------------------------------+-------------+-------------+-------------+
| Noise cures                   | on          | on          | off         |
+-------------------------------+-------------+-------------+-------------+
| Global route setup slack      | -23.3 ps    | -301.7 ps   | -93.5 ps    |
+-------------------------------+-------------+-------------+-------------+
| Tracks into the reserve,      | 190, 0      | 1,004, 17   | 1,613, 0    |
| tracks short                  |             |             |             |
+-------------------------------+-------------+-------------+-------------+
| Final setup slack (TNS)       | +16.8 ps    | not routed  | -87.2 ps    |
|                               |             |             | (-2,339 ps) |
+-------------------------------+-------------+-------------+-------------+
| Final hold slack              | +11.4 ps    | not routed  | +9.3 ps     |
+-------------------------------+-------------+-------------+-------------+
| Router violations             | 0           | not routed  | 0           |
+-------------------------------+-------------+-------------+-------------+

The tile (run 20, propagated clocks, hold margins of 6 ps at the tree and 4
ps on extracted wires) ends at +18.1 ps of setup and +4.9 ps of hold with no
router violation, at 68.47% utilization against the 68% of its frozen
outline.

What is left
------------

The top's worst final paths are hit_ready into the hit output's skid register
(-87.2 ps), the reduction's read of its port register (-63.3 ps) and bank 3's
SRAM inputs (-47.7 ps). Flat timing of run 21 finds -63.3 ps inside the top,
the column bus to tile 1 at -36.8 ps, 678.1 ps of clock insertion and 123.9
ps of skew over both levels at SS. The tree builder balances the tiles'
registers against the top's own at about 600 to 680 ps. The tiles' clock
pins arrive at 336 to 351 ps, so a shorter trunk to them is the next step,
with the top's own registers balanced to the tiles'. These stand in
``signoff/pending``.
