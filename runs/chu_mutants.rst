.. ---------------------------------------------------------------------------
.. chu_mutants.rst : mutant survivors of the tile and the top
.. ---------------------------------------------------------------------------

========================================
Mutant survivors of the tile and the top
========================================

1. Runs
=======

The sign-off checks lock, design, bench, mutants and coverage were run at
both levels on commit cc2cd17, and again on commit af34472 with the new
testbench run ``horner``. The RTL is the same in both, so both runs drew the
same 50 mutants at each level. The tile's mutants are tested through the
top's testbench in all eight copies, and the top's draw places each tile
mutant in one copy.

The survivors of the first runs are listed in the table below.

=====  ======  =================  ==============================================================
Level  Number  Place              Change
=====  ======  =================  ==============================================================
tile   9       chu_tile.sv:190    ``~unit_ready[0]`` stuck at 0 in unit 0's clock gate enable
tile   19      chu_mul2.sv:379    unit 1, first Horner multiply, carry of bit 3 stuck at 0
tile   94      chu_cull.sv:357    reset value of ``held_valid`` inverted
tile   95      chu_tile.sv:190    ``~unit_ready[n]`` stuck at 0 in unit 1's clock gate enable
tile   103     chu_cull.sv:801    ``product_valid[1]`` stuck at 1 in ``raw_load``
top    26      chu_mul2.sv:326    ``u_tile2`` unit 0, multiply of c1, a column 4 sum inverted
top    29      chu_cull.sv:406    ``u_tile6``, ``point_select[7]`` stuck at 0
top    93      chu_secant.sv:369  ``u_tile1`` unit 0, a term of ``any_valid`` stuck at 1
top    96      chu_cull.sv:899    ``u_tile3``, ``raw_valid`` stuck at 1 in the cull's ``busy``
top    99      chu_tile.sv:190    ``u_tile7`` unit 1, ``~unit_ready[n]`` inverted in its enable
top    103     chu_secant.sv:291  ``u_tile6`` unit 0, reset of ``valid_q[7]`` lost
top    109     chu_secant.sv:369  ``u_tile1`` unit 0, ``valid_q[1]`` stuck at 0 in ``any_valid``
=====  ======  =================  ==============================================================

2. Horner floors
================

Tile 19 and top 26 change the low bits of a Horner multiply in one secant
unit. The low 14 bits of the product only carry into the result, so the
step comes out one off only when the product lies just beside a multiple of
2^14. Tile 19 drops 8 from the product when the carry is set, which happens
for c5 = 0 when t mod 16 is 10, 11, 14 or 15. The earlier runs had few
such pairs, and none of them changed a record in the unit with the mutant.

The run ``horner`` sends pairs whose record changes when one Horner step of
one pass is one off, and whose product at that step is within 16 of a
multiple of 2^14. It holds 16 straight segments, whose f is linear, so the
steps ahead of c1 multiply zero in every pass, one for each value of t mod
16. It also holds four curved pairs for each of the five steps and each side
of the floor. Each pair is sent to each tile alone (``TILE_ENABLE``), twice
in a row in rays of their own, so that the round robin of the design
specification (section 3) gives it to both secant units. A ray with the
index twice would not do, because its record keeps the closer of the two
tokens and hides a faulty copy that lands farther away.

The run catches both. The sign-off's logs give the first failing records.

::

    tile 19: ERROR at 470.7 ns, cycle 658: record of tag 8 differs
      got      000000003feffff8227c2b604e7b0008 (hit 1 t 10045 u 34156 index 1103 n -32 -65 0)
      expected 000000003feffff8227c2b404e7b0008 (hit 1 t 10045 u 34152 index 1103 n -32 -65 0)
    top 26: ERROR at 2913.3 ns, cycle 4079: record of tag 233 differs
      got      00000000001d80082285ca80504900e9 (hit 1 t 10276 u 47440 index 1104 n 32 118 0)
      expected 00000000001d80082285ca60504900e9 (hit 1 t 10276 u 47436 index 1104 n 32 118 0)

