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

The tile `chu_tile` is signed off: its whole sign-off run on commit bc4238a
gives SIGNOFF PASS (27 checks, recorded in runs/signoff.csv). The top `chu`
is not signed off yet. Its whole run on the same commit (run 93, started
00:40 UTC) passed 21 checks, among them slack (setup +14.2 ps and hold
+4.2 ps in sign-off's own check of run 93), IR drop, power, gatesim,
mutants and lvs, and had judged no check as failing when it was stopped at
03:20 UTC: its DRC over 951 windows stood at window 334 after two hours at
three jobs, and would have ended after the session. The checks left were
started again in a run of their own at twelve jobs, which the landing stopped
before it ended. DRC, routing, the constraint checks (clocks, sdc,
constrained, exceptions), levels, goals and the record were therefore not
judged on this layout, and runs/signoff.csv holds no row for the top. The
excerpt is signoff/reports/chu.txt.

Both levels are routed to GDS at full size on their frozen outlines at the
714 ps clock. The RTL is frozen at commit ac6d9c3 (specification, section
14.1), with the outlines of section 8.4.1: the tile 229.824 x 121.500 um
(27,923.6 um2) and the top 964.440 x 482.220 um (465,072.3 um2), which the
locked limits pin. [signoff/pending](signoff/pending) holds no open row.

The figures below come from one build of commit bc4238a: the tile of run 60
and the top of run 93 in runs/runs.csv, built from an empty build folder on
this machine, with the stages whose inputs changed rerun by their content
keys up to that commit.

What is closed:

- The tile's whole sign-off run on bc4238a: SIGNOFF PASS with 27 checks,
  recorded in runs/signoff.csv. Setup +18.8 ps, hold +8.1 ps, 88.37 mW,
  IR drop 0.51%, utilization 66.83% against 68% (the scan chains are
  restitched by clock leaf after the tree, runs/chu_tile_closure.rst).
- The top's timing: sign-off's slack check on run 93 reads +14.2 ps of setup
  and +4.2 ps of hold over every mode and corner. The final stage gives SLVT
  twins to the cells on paths under 15 ps, the gap measured between the
  flow's extraction and sign-off's (runs/chu_integration.rst, section 7).
- Flat timing over both levels (`make flat-timing`, run 93): setup +8.3 ps at
  SS and hold +4.3 ps at FF in every mode, clock insertion 551.7 ps against
  650 and skew 69.4 ps against 120. The tile pins arrive at 299.0 to 300.5 ps
  at SS against the top's 330 ps share, and the latest tile flop at 515.3 ps
  (`make report-insertion`).
- The top's clock: a designed trunk and H-tree to the eight tile clock pins,
  with the tree builder below one tap for the top's own registers
  (runs/chu_clock_tree.rst).
- The top's static IR drop: 1.47% on VDD and 1.65% on VSS against 2% in the whole run on
  bc4238a, with every tile at its own 88.37 mW (runs/chu_power_grid.rst).
- SLVT is 11.0% of the tile's cells and 20.2% of the top's. Scan shift passes
  through all 4 chains of the tile and all 41 of the top, the equivalence
  proofs and the four-state reset check pass, and router DRC is zero at both
  levels.
- The hand-off views of both levels (`make handoff`), which
  `make handoff-check` reads back: 26 of 26 views on run 93.

What is open:

- The top's sign-off verdict: its whole run must be repeated with more jobs,
  so that its DRC ends in the session, and then recorded
  (runs/chu_integration.rst, section 8). signoff/pending lists nothing, so any
  check that fails there will fail the run.
- Design review R16: the port registers lie within 38.4 ps of their mean at
  SS against 30, because the final stage's SLVT swap also took the fill port's
  clock gate. Keeping clock gates out of the swap is not yet run.
- Design review R15 is partly met: the SRAM clock pins lead their read
  registers by -1.1 to +52.7 ps at SS against about 40 ps.
- The flow's extraction and sign-off's differ by up to about 10 ps on the
  H-tree's long wires, which the 15 ps SLVT threshold covers rather than
  removes.

## Targets and measured results

Figures from the runs named in the last column, all on the build of commit
bc4238a; runs/runs.csv holds each run and runs/signoff.csv the recorded
sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps at both levels | constraints |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile's whole run, bc4238a |
| Top sign-off | SIGNOFF PASS | not judged: 21 checks passed, none failed, 10 not reached when stopped | top's whole run, bc4238a |
| Tile setup and hold, every mode and corner | not negative | +18.8 ps, +8.1 ps | tile's whole run |
| Top setup and hold, every mode and corner | not negative | +14.2 ps, +4.2 ps | sign-off slack check, run 93 |
| Router DRC violations | none | tile 0, top 0 | runs 60 and 93 |
| Flat setup and hold over both levels | not negative | +8.3 ps, +4.3 ps | `make flat-timing`, run 93 |
| Clock insertion, both levels, SS | at most 650 ps | 551.7 ps | `make flat-timing`, run 93 |
| Clock skew, both levels, SS | at most 120 ps | 69.4 ps | `make flat-timing`, run 93 |
| Insertion to each tile's clock pin, SS | at most 330 ps | 299.0 to 300.5 ps | `make report-insertion`, run 93 |
| Insertion inside the tile, SS | at most 270 ps | 201.1 to 227.2 ps | run 60 |
| Tile utilization | at most 68% | 66.83% | tile's whole run |
| SLVT share | at most 25% | tile 11.0%, top 20.2% | `make vt-share`, runs 60 and 93 |
| Top IR drop | at most 2% | 1.47% VDD, 1.65% VSS | top's whole run |
| Tile IR drop | at most 1% | 0.51% | tile's whole run |
| SRAM clock lead, SS | about 40 ps (R15) | -1.1 to +52.7 ps | `make report-clocks`, run 93 |
| Port registers from their mean, SS | at most 30 ps (R16) | 38.4 ps, missed (27.8 ps in run 87) | `make report-clocks`, run 93 |
| Refined pairs per cycle | at least 2.6 | 2.637 | bench, sustained run |
| Uncontended latency | at most 160 cycles | 152 cycles | bench |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | tile's whole run |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | top's whole run |
| Tile coverage, lines and branches | at least 90% | 100% | tile's whole run |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 93,738 routed | run 60 |
| Top cells of its own | 34,000 planned | 166,306 routed | run 93 |
| Scan chains | every chain shifts | tile 4 of 4, top 41 of 41 | `make scan-flush` |
| Hand-off views | every view reads back | 26 of 26 | `make handoff-check`, run 93 |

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
