# Hypostyle-CHU

Hypostyle-CHU is the hair-strand curve hit unit of a GPU ray-tracing core. It
stores one hair patch of 2,048 cubic Bezier segments, converted from
Catmull-Rom strands on its fill port, in sixteen SRAMs, takes rays with their
candidate segment lists, and returns the closest hit of each ray. The top
level `chu` holds the feeder, banks, crossbar, issue logic, reduction and
register ring; eight copies of the hardened tile `chu_tile` cull each ray and
segment pair and refine the survivors with two secant units. The target is
ASAP7 at 1.40 GHz (714 ps).

![Routed top level](doc/images/chu_final.png)

## Status

Release 1.0 is not made yet, and the top `chu` is not signed off. The tile
`chu_tile` is signed off.

`make signoff SIGNOFF_OPTIONS=--record` ran on a clean checkout of commit
8439533 with an empty build folder, from 04:57 UTC on 2026-12-24 (the
release run). It built both levels from their sources to GDS in 12 minutes,
with the DEFs of run 60 (tile) and run 94 (top) byte for byte, then ran the
whole sign-off of each level and the project's own checks:

- chu_tile: SIGNOFF PASS, 27 checks, recorded in runs/signoff.csv
  (signoff/reports/chu_tile.txt).
- chu: no verdict. 27 checks passed, among them slack, drc (951 windows),
  lvs, ir, power, mutants, gatesim, sdc, constrained and exceptions; one item
  of `clocks` failed: sign-off holds the registers on port paths within 5% of
  the period (35.7 ps) of their mean clock arrival, and 19 of the 882 were
  over it, at up to 37.3 ps, all of them scan stage registers beside the
  north tiles. While its routing check ran, the run was killed by the
  system's out-of-memory killer, after two more sign-off runs had been
  started beside it, so routing, levels, goals, faults and record were not
  judged and nothing was recorded for the top.

Commit b5eac8e mends the clocks miss in the final stage: the clock leaves of
port registers that arrive late are lifted one level of the tree (run 95;
runs/chu_integration.rst, sections 10 and 11). On run 95, sign-off's slack and
electrical checks pass (setup +8.6 ps, hold +5.4 ps), and the flow reads
+8.9 ps and +5.7 ps. A whole sign-off run of the top on b5eac8e (run 95, with the
tile of run 60) started at 08:13 UTC and had not ended when the session landed (10:40 UTC).
By then it had passed 26 checks and failed none, among them clocks (24 of 24,
port skew included), slack, drc, lvs, ir, sdc, constrained, exceptions, mutants
and gatesim (signoff/reports/chu_run95.txt); routing, levels, goals,
faults and record were not reached. Its IR drop (1.19% VDD, 1.06% VSS)
counts the tiles at power.macro_mw, not at their own run's power, since the
power check did not take the tile run in that build folder; only a run with
the tile's whole run first judges it as the release run did. Own checks on
run 95: flat timing +10.2 ps setup and +5.7 ps hold, insertion 555.0 ps, skew
72.7 ps, scan shift 41 of 41 chains, equivalence, SLVT 20.0%, router DRC 0.

The next step is one `make signoff` from a clean checkout of the commit that
holds the fix, which gives the release run of both levels (about 3 h 20 min
here: 12 minutes of flow, 47 minutes for the tile and about 2 h 30 min for
the top, most of it DRC, IR and the routing check). The tag `v1.0` is not set.

Both levels are routed to GDS at full size on their frozen outlines at the
714 ps clock. The RTL is frozen at commit ac6d9c3 (specification, section
14.1), with the outlines of section 8.4.1: the tile 229.824 x 121.500 um
(27,923.6 um2) and the top 964.440 x 482.220 um (465,072.3 um2), which the
locked limits pin. [signoff/pending](signoff/pending) holds no open row.

What is closed:

- The tile's sign-off (release run): setup +18.8 ps, hold +8.1 ps,
  88.37 mW, IR drop 0.51%, utilization 66.83% against 68% (the scan chains
  are restitched by clock leaf after the tree, runs/chu_tile_closure.rst).
- The top's timing, DRC, LVS, IR drop and power in sign-off (release run on
  run 94): setup +9.3 ps and hold +4.2 ps over every mode and corner, IR drop
  1.47% on VDD and 1.65% on VSS against 2%, DRC and LVS clean, mutants 29 of 30 and 15 of 20.
