.. ---------------------------------------------------------------------------
.. design_review.rst : design review findings and their coverage
.. ---------------------------------------------------------------------------

=============================
Hypostyle-CHU design review
=============================

1. Findings
===========

The plan was reviewed before any design work, against the requirements alone,
for faults that a concrete case can show. Findings R1 to R18 come from that
review, and S1 to S6 from a second review after the plan was fixed. T1 to T4
come from the first syntheses and the first latency measurement of the tile,
which changed the design. Every finding has a fix in the design, or a stated
reason for none. A finding is serious when its case gives a wrong result, a
hang or a missed target, and minor when it removes a margin or a corner case. A
test or run that does not exist yet is marked planned.

The findings are listed in the table below, with the failing case, the fix and
the test or run that covers each.

+------+----------+-------------------------------+-------------------------------+-------------------------+
| ID   | Severity | Failing case                  | Fix                           | Covering test or run    |
+======+==========+===============================+===============================+=========================+
| R1   | serious  | The plan counted 1,536 bits   | Raw 529-bit fill beat         | Planned: cross-section  |
|      |          | beside the center block, but  | broadcast with conversion in  | count from the          |
|      |          | the feeder's write data, the  | each bank, every bus counted, | synthesized top, and    |
|      |          | result tokens, the ray and    | spine of about 160 um, split  | the congestion map of   |
|      |          | hit paths and the ray         | crossbar as the fallback. T1  | the first top global    |
|      |          | broadcast also cross there,   | has since moved the           | route.                  |
|      |          | about 3,400 bits against the  | conversion back to the        |                         |
|      |          | 2,333 tracks of a 112 um      | center, so the cut counts     |                         |
|      |          | spine.                        | 3,499 bits and the spine      |                         |
|      |          |                               | needs at least 190 um         |                         |
|      |          |                               | (specification, sections 8.2  |                         |
|      |          |                               | and 8.3).                     |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R2   | serious  | 40 pairs in flight at N = 2   | Flops derived from the pair   | First synthesis of the  |
|      |          | hold about 340 bits each, so  | state, tile outline of about  | tile, about 140,000     |
|      |          | a tile has about 17,000 flops | 13,200 um2, die from the 2:1  | cells and 34,924 flops, |
|      |          | against the 9,000 first       | formula (specification,       | taken up by T3.         |
|      |          | planned. The first outline    | section 8.4).                 | Planned: the final      |
|      |          | (516 x 240 um) was also not   |                               | count by unit against   |
|      |          | 2:1.                          |                               | specification section   |
|      |          |                               |                               | 14.                     |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R3   | serious  | A whole 18 x 18 multiply in   | Every multiply takes two      | Planned: placed timing  |
|      |          | one stage needs 620 to 690 ps | stages, in a 20-stage secant  | of the tile at SS with  |
|      |          | of logic at SS, which fits    | loop, with a latency of 154   | OCV and uncertainty,    |
|      |          | 714 ps only with most of the  | cycles (specification,        | and the SLVT share      |
|      |          | tile in SLVT, above the 25%   | sections 5 and 6).            | after synthesis.        |
|      |          | share.                        |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R4   | serious  | With two credits and a round  | Input buffer of R/2 + 1 = 5   | Planned: bench runs     |
|      |          | trip of about 8 cycles, a     | entries (specification,       | ``workload`` (refined   |
|      |          | tile gets two segments every  | section 4.2).                 | pairs a cycle) and      |
|      |          | 8 cycles, so the block culls  |                               | ``one_tile`` (accept    |
|      |          | at most 2.0 pairs a cycle,    |                               | rate of one tile).      |
|      |          | below the refine rate.        |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R5   | serious  | A 9-candidate ray takes 4     | 12 indices a beat, issue from | Planned: bench runs     |
|      |          | port beats at 4 indices a     | the first eight queued        | ``workload`` and        |
|      |          | beat, and 32 slots held for   | candidates, lists of at least | ``short_lists``.        |
|      |          | about 157 cycles carry 32 x   | 14 candidates (specification, |                         |
|      |          | 9 / 157 = 1.83 pairs a cycle. | section 4.3), workload lists  |                         |
|      |          |                               | of 16 to 32.                  |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R6   | serious  | A straight segment crossing   | t holds when the difference   | Planned: bench run      |
|      |          | the ray gives a zero          | of f is zero, every t is      | ``cases``, straight,    |
|      |          | difference of f once the      | clamped to 0 to 1 and the     | end-on and              |
|      |          | secant lands on its zero.     | ratio saturates, in the model | beyond-the-end segments |
|      |          | f(0) = -10 and f(1) = -4 send | and in interface section      | bit exact against the   |
|      |          | t to 1.67, outside the        | 12.7.                         | model.                  |
|      |          | segment.                      |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R7   | serious  | A ring write after a ray's    | A pending write holds         | Planned: bench run      |
|      |          | header and first candidate    | ``ray_ready`` low only while  | ``ring_writes``, with   |
|      |          | beat closed ``ray_ready``, so | no ray is open and            | writes between a header |
|      |          | the ray's last beat was never | ``fill_ready`` only while no  | and its last beat and   |
|      |          | accepted, the core was never  | strand is open. Records       | between ``fill_first``  |
|      |          | idle and the write never      | waiting for ``hit_ready`` do  | and ``fill_last``.      |
|      |          | applied. An open strand did   | not count against idle        |                         |
|      |          | the same.                     | (interface, section 7.2).     |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R8   | serious  | Two ring writes a few ring    | Ring-side snapshot register,  | Planned: bench runs     |
|      |          | cycles apart, while the first | loaded only when request and  | ``ring_writes``         |
|      |          | waits for idle, change the    | synchronized acknowledge are  | (back-to-back writes    |
|      |          | data under an open request,   | both low, with no reset on    | during traffic) and     |
|      |          | so the core can capture a     | its data bits.                | ``ring_reset`` (ring    |
|      |          | torn mapping (01 to 10 read   |                               | reset with a request    |
|      |          | as 00 or 11).                 |                               | open).                  |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R9   | serious  | With the mapping index[10:8]  | Configuration in the core     | Planned: bench runs     |
|      |          | and a patch loaded, a core    | domain. A core reset clears   | ``core_reset`` (refill  |
|      |          | reset reverted the mapping    | it and marks the patch        | and query),             |
|      |          | while the SRAMs kept the      | undefined, a ring reset       | ``ring_reset`` (queries |
|      |          | patch, so candidate 9 read    | clears only the ring node,    | stay bit exact) and     |
|      |          | the data of segment 257. A    | and a mapping change marks    | ``mappings``.           |
|      |          | ring reset that pushed        | the patch undefined in        |                         |
|      |          | defaults did the same.        | ``STATUS``.                   |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R10  | serious  | A ray hits the joint of       | Records compare t, then the   | Planned: bench run      |
|      |          | segments i and i + 1 (u = 1   | lower segment index, in the   | ``cases``, a joint hit  |
|      |          | and u = 0 at equal t) through | model and in every merge      | with one of the two     |
|      |          | two tiles, and keeping the    | (interface, section 12.10).   | tiles loaded by other   |
|      |          | first arrival makes u and the |                               | pairs.                  |
|      |          | index depend on timing.       |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R11  | serious  | P0 = -131072 and P1 = P2 =    | B1 and B2 saturate after      | Planned: bench run      |
|      |          | 131071 give B1 = 174763,      | rounding (interface, section  | ``cases``, with these   |
|      |          | outside 18 bits. Radii 0,     | 12.2).                        | three points as a       |
|      |          | 1023, 1023 give 1194, and     |                               | ``tests/cases`` file.   |
|      |          | 1023, 0, 0 give -171.         |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R12  | serious  | Strand A of 11 points fills   | ``fill_start`` gives the      | Planned: bench run      |
|      |          | line 0 and lanes 0 to 2 of    | first valid lane, and a       | ``cases``, with that    |
|      |          | line 1, and strand B starts   | shared line is sent once for  | two-strand case.        |
|      |          | at lane 3 of line 1. Without  | each strand (interface,       |                         |
|      |          | a start lane, B's first       | section 4.2).                 |                         |
|      |          | segments were built from A's  |                               |                         |
|      |          | points.                       |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R13  | minor    | A ray with an empty list      | An empty ray completes        | Planned: bench run      |
|      |          | issued no pair and returned   | through its own path with the | ``short_lists``, with   |
|      |          | no token, so its slot never   | hit flag clear (interface,    | at least 33 empty-list  |
|      |          | freed, and 32 such rays       | section 5.3).                 | rays in a row among     |
|      |          | closed ``ray_ready``.         |                               | ordinary rays.          |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R14  | minor    | ``rst_n`` fell mid-cycle      | Ready outputs fall before the | Planned: bench run      |
|      |          | while a ready output was      | internal reset begins, as     | ``core_reset``, with    |
|      |          | registered high, so one beat  | finding S5 settles.           | ``rst_n`` asserted      |
|      |          | was taken while the logic was |                               | between edges and valid |
|      |          | in reset.                     |                               | held high.              |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R15  | minor    | Bank registers on the SRAMs'  | SRAM clock pins about 40 ps   | Planned: FF hold at the |
|      |          | clock leaf have about 35 ps   | ahead of the bank registers   | banks after clock tree  |
|      |          | of clock to output at FF      | (specification, section 9).   | synthesis, with the     |
|      |          | against 50 ps of hold plus    |                               | hold buffer count in    |
|      |          | derate and uncertainty, about |                               | the run record.         |
|      |          | 28 ps short on each of 2,208  |                               |                         |
|      |          | SRAM inputs.                  |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R16  | minor    | Sign-off holds the registers  | Port registers balanced       | Planned: sign-off       |
|      |          | on port paths within 30 ps of | within 30 ps at every corner  | clocks check of the     |
|      |          | their mean, and the plan      | (specification, section 9).   | top.                    |
|      |          | bounded them only by the 120  |                               |                         |
|      |          | ps skew, with the fill        |                               |                         |
|      |          | registers at the center and   |                               |                         |
|      |          | the ray and hit registers 300 |                               |                         |
|      |          | um west.                      |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R17  | minor    | The SRAMs alone draw about 1  | Feed points along the M9      | Planned: sign-off IR    |
|      |          | W/mm2 over the spine, and one | straps under each bump, with  | drop of the top, with   |
|      |          | feed point per bump at a 50   | bump rows over the spine      | the tiles' current of   |
|      |          | um pitch gave 2.7% at 1.6     | (specification, section 10).  | S4.                     |
|      |          | W/mm2, above the top's 2%.    |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| R18  | minor    | At N = 3 the refine rate      | None needed at N = 2, the     | Planned: bench run      |
|      |          | equals the cull rate of four  | planned value. The limit is   | ``workload``, if N = 3  |
|      |          | pairs a cycle, so any partial | stated in specification       | is chosen.              |
|      |          | or same-bank cycle misses the | sections 4.1 and 12.          |                         |
|      |          | rate.                         |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| S1   | serious  | The hit test measured         | Fixed. A per-ray 2 x 2 matrix | Planned: bench run      |
|      |          | distance in sheared space,    | restores perpendicular        | ``cases``, this         |
|      |          | which a shear does not        | distance, folded with the     | geometry at 1,000 times |
|      |          | preserve. A ray along (1, 1,  | shear into u = l11 dx + l12   | the scale, with radii   |
|      |          | 1) and a strand of radius 10  | dy - kx dz and v = l12 dx +   | above and below the     |
|      |          | along (1, -1, 0) through (10, | l22 dy - ky dz, derived once  | true distance of 8,165. |
|      |          | 10, 0) are 8.2 apart, but     | per ray at the top            |                         |
|      |          | 14.1 after the shear, so the  | (interface, sections 12.3 and |                         |
|      |          | hit was lost.                 | 12.4).                        |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| S2   | serious  | A write could take effect in  | Fixed. A ray is active from   | Planned: bench run      |
|      |          | a ray paused after one        | its header until its closing  | ``ring_writes``, with a |
|      |          | candidate beat. The block     | beat and its last token, and  | write arriving while a  |
|      |          | could also hang, with a first | a first fill beat held back   | ray pauses after one    |
|      |          | fill beat waiting behind a    | by a pending write takes no   | candidate beat and a    |
|      |          | pending write, the candidates | precedence over the open      | first fill beat waits.  |
|      |          | behind the fill, and the      | ray's candidates (interface,  |                         |
|      |          | write behind the ray.         | sections 7.1 and 7.2).        |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| S3   | serious  | Beats left over from a ray or | Fixed. After a core reset,    | Planned: bench run      |
|      |          | a strand cut by a core reset  | ray beats are accepted and    | ``core_reset``,         |
|      |          | had no defined outcome, and   | discarded until the next      | continuing the cut ray  |
|      |          | could be taken as part of the | header and fill beats until   | and strand after the    |
|      |          | next ray or strand.           | the next ``fill_first``, with | reset.                  |
|      |          |                               | no record and no SRAM write   |                         |
|      |          |                               | (interface, section 10.4).    |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| S4   | serious  | The top's IR drop analysis    | Fixed. The top's analysis     | Planned: IR drop of the |
|      |          | left out the tiles' current,  | counts each tile at 40 mW, an | top with the tile       |
|      |          | which is most of the block's  | estimate, until the tile's    | estimate, then sign-off |
|      |          | current.                      | power on the workload exists  | IR drop of the top with |
|      |          |                               | (specification, section 10).  | each tile's measured    |
|      |          |                               |                               | power.                  |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| S5   | minor    | Ready and valid outputs fell  | Fixed. The reset assertion is | Planned: bench run      |
|      |          | asynchronously with the reset | synchronized too.             | ``core_reset``,         |
|      |          | synchronizer's clear, so      | ``fill_ready``, ``ray_ready`` | checking that no beat   |
|      |          | ``rst_n`` falling just before | and ``hit_valid`` fall from   | is accepted while the   |
|      |          | an edge could change          | registers first, and the      | internal reset is       |
|      |          | ``fill_ready`` inside the     | internal core reset begins    | asserted.               |
|      |          | neighbour's setup window.     | one cycle later (interface,   |                         |
|      |          |                               | section 10.1).                |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| S6   | serious  | The ring had no flow control. | Fixed. The controller keeps   | Planned: bench runs     |
|      |          | With two requests on the      | at most one request           | ``ring_writes`` (one    |
|      |          | ring, a node busy with one    | outstanding on the whole ring | request at a time,      |
|      |          | had to drop the other, and    | and waits for its response or | every response checked) |
|      |          | its response could collide    | a time-out, since a ring      | and ``ring_reset`` (a   |
|      |          | with a forwarded frame.       | reset drops a request without | request open at the     |
|      |          |                               | response (interface, section  | reset, time-out and     |
|      |          |                               | 9.3).                         | read back).             |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| T1   | serious  | Conversion in each bank, the  | The feeder converts           | Planned: cross-section  |
|      |          | fix of R1, synthesized to     | centrally. The eight segments | count from the          |
|      |          | about 58,000 cells for the    | of a beat share nine chord    | synthesized top, and    |
|      |          | fill path, with eight         | differences per component (36 | the congestion map of   |
|      |          | converters of about 5,150     | products of the 1/6 constant  | the first top global    |
|      |          | cells, against 34,000 planned | instead of 64), and a rotator | route.                  |
|      |          | for the whole top. The        | drives each bank's own        |                         |
|      |          | broadcast as built also       | 265-bit write bus. The fill   |                         |
|      |          | carried the three history     | path takes about 41,500       |                         |
|      |          | points, 739 bits instead of   | cells. The write buses of     |                         |
|      |          | the 529 counted.              | four banks (1,060 bits) now   |                         |
|      |          |                               | cross the cut beside the      |                         |
|      |          |                               | center block, 3,499 bits in   |                         |
|      |          |                               | all, so the spine needs at    |                         |
|      |          |                               | least 190 um, which the tile  |                         |
|      |          |                               | outline must leave under the  |                         |
|      |          |                               | 2:1 rule (specification,      |                         |
|      |          |                               | sections 3 and 8.2 to 8.4).   |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| T2   | serious  | The hit unit's first          | The hit test works on the     | Planned: hit unit bench |
|      |          | synthesis took about 38,000   | 14-bit normalized u and v     | against the model,      |
|      |          | cells, the planned size of    | points with their common      | bench run ``cases``,    |
|      |          | the whole tile. It evaluated  | shift s, and a pair misses    | and the hit unit's      |
|      |          | four cubics on the full-width | when ((U*U + V*V) << 2s) >    | cells in the next tile  |
|      |          | points and three slopes, and  | Rt*Rt. Rt is the raw 10-bit   | synthesis.              |
|      |          | formed the tangent-based      | radius evaluated as a cubic   |                         |
|      |          | normal with its products and  | and shifted by the patch      |                         |
|      |          | normalizations.               | scale afterwards. The normal  |                         |
|      |          |                               | is the ray-space offset (-U,  |                         |
|      |          |                               | -V, 0) at 16 bits. A pair's   |                         |
|      |          |                               | side data shrinks from 354 to |                         |
|      |          |                               | 274 bits (interface, sections |                         |
|      |          |                               | 12.8 and 12.9).               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| T3   | serious  | The first synthesis of the    | The hit unit of T2, side data | Planned: the next tile  |
|      |          | whole tile at N = 2 gave      | of 274 bits in both secant    | synthesis, cells and    |
|      |          | about 140,000 cells and       | loops, pass-through registers | flops by unit against   |
|      |          | 34,924 flops (secant units    | that keep the inverted output | specification section   |
|      |          | about 30,000 each, hit unit   | of ASAP7's scan flops, and a  | 14.                     |
|      |          | 38,000, cull 37,000, input    | carry-save first stage in     |                         |
|      |          | buffer 4,600), against the    | every multiply                |                         |
|      |          | planned 38,000 and the        | (specification, section 12).  |                         |
|      |          | ceiling of 76,000.            | N is chosen again from the    |                         |
|      |          |                               | final count.                  |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
| T4   | serious  | The tile in its first form    | The rewritten hit unit of T2  | Planned: latency of a   |
|      |          | took 149 cycles from          | has no slope or tangent       | refined pair in the     |
|      |          | ``seg_valid`` to              | steps. The tile is measured   | tile bench, and bench   |
|      |          | ``res_valid`` for a refined   | again against the 148 cycles  | run ``latency``.        |
|      |          | pair (15 to dispatch, 120 in  | that the limit leaves it      |                         |
|      |          | the secant unit, 13 in the    | (specification, section 5).   |                         |
|      |          | hit unit, 1 in the merge).    |                               |                         |
|      |          | With the top's 6 cycles on    |                               |                         |
|      |          | each side the token arrives   |                               |                         |
|      |          | 161 cycles after the bank     |                               |                         |
|      |          | read, one over the limit of   |                               |                         |
|      |          | 160.                          |                               |                         |
+------+----------+-------------------------------+-------------------------------+-------------------------+
