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
review, and S1 to S6 from a second review of the fixed plan. T1 to T6 come from
the first syntheses, the first latency measurement of the tile, the first
placement of the reworked top and its first routed sign-off run, which
changed the design. A finding is serious when its case gives a wrong result, a
hang or a missed target, and minor when it removes a margin or a corner case.

Bench runs are the ``+test`` runs of ``tb/chu_tb.sv``, unit benches are in
``tests/unit``, and flow runs are numbered as in ``runs/runs.csv``. The
findings are listed in the table below, with the failing case, the fix and the
test or run that covers each.

+------+----------+----------------------------------+----------------------------------+----------------------------------+
| ID   | Severity | Failing case                     | Fix or reason for none           | Covering test or run             |
+======+==========+==================================+==================================+==================================+
| R1   | serious  | Spine cut beside the center      | Every bus counted (3,467 bits    | Flow runs 6, 7, 10, 14 and 15    |
|      |          | block. The plan counted 1,536    | with the central conversion of   | with ``scripts/spine_cut.py``:   |
|      |          | bits, but the write data, the    | T1) and a spine of 190 um        | 4,389 nets at the west cut and   |
|      |          | result tokens, the ray and hit   | derived from them, with a split  | an overflow of 12,381 tracks at  |
|      |          | paths and the ray broadcast also | crossbar as the fallback         | 160 um and 1,081 at 190 um       |
|      |          | cross there, about 3,400 bits    | (specification, sections 8.2 and | (``runs/chu_spine_groute.rst``). |
|      |          | against the 2,333 tracks of a    | 8.3).                            | The top of runs 96 and 97, on    |
|      |          | 112 um spine.                    |                                  | the 228.96 um spine, leaves 763  |
|      |          |                                  |                                  | tracks of global-route overflow, |
|      |          |                                  |                                  | which detailed routing resolves: |
|      |          |                                  |                                  | router DRC 0, and sign-off's     |
|      |          |                                  |                                  | routing check 6 of 6 and DRC 3   |
|      |          |                                  |                                  | of 3 on run 97.                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R2   | serious  | 40 pairs in flight at N = 2 hold | Flops derived from the pair      | Flow runs 1, 2, 5 and 8 (tile    |
|      |          | about 340 bits each, so a tile   | state, and the outline from the  | synthesis and placement) and     |
|      |          | has about 17,000 flops against   | 2:1 rule and the tile's area     | ``scripts/check_floorplan.py``   |
|      |          | the 9,000 planned. The first     | (specification, section 8.4).    | in CI. Synthesis of the present  |
|      |          | outline (516 x 240 um) was not   |                                  | tile gave 28,102 flops at N = 2  |
|      |          | 2:1.                             |                                  | (specification, section 12).     |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R3   | serious  | An 18 x 18 multiply in one stage | Every multiply takes two stages, | Unit bench mul2_tb. Flow runs 2, |
|      |          | needs 620 to 690 ps at SS, which | carry-save and then              | 5, 8 and 11 (tile setup slack of |
|      |          | with clock to output, setup,     | carry-propagate, in a 20-stage   | -1.3 to +25.8 ps after placement |
|      |          | uncertainty and derate fits 714  | secant loop (specification,      | at SS) and                       |
|      |          | ps only with most of the tile in | section 6).                      | ``scripts/vt_share.py``. Routed  |
|      |          | SLVT.                            |                                  | tile timing with 5% OCV is not   |
|      |          |                                  |                                  | yet covered.                     |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R4   | serious  | With two credits and a round     | Input buffer of R/2 + 1 = 5      | Bench runs one_tile (one tile's  |
|      |          | trip of about 8 cycles a tile    | entries, with R = 8 from the RTL | accept rate, at least 0.45 pair  |
|      |          | gets two segments every 8        | (specification, section 4.2).    | a cycle) and workload. Unit      |
|      |          | cycles, so the block culls at    |                                  | bench chu_tile_tb in stream      |
|      |          | most 2.0 pairs a cycle, below    |                                  | mode.                            |
|      |          | the refine rate.                 |                                  |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R5   | serious  | A 9-candidate ray takes 4 beats  | 12 indices a beat, issue from a  | Bench runs workload (refined     |
|      |          | at 4 indices a beat, and 32      | window of the whole current      | pairs a cycle, at least 2.66)    |
|      |          | slots held for about 157 cycles  | beat, columns served from a      | and short_lists (C = 4 to 9, at  |
|      |          | carry only 32 x 9 / 157 = 1.83   | rotating first column, workload  | least 85% of 32C/160). make      |
|      |          | pairs a cycle.                   | lists of 16 to 32                | rates runs draws of workload,    |
|      |          |                                  | (specification, section 4.3).    | lists16, lists32 and lists64     |
|      |          |                                  | The target is 8N/6 = 2.67 pairs  | against 2.66, with the misses    |
|      |          |                                  | a cycle. The dispatch gives the  | listed.                          |
|      |          |                                  | secant units at most one pair    |                                  |
|      |          |                                  | every two cycles, which takes    |                                  |
|      |          |                                  | some draws of every list length  |                                  |
|      |          |                                  | below the locked 2.66, lists of  |                                  |
|      |          |                                  | 32 and of 64 to 96 included      |                                  |
|      |          |                                  | (specification, section 4.1).    |                                  |
|      |          |                                  | Lists of 16 miss in every draw,  |                                  |
|      |          |                                  | since a slot is also held about  |                                  |
|      |          |                                  | 193 cycles at a saturated rate.  |                                  |
|      |          |                                  | The misses are listed in         |                                  |
|      |          |                                  | signoff/pending.                 |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R6   | serious  | A straight segment crossing the  | t holds when the difference of f | Bench run cases (straight,       |
|      |          | ray gives a zero difference of f | is zero, every t is clamped to 0 | end-on and beyond-the-end        |
|      |          | once the secant lands on its     | to 1 and the ratio saturates, in | segments). Unit bench secant_tb. |
|      |          | zero. f(0) = -10 and f(1) = -4   | the model and the RTL            |                                  |
|      |          | send t to 1.67, outside the      | (interface, section 12.7).       |                                  |
|      |          | segment.                         |                                  |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R7   | serious  | A ring write after a ray's       | A pending write closes           | Bench run ring_writes (a write   |
|      |          | header and first candidate beat  | ``ray_ready`` only while no ray  | inside a ray and inside a        |
|      |          | closed ``ray_ready``, so the ray | is open and ``fill_ready`` only  | strand). Unit bench ring_tb,     |
|      |          | never finished, the core was     | while no strand is open. Records | test idle_write.                 |
|      |          | never idle and the write never   | waiting for ``hit_ready`` do not |                                  |
|      |          | applied. An open strand did the  | count against idle (interface,   |                                  |
|      |          | same.                            | section 7.2).                    |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R8   | serious  | Two ring writes a few ring       | Ring-side snapshot register,     | Unit bench ring_tb (test         |
|      |          | cycles apart, while the first    | loaded only while request and    | back_to_back and the snapshot    |
|      |          | waits for idle, change the data  | synchronized acknowledge are     | assertions). Bench runs          |
|      |          | under an open request, so the    | both low, with no reset on its   | ring_writes (back-to-back        |
|      |          | core can capture a torn mapping  | data bits.                       | writes, a second request while   |
|      |          | (01 to 10 read as 00 or 11).     |                                  | one is pending) and ring_reset   |
|      |          |                                  |                                  | (a write open at the reset).     |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R9   | serious  | With the mapping index[10:8] and | Configuration in the core        | Bench runs core_reset (defaults  |
|      |          | a patch loaded, a core reset     | domain. A core reset clears it   | read back, refill and query),    |
|      |          | reverted the mapping while the   | and sets ``STATUS`` bit 0, a     | ring_reset (queries stay bit     |
|      |          | SRAMs kept the patch, so         | ring reset clears only the ring  | exact) and mappings.             |
|      |          | candidate 9 read segment 257. A  | node, and a mapping change sets  |                                  |
|      |          | ring reset that pushed defaults  | ``STATUS`` bit 0.                |                                  |
|      |          | did the same.                    |                                  |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R10  | serious  | A ray hits the joint of segments | Records compare t, then the      | Bench run cases (joint hits in   |
|      |          | i and i + 1 at equal t through   | lower segment index, in the      | three list orders, with          |
|      |          | two tiles, and keeping the first | model and in every merge of the  | ``TILE_ENABLE`` 0xFF and 0x03    |
|      |          | arrival makes u and the index    | reduction (interface, section    | and filler pairs loading the     |
|      |          | depend on timing.                | 12.10).                          | tiles unequally). Unit bench     |
|      |          |                                  |                                  | reduction_tb.                    |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R11  | serious  | P0 = -131072 and P1 = P2 =       | B1 and B2 saturate after         | Bench run cases (these points on |
|      |          | 131071 give B1 = 174763, outside | rounding (interface, section     | every axis). Unit bench fill_tb. |
|      |          | 18 bits. Radii 0, 1023, 1023     | 12.2).                           |                                  |
|      |          | give 1194, and 1023, 0, 0 give   |                                  |                                  |
|      |          | -171.                            |                                  |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R12  | serious  | Strand A of 11 points fills line | fill_start gives the first valid | Bench run cases (the shared      |
|      |          | 0 and lanes 0 to 2 of line 1,    | lane, and a shared line is sent  | line). Unit bench fill_tb.       |
|      |          | and strand B starts at lane 3 of | once for each strand (interface, |                                  |
|      |          | line 1. Without a start lane,    | section 4.2).                    |                                  |
|      |          | B's first segments were built    |                                  |                                  |
|      |          | from A's points.                 |                                  |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R13  | minor    | A ray with an empty list         | An empty ray completes through   | Bench run cases (three runs of   |
|      |          | returned no token, so its slot   | its own path with the hit flag   | 40 empty-list rays among         |
|      |          | never freed, and 32 such rays    | clear (interface, section 5.3).  | ordinary rays, and empty rays    |
|      |          | closed ``ray_ready``.            |                                  | closed by a beat without an      |
|      |          |                                  |                                  | index).                          |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R14  | minor    | ``rst_n`` fell mid-cycle while a | Ready and valid outputs are      | Bench run core_reset (reset      |
|      |          | ready output was registered      | masked by a port block register  | asserted between edges with      |
|      |          | high, so one beat was taken      | that is set one cycle before the | valid held, no beat taken once   |
|      |          | while the logic was in reset.    | internal reset (S5).             | ready has fallen). Unit bench    |
|      |          |                                  |                                  | chu_smoke_tb with ``+reset_at``. |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R15  | minor    | Bank registers on the SRAMs'     | SRAM clock pins about 40 ps      | Partly met. The SRAM clock pins  |
|      |          | clock leaf have about 35 ps of   | ahead of the bank registers      | hang on the designed tree's      |
|      |          | clock to output at FF against 50 | (specification, section 9.1).    | leaves with a buffer each,       |
|      |          | ps of hold plus derate and       |                                  | picked for a lead of 40 ps over  |
|      |          | uncertainty, about 28 ps short   |                                  | the registers that drive their   |
|      |          | on each of 2,208 SRAM inputs.    |                                  | inputs. In the routed top of run |
|      |          |                                  |                                  | 97 (make report-clocks,          |
|      |          |                                  |                                  | extracted wires) the leads over  |
|      |          |                                  |                                  | the read registers are +11.0 to  |
|      |          |                                  |                                  | +48.2 ps at SS (mean 32.8) and   |
|      |          |                                  |                                  | -6.7 to +28.5 ps at FF (mean     |
|      |          |                                  |                                  | 15.4), against -47.0 to +133.1   |
|      |          |                                  |                                  | ps at SS in run 24. Flat hold is |
|      |          |                                  |                                  | met at every corner (+7.2 ps at  |
|      |          |                                  |                                  | FF).                             |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R16  | minor    | Sign-off holds the registers on  | Port registers balanced within   | Met. Sign-off's clocks check     |
|      |          | port paths within 30 ps of their | 30 ps at every corner            | passed 24 of 24 on run 97, with  |
|      |          | mean, and the plan bounded them  | (specification, section 9.1).    | the port registers within 18.3   |
|      |          | only by the 120 ps skew, with    |                                  | ps of their mean at SS, 22.5 ps  |
|      |          | the fill registers at the center |                                  | at TT and 23.9 ps at FF. make    |
|      |          | and the ray and hit registers    |                                  | report-clocks, which takes       |
|      |          | 300 um west.                     |                                  | arrivals midway between early    |
|      |          |                                  |                                  | and late, reads 17.7, 19.8 and   |
|      |          |                                  |                                  | 21.5 ps on run 97. The final     |
|      |          |                                  |                                  | stage lifts the clock leaves of  |
|      |          |                                  |                                  | late port registers one level of |
|      |          |                                  |                                  | the tree                         |
|      |          |                                  |                                  | (runs/chu_integration.rst,       |
|      |          |                                  |                                  | section 11).                     |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R17  | minor    | The SRAMs alone draw about 1     | Feed points along the M9 straps  | Met. make bumps places 9 bump    |
|      |          | W/mm2 over the spine, and one    | under each bump, with bump rows  | rows, 5 of them over the spine,  |
|      |          | feed point per bump at a 50 um   | over the spine (specification,   | with 2,565 feed points on the M9 |
|      |          | pitch gave 2.7% at 1.6 W/mm2,    | section 10).                     | straps for each supply           |
|      |          | above the top's 2%.              |                                  | (signoff/chu_bumps.toml), and    |
|      |          |                                  |                                  | the top's M8 and M9 straps are   |
|      |          |                                  |                                  | at a 5.4 um pitch. The top's     |
|      |          |                                  |                                  | whole sign-off run on run 97     |
|      |          |                                  |                                  | reads 1.65% on VDD and 1.85% on  |
|      |          |                                  |                                  | VSS against 2%, worst at u_tile6 |
|      |          |                                  |                                  | (runs/chu_signoff_first.rst      |
|      |          |                                  |                                  | gives the earlier runs).         |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| R18  | minor    | At N = 3 the refine rate equals  | None needed. N = 2 is chosen     | Bench run workload at N = 2.     |
|      |          | the cull rate of four pairs a    | (specification, section 12),     |                                  |
|      |          | cycle, so every partial or       | refining 2.67 pairs a cycle      |                                  |
|      |          | same-bank cycle misses the rate. | against a cull rate of 4.        |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| S1   | serious  | The hit test measured distance   | A per-ray 2 x 2 matrix, taken    | Bench run cases (six oblique     |
|      |          | in sheared space, which a shear  | from a 256-entry table of g,     | rays that hit at their true      |
|      |          | does not preserve. A ray along   | restores perpendicular distance. | distance and miss at the sheared |
|      |          | (1, 1, 1) and a strand of radius | It is folded with the shear into | one). Unit bench ray_input_tb    |
|      |          | 10 along (1, -1, 0) through (10, | the ray record, and the cull and | for the derivation.              |
|      |          | 10, 0) are 8.2 apart, but 14.1   | the hit test use it (interface,  |                                  |
|      |          | after the shear, so the hit was  | sections 12.3 and 12.4).         |                                  |
|      |          | lost.                            |                                  |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| S2   | serious  | A write could take effect inside | A ray is active from its header  | Bench run ring_writes (a write   |
|      |          | a ray paused after one candidate | until its closing beat and its   | arriving while a ray pauses      |
|      |          | beat. The block could also hang, | last token. A first fill beat    | after one candidate beat, and a  |
|      |          | with a first fill beat waiting   | held back by a pending write     | write inside a strand with the   |
|      |          | behind a pending write, the      | takes no precedence over the     | next strand waiting).            |
|      |          | candidates behind the fill, and  | candidates of the open ray       |                                  |
|      |          | the write behind the ray.        | (interface, sections 7.1 and     |                                  |
|      |          |                                  | 7.2).                            |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| S3   | serious  | Beats left over from a ray or a  | After a core reset ray beats are | Bench run core_reset (candidate  |
|      |          | strand cut by a core reset had   | discarded until the next header  | beats and continuation fill      |
|      |          | no defined outcome and could be  | and fill beats until the next    | beats sent after the reset, then |
|      |          | taken as part of the next ray or | ``fill_first``, with no record,  | refill and query).               |
|      |          | strand.                          | pair or SRAM write (interface,   |                                  |
|      |          |                                  | section 10.4).                   |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| S4   | serious  | The top's IR drop analysis       | The top's analysis counts each   | Covered by the top's whole       |
|      |          | counted only the SRAMs and left  | ``chu_tile`` as a macro at the   | sign-off run on run 97: its      |
|      |          | out the tiles' current, which is | tile's power on the sustained    | power and IR checks count each   |
|      |          | most of the block's current.     | workload, 68 mW each (an         | chu_tile at 99.29 mW from the    |
|      |          |                                  | estimate) until that is measured | tile's own sign-off run, and the |
|      |          |                                  | (specification, section 10).     | IR drop that results is 1.65% on |
|      |          |                                  |                                  | VDD and 1.85% on VSS against 2%  |
|      |          |                                  |                                  | (R17).                           |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| S5   | minor    | Ready and valid outputs fell     | The reset assertion is           | Bench run core_reset (ports low  |
|      |          | with the asynchronous clear of   | synchronized too, with no scan   | from edge 3, no beat taken after |
|      |          | the reset synchronizer, so       | bypass of the synchronizer. The  | ready falls). Unit bench         |
|      |          | ``rst_n`` falling just before an | ports fall from the port block   | chu_smoke_tb (no port open       |
|      |          | edge could change ``fill_ready`` | register one cycle before the    | during or right after the        |
|      |          | inside the neighbour's setup     | internal reset (interface,       | reset). Unit bench chu_reset_tb  |
|      |          | window.                          | section 10.1).                   | in the four-state simulator (no  |
|      |          |                                  |                                  | unknown control output after a   |
|      |          |                                  |                                  | reset, and a failing run without |
|      |          |                                  |                                  | the reset).                      |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| S6   | serious  | The ring had no flow control.    | The controller keeps at most one | Bench runs ring_writes (a second |
|      |          | With two requests on the ring a  | request outstanding on the whole | request while one is pending,    |
|      |          | busy node had to drop one, and   | ring and waits for its response  | forwarded frames) and ring_reset |
|      |          | its response could collide with  | or a time-out, after which it    | (reset in the middle of a        |
|      |          | a forwarded frame.               | resets the ring and reads back   | request, of a waiting write and  |
|      |          |                                  | (interface, section 9.3).        | of a response). Unit bench       |
|      |          |                                  |                                  | ring_tb, test ring_reset.        |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| T1   | serious  | Conversion in each bank, the fix | Central computation of the nine  | Unit bench fill_tb. Bench run    |
|      |          | of R1, synthesized to about      | shared chord sixths (36 instead  | cases (the saturating            |
|      |          | 58,000 cells for the fill path   | of 64) in the feeder, and a      | conversion). Flow runs 6, 7 and  |
|      |          | against 34,000 planned for the   | rotator onto a write bus for     | 10 (cut count and global route,  |
|      |          | whole top, and the broadcast     | each bank. The banks store P1,   | on the earlier 265-bit write     |
|      |          | carried 739 bits instead of the  | the two sixths and P2 on 257-bit | buses).                          |
|      |          | 529 counted.                     | write buses, and the crossbar    |                                  |
|      |          |                                  | forms B1 and B2. The fill path   |                                  |
|      |          |                                  | takes 39,750 cells, and the cut  |                                  |
|      |          |                                  | is 3,467 bits (specification,    |                                  |
|      |          |                                  | sections 3, 8.2 and 12).         |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| T2   | serious  | The hit unit's first synthesis   | Hit test on the 14-bit           | Unit benches hit_tb and          |
|      |          | took about 38,000 cells, the     | normalized points with their     | chu_tile_tb against the model,   |
|      |          | planned size of the whole tile,  | common shift, the raw radius     | and bench run cases. The hit     |
|      |          | with full-width cubics, three    | cubic shifted by the patch       | unit now synthesizes to 11,900   |
|      |          | slopes and a tangent-based       | scale, and the normal (-U, -V,   | cells (specification, section    |
|      |          | normal.                          | 0). A pair's side data shrinks   | 12).                             |
|      |          |                                  | from 354 to 274 bits (interface, |                                  |
|      |          |                                  | sections 12.8 and 12.9).         |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| T3   | serious  | The first synthesis of the whole | The hit unit of T2, 274-bit side | Flow runs 5, 8 and 11. Synthesis |
|      |          | tile at N = 2 gave about 140,000 | data, pass-through registers on  | of the present tile at N = 1, 2  |
|      |          | cells and 34,924 flops, against  | the inverted flop output, and a  | and 3 (specification, section    |
|      |          | the planned 38,000 and the size  | carry-save first stage in every  | 12). The planned 38,000 cells    |
|      |          | check's 114,000.                 | multiply. Run 5 gave 85,273      | are not met.                     |
|      |          |                                  | cells and the present tile       |                                  |
|      |          |                                  | 83,710, 2.2 times the plan and   |                                  |
|      |          |                                  | within the size check. N = 1     |                                  |
|      |          |                                  | comes nearest the plan but       |                                  |
|      |          |                                  | misses the refine rate, so N = 2 |                                  |
|      |          |                                  | stands (specification, section   |                                  |
|      |          |                                  | 12).                             |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| T4   | serious  | The tile in its first form took  | The hit unit of T2 with 10       | Bench run latency                |
|      |          | 149 cycles from ``seg_valid`` to | stages, and 6 cycles at the top  | (uncontended_latency_cycles, at  |
|      |          | ``res_valid`` for a refined      | around the tile, 5 to            | most 160), which measures 152.   |
|      |          | pair, which with 6 cycles on     | ``seg_valid`` and 1 to the link  | Unit bench chu_smoke_tb prints   |
|      |          | each side at the top put the     | register (specification, section | the top's fixed depths.          |
|      |          | token 161 cycles after the read, | 5).                              |                                  |
|      |          | over the limit of 160.           |                                  |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| T5   | serious  | The scan ports have 40% of the   | Each tile chain passes one plain | Run 12                           |
|      |          | period in every mode, also in    | register at the top on its way   | (``runs/chu_place_ports.rst``).  |
|      |          | ``func``, where that leaves 429  | in and on its way out            | ``scripts/check_floorplan.py``   |
|      |          | ps inside the block. The wire    | (``scan_in_stage`` and           | in CI, which fails on a plain    |
|      |          | from the south-edge test pins to | ``scan_out_stage``). The scan    | flop that is not a listed chain  |
|      |          | a north tile needs about 365 ps  | swap keeps them plain            | stage. The placed slack of the   |
|      |          | and the tile pin 249 ps, so the  | (``SCAN_STAGES``), and a tile    | stages is pending with the final |
|      |          | placed top of run 12 missed      | chain is two flops longer at the | placement.                       |
|      |          | these paths by 211 ps.           | top (specification, sections 9.2 |                                  |
|      |          |                                  | and 11).                         |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
| T6   | serious  | The routed top of run 24 missed  | The column bus nets keep to M6   | Runs 80 to 87                    |
|      |          | setup by 57.5 ps (63.8 ps in its | and M7, with about half the      | (runs/chu_column_links.rst). Run |
|      |          | whole sign-off run) on the       | resistance of M4 and M5, and the | 87 reads -12.8 ps on the column  |
|      |          | column buses. The wire from a    | top's clock is a designed tree.  | 3 links into tiles 3 and 7,      |
|      |          | column register in the centre    | A register stage on each bus     | which stays open in              |
|      |          | block to tile 0's pin ran 637 um | closed the links but fed a lone  | signoff/pending. Bench run       |
|      |          | on M4 and M5 through 15          | tile only 0.455 pairs a cycle,   | one_tile measured the stage's    |
|      |          | repeaters and took 297 ps.       | below its cull rate, so it was   | cost.                            |
|      |          |                                  | not taken (specification,        |                                  |
|      |          |                                  | section 9.2).                    |                                  |
+------+----------+----------------------------------+----------------------------------+----------------------------------+