- Flat timing over both levels (`make flat-timing`, release run): setup
  +8.3 ps at SS and hold +4.3 ps at FF in every mode, clock insertion
  551.7 ps against 650 and skew 69.4 ps against 120. The tile pins arrive at
  299.0 to 300.5 ps at SS against the top's 330 ps share, and the latest tile
  flop at 515.3 ps (`make report-insertion`, run 94).
- The top's clock: a designed trunk and H-tree to the eight tile clock pins,
  with the tree builder below one tap for the top's own registers
  (runs/chu_clock_tree.rst). The final stage gives SLVT twins to the cells
  on paths under 15 ps, the gap measured between the flow's extraction and
  sign-off's (runs/chu_integration.rst, section 7), leaves clock gates alone
  (section 9), and lifts late port registers' leaves (section 11).
- SLVT is 11.0% of the tile's cells and 20.1% of the top's (release run).
  Scan shift passes through all 4 chains of the tile and all 41 of the top,
  the equivalence proofs and the four-state reset check pass, and router DRC
  is zero at both levels.
- The hand-off views of both levels (`make handoff`), which
  `make handoff-check` reads back: 26 of 26 views on runs 94 and 95.

What is open:

- The top's sign-off verdict and the release run (above).
- Design review R16 in sign-off's terms: the release run's clocks check
  failed port skew at 37.3 ps against 35.7 on run 94, where the project's
  `make report-clocks` read 27.8 ps against R16's 30, since it takes arrivals
  midway between early and late. Run 95 is meant to meet it; see above.
- Design review R15 is partly met: the SRAM clock pins lead their read
  registers by -1.1 to +52.8 ps at SS against about 40 ps; hold at the SRAM
  inputs is met.
- The flow's extraction and sign-off's differ by up to about 10 ps on the
  H-tree's long wires, which the 15 ps SLVT threshold covers rather than
  removes. Sign-off's worst top setup paths on run 94 (the fill port inputs,
  +9.3 ps) read less than the flow's view of them; the cause was not traced.
- The SRAM's timing and power views are typical only, so every figure that
  involves the SRAMs is an estimate (doc/integration.rst, section 8).
- The weaknesses listed in doc/integration.rst and runs/chu_integration.rst:
  surplus hold cells on tile 7's result lane, one SPEF for all corners,
  no scan_mode arcs in the Liberty views, hand-off SDCs without comments,
  and a top LEF that obstructs M1 to M9.

## Targets and measured results