3. Survivors that no test can tell apart
========================================

The other ten survivors change no output for any input that the
specification allows. Each was also run on ``horner`` and passed.

- Tile 9 and 95, top 99. A secant unit's ``in_ready`` is low outside reset
  only while ``slot_free_q`` is low. That register falls only at an edge
  that moves a pair from stage 18 to stage 19, and that pair keeps ``busy``
  high until it leaves. The term ``~unit_ready[n]`` of the clock gate enable
  therefore never decides the enable, whether it is dropped or inverted.
- Top 93 and 109. Both set ``busy`` of one secant unit to 1, so its clock
  runs while it is idle. An idle unit's valid bits keep their idle pattern,
  so nothing leaves it.
- Top 96. The cull's ``busy`` stuck at 1 runs its clock while it is idle. The
  valid registers stay low, and the raw and pair registers have gates of
  their own.
- Tile 94. ``held_valid`` is high for the one cycle after the tile's reset,
  but ``pair_complete`` also needs ``shear_valid``, which the reset clears
  and which is still low in that cycle. The only effect is one more edge of
  the cull's clock while it is idle.
- Tile 103. ``raw_load`` then reads ``product_second[1]`` alone. That flag
  has no reset, and it implies ``product_valid[1]`` from the fourth reset
  edge on. A tile reset holds as long as ``rst_n``, which interface section
  10.1 requires to stay low for at least four cycles. A trial with the short
  reset of ``core_reset`` at exactly four cycles did not catch it, and was
  not kept.
- Top 103. Stage 7's valid bit takes stage 6's complement in reset, which is
  the idle value from the second reset edge on.
- Top 29. A normalization shift of 7 needs a u or v of at least 2^19. With
  the bounds of interface section 12.11 (l11 at most 1.0, l12 within 0.22, kx
  and ky within 0.71), u and v stay within 1.93 x 262,143 = 505,936, and a
  sweep of sx and sy in steps of 1024 through the model's ray record gives
  at most 413,518. Shifts of 7 to 9 never occur, so the select bits for
  them are never used.

4. Results
==========

The counts of caught mutants are given in the table below, with the bars of
the sign-off.

=========  ========  =============  =============  =====
Level      Draw      cc2cd17        af34472        Bar
=========  ========  =============  =============  =====
chu_tile   all       28 of 30       29 of 30       26
chu_tile   control   17 of 20       17 of 20       14
chu        all       28 of 30       29 of 30       26
chu        control   15 of 20       15 of 20       14
=========  ========  =============  =============  =====

Coverage did not move. The tile reads 100% of 558 lines and 100% of 153
branches, and the top 99.851% of lines and 99.789% of branches, with
``chu_reduction.sv`` lines 195 and 196 not reached, against bars of 90%.

The bench figures in the table below moved. Every other figure, the
workload's ``bench_cycles`` of 2,156 among them, is unchanged.

============================  ===========  ===========
Figure                        cc2cd17      af34472
============================  ===========  ===========
``bench_max_cycles``          11,741       13,898
``rtl_simulation_s``, tile    4.72         4.95
``rtl_simulation_s``, top     4.45         4.68
============================  ===========  ===========

The run ``horner`` takes 13,898 cycles, 0.91 s at the tile and 0.93 s at
the top in Verilator, and 6.2 s in the four-state simulator
(``tools/bench_sim.sh horner``), where it passes. All eleven runs together
stay under 5 s against the sign-off's 40 s.

5. Not checked
==============

The redundancy of the ten survivors of section 3 rests on the reasoning
above, with no proof. The sign-off's own proof did not decide them at the
tile, and at the top it tried none, since the design is too large for it.
The unit that takes each copy of a ``horner`` pair is not seen at the
ports, so it rests on the round robin of the specification. The bench logs
show only that both mutants fail there.