Figures from the release run on commit 8439533 unless the last column names
another run; runs/runs.csv holds each layout run and runs/signoff.csv the
recorded sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps at both levels | constraints |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | release run |
| Top sign-off | SIGNOFF PASS | no verdict: 27 checks passed, clocks failed (port skew 37.3 ps against 35.7), 5 not judged | release run, run 94 |
| Tile setup and hold, every mode and corner | not negative | +18.8 ps, +8.1 ps | release run, tile |
| Top setup and hold, every mode and corner | not negative | +9.3 ps, +4.2 ps (run 94); +8.6 ps, +5.4 ps (run 95) | release run; sign-off slack check on run 95 |
| Sign-off DRC | none | tile and top pass (951 of the top's 4,753 windows, as the check draws them) | release run |
| Router DRC violations | none | tile 0, top 0 | runs 60 and 94 |
| Flat setup and hold over both levels | not negative | +8.3 ps, +4.3 ps | `make flat-timing`, release run |
| Clock insertion, both levels, SS | at most 650 ps | 551.7 ps | `make flat-timing`, release run |
| Clock skew, both levels, SS | at most 120 ps | 69.4 ps | `make flat-timing`, release run |
| Insertion to each tile's clock pin, SS | at most 330 ps | 299.0 to 300.5 ps | `make report-insertion`, run 94 |
| Insertion inside the tile, SS | at most 270 ps | 201.1 to 227.2 ps | run 60 |
| Tile utilization | at most 68% | 66.83% | release run, tile |
| SLVT share | at most 25% | tile 11.0%, top 20.1% | `make vt-share`, release run |
| Top IR drop | at most 2% | 1.47% VDD, 1.65% VSS | release run, top |
| Tile IR drop | at most 1% | 0.51% | release run, tile |
| Tile power, sustained workload | 40 mW (estimate) | 88.37 mW | release run, tile |
| SRAM clock lead, SS | about 40 ps (R15) | -1.1 to +52.8 ps | `make report-clocks`, run 94 |
| Port registers from their mean, SS | at most 30 ps (R16); sign-off 5% of the period | 27.8 ps midway between early and late (own report); 37.3 ps against 35.7 in sign-off, missed | `make report-clocks` and the release run, run 94 |
| Refined pairs per cycle | at least 2.6 | 2.637 | bench, sustained run |
| Uncontended latency | at most 160 cycles | 152 cycles | bench |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release run, tile |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | release run, top |
| Tile coverage, lines and branches | at least 90% | 100% | release run, tile |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 93,738 routed | run 60 |
| Top cells of its own | 34,000 planned | 166,306 routed | run 94 |
| Scan chains | every chain shifts | tile 4 of 4, top 41 of 41 | `make scan-flush`, release run |
| Hand-off views | every view reads back | 26 of 26 | `make handoff-check`, runs 94 and 95 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks on both levels, the flow at full size through detailed routing and the
final stage at both levels (with the tile's GDS and views, and the top's
GDS), the early constraint checks on the placed databases, sign-off's grid
check on both routed levels and its macros check at the top, the
equivalence proof of each final netlist, the floorplan, final slack, router
DRC and wiring, tile utilization, scan shift and flat timing checks and the
four-state reset check, each with its bad input. It ends with a line
`N passed, N failed`. A miss that signoff/pending lists passes; one it does
not list fails. Sign-off's routing check, which takes most of an hour at the
top, runs in `make signoff` only; in CI the router's own wiring check stands
for unrouted nets.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the
top's bump feed points, runs the whole sign-off of the tile and then of the
top, and the project's own checks. Other targets: `make route-all`,
`make LEVEL=chu_tile final`, `make LEVEL=chu signoff-level`, `make flat-timing`,
`make report-clocks`, `make report-links` (the worst path of each link class
with its wire share and layers), `make report-insertion` (the insertion to
each tile's clock pin and flops), `make LEVEL=chu scan-flush`, `make bumps`,
`make images`, `make units` (unit benches), and `python3 tests/gen_cases.py`
to regenerate the bench cases from the model.

## Hand-off views

`make handoff` builds the views for chip integration into `build/handoff/`
from each level's final files, and runs the flow only where those files are
missing. None of them is committed.

| Folder | Files | Content |
|---|---|---|
| `lef/` | `chu_tile.lef`, `chu.lef` | Abstracts with signal and supply pins and routing blockages |
| `lib/` | `chu_tile_{SS,TT,FF}.lib`, `chu_{SS,TT,FF}.lib` | Port arcs, setup and hold at the ports, clock latency; one session a corner |
| `gds/` | `chu_tile.gds`, `chu.gds` | The top merged with its tiles and the SRAMs' LEF views |
| `netlist/` | `chu_tile.v`, `chu.v`, and `.pg.v` copies | Routed netlists without and with supply pins |
| `spef/` | `chu_tile_{SS,TT,FF}.spef`, `chu_{SS,TT,FF}.spef` | The final extraction under each corner's name (ASAP7 has one RC set) |
| `sdc/` | `chu_tile_{func,shift,capture}.sdc`, `chu_{func,shift,capture}.sdc` | Constraints of each mode as the timer writes them |

`make handoff-check` reads every view back (LEF and Liberty into the timer,
the GDS into KLayout with its top cell, the netlists with the LEF, the SPEF
and SDC on the netlist) and fails on any that is missing, empty or
unreadable; `make handoff-check-bad` shows it failing on tests/cases/handoff_bad.
doc/integration.rst gives what the views do not.

Required tools: the installed sign-off command `signoff` (the project's only
sign-off: a level is signed off only when it prints SIGNOFF PASS), OpenROAD,
KLayout, Verilator, Python 3, and the synthesis, place-and-route, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and arithmetic, `tile/` the tile, `top/` the top level |
| `model/` | Bit-exact Python reference model |
| `tb/`, `tests/` | Top-level testbench, scan shift bench, generated cases, unit benches |
| `constraints/` | SDC of both levels by clock, interface and mode |
| `flow/` | One Tcl script a stage, settings by stage |
| `tools/` | Tool-specific make include, synthesis script, hooks and notes |
| `signoff/` | Sign-off configurations, locked limits, open items, report excerpts |
| `doc/` | Specification, interface, review table, integration notes |
| `runs/` | Run table, run records and the sign-off record |
