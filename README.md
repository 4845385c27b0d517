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

Release 1.1 is not signed off. Both levels give SIGNOFF PASS, and the
project's own checks miss as signoff/pending lists.

- chu_tile: SIGNOFF PASS, 27 checks, recorded in runs/signoff.csv
  (signoff/reports/chu_tile.txt), in the release run of the tile of run 60
  on commit 2fb2c72. The tile's sources and flow build the same final
  layout, byte for byte, at this commit.
- chu: SIGNOFF PASS, 29 checks, recorded in runs/signoff.csv
  (signoff/reports/chu.txt), in the top's whole sign-off run of run 97 on
  commit 2b9b2ab (`make LEVEL=chu TILE_REBUILD=0 THREADS=12 signoff-level
  SIGNOFF_OPTIONS=--record`, from 12:11 to 16:54 UTC on 2026-12-25), with
  the tile's release run read by its levels check.

The top is run 97: the layout of run 96 with the final stage's SLVT swap
extended to every path under 40 ps into the reduction's record registers,
which flat timing reads up to 24 ps worse than the top's own session
(runs/chu_flat_record.rst). Both levels are routed to GDS at full size on
their frozen outlines at the 714 ps clock, with the outlines of
specification section 8.4.1: the tile 229.824 x 121.500 um (27,923.6 um2) and
the top 964.440 x 482.220 um (465,072.3 um2), which the locked limits pin.
[signoff/pending](signoff/pending) lists one miss of the project's own
checks, below, and no row of the sign-off command's checks.

What is closed:

- The top's sign-off on commit 2b9b2ab (run 97): SIGNOFF PASS, 29
  checks, recorded in runs/signoff.csv, with setup +3.5 ps and hold
  +7.1 ps over every mode and corner (54 of 54), IR drop 1.65% on VDD
  and 1.85% on VSS against 2%, routing, LVS and DRC passed, the port
  registers within 18.3 ps of their mean at SS and 23.9 ps at FF against
  35.7 ps, 1,025 mW on the sustained workload, and each tile's own PASS read
  by the levels check (signoff/reports/chu.txt). As the sign-off command
  states in its notes: DRC ran its deck on 951 of the die's 4,753 windows
  (the tile's on 60 of 299) and does not judge the markers of 15 rules that
  the stock cells break; LVS traces the GDS's metal and vias to the cells'
  pins, since ASAP7 has no LVS deck, and takes the SRAMs as black boxes of
  their LEF pins.
- The tile's sign-off in the release run: SIGNOFF PASS, recorded in
  runs/signoff.csv, with setup +18.8 ps, hold +8.1 ps, 99.29 mW on the
  sustained workload, IR drop 0.56% and utilization 66.83% against 68%
  (signoff/reports/chu_tile.txt).
- Flat timing over both levels on run 97: setup +16.1 ps at SS and hold
  +7.2 ps at FF, insertion 516.4 ps against 650 and skew 80.1 ps against
  120, the tile pins at 295.6 to 301.5 ps against the top's 330 ps share
  (`make flat-timing`, `make report-insertion`).
- The project's own checks on run 97's build: router DRC zero, SLVT 20.6%
  of the top's cells, scan shift through all 41 chains, the four-state
  reset check, the port registers within 17.7 ps of their mean at SS (R16's
  30 ps, `make report-clocks`), the SRAM input transition within the 227 ps
  where the SRAM's tables end (204.7 ps at SS, 118.7 ps at FF,
  `make report-sram-slew`), and the hand-off views of both levels read back
  (26 of 26, `make handoff-check`). The tile's own checks passed in the
  release run on 2fb2c72: scan shift 4 of 4, utilization 66.83%, SLVT 11.0%
  and router DRC zero.
- Uncontended latency 152 cycles against 160.

What is open:

- The refine rate. The design refines below the locked 2.66 in some draws
  at every list length, and at lists of exactly 16 candidates in every draw,
  against the requirements' 8N/6 = 2.667. The lowest figures are 2.649 pairs
  a cycle on the sustained workload (lists of 16 to 32), 2.647 at lists of
  32 and 2.652 at lists of 64 to 96, and lists of 16 refine 2.553 to 2.599.
  The dispatch of each tile gives its secant units at most one pair every
  two cycles, so a free entry slot shown in the cycle after a dispatch
  passes empty while a pair waits, and returns 20 cycles later; which tile
  falls into this, and how often, depends on the draw. At lists of 16, 31
  usable slots held about 193 cycles also carry at most 2.57 pairs a cycle
  (specification, sections 4.1 and 4.3, runs/chu_refine_draws.rst). Listed
  in signoff/pending (`refine-rate`).
- Design review R15 is partly met: the SRAM clock pins lead their read
  registers by +11.0 to +48.2 ps at SS against about 40 ps; hold at the SRAM inputs is
  met.
- The flow's extraction and sign-off's differ by up to about 10 ps on the
  H-tree's long wires, which the 15 ps SLVT threshold covers rather than
  removes.
- The SRAM's timing and power views are typical only, so every figure that
  involves the SRAMs is an estimate (doc/integration.rst, section 8).
- Two lines of the reduction's port register, rtl/top/chu_reduction.sv lines
  195 and 196 (a held record of lanes 0 to 3 chosen), are never reached by
  the bench: the top's coverage is 99.85% of lines, 99.79% of branches against 90%, and no test
  drives that case.
- The limits of the hand-off views listed in doc/integration.rst, section
  10: one SPEF for all corners, no scan_mode arcs in the Liberty views,
  hand-off SDCs without comments, and a top LEF that obstructs M1 to M9.

## Targets and measured results

Tile figures come from the release run on commit 2fb2c72 (tile of run 60)
and top figures from the top's sign-off run on commit 2b9b2ab (run 97),
unless the last column names another run; runs/runs.csv holds each layout
run and runs/signoff.csv the recorded sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps at both levels | constraints |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | release run, tile |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | sign-off run, top |
| Tile setup and hold, every mode and corner | not negative | +18.8 ps, +8.1 ps | release run, tile |
| Top setup and hold, every mode and corner | not negative | +3.5 ps, +7.1 ps (54 of 54 items) | sign-off run, top |
| Sign-off DRC | none | none at either level, on the windows drawn (tile 60 of 299, top 951 of 4,753) | release run, tile; sign-off run, top |
| Router DRC violations | none | tile 0, top 0 | runs 60 and 97 |
| Flat setup and hold over both levels | not negative | +16.1 ps at SS, +7.2 ps at FF | `make flat-timing`, run 97 |
| Clock insertion, both levels, SS | at most 650 ps | 516.4 ps | `make flat-timing`, run 97 |
| Clock skew, both levels, SS | at most 120 ps | 80.1 ps | `make flat-timing`, run 97 |
| Insertion to each tile's clock pin, SS | at most 330 ps | 295.6 to 301.5 ps | `make report-insertion`, run 97 |
| Insertion inside the tile, SS | at most 270 ps | 201.1 to 227.2 ps | run 60 |
| Tile utilization | at most 68% | 66.83% | release run, tile |
| SLVT share | at most 25% | tile 11.0%, top 20.6% | `make vt-share`, runs 60 and 97 |
| Top IR drop | at most 2% | 1.65% on VDD, 1.85% on VSS | sign-off run, top |
| Tile IR drop | at most 1% | 0.56% | release run, tile |
| Tile power, sustained workload | 40 mW (estimate) | 99.29 mW | release run, tile |
| Block power, sustained workload | no limit set | 1,025 mW at TT, the tiles at 99.29 mW each and the SRAMs at their 6 mW estimate | sign-off run, top |
| SRAM clock lead, SS | about 40 ps (R15) | +11.0 to +48.2 ps | `make report-clocks`, run 97 |
| Port registers from their mean | at most 30 ps at SS (R16); sign-off 35.7 ps, 5% of the period | 17.7 ps at SS midway between early and late (own report); 18.3 ps at SS, 23.9 ps at FF (sign-off's clocks check) | `make report-clocks`, run 97, and the sign-off run, top |
| SRAM input transition | at most 227 ps, the SRAM tables' end | 204.7 ps at SS, 118.7 ps at FF | `make report-sram-slew`, run 97 |
| Refined pairs a cycle, sustained workload (lists of 16 to 32) | 8N/6 = 2.667 (locked bound 2.66) | lowest 2.649, below the bound in some draws (listed miss: one dispatch every two cycles at most, so a free entry slot passes empty while a pair waits); 2.6527 to 2.6658 over 400 draws of `make rates`, 8 below; 2.6646 in the sign-off bench's draw | `make rates` with 1,200 draws on a3d92e4, and draws made outside the project (runs/chu_refine_draws.rst); bench run workload |
| Refined pairs a cycle, lists of 32 | 8N/6 = 2.667 (bound 2.66) | lowest 2.647, missed in some draws and listed (the dispatch loss); 2.6511 to 2.6662 over 400 draws of `make rates`, 8 below | `make rates` with 1,200 draws on a3d92e4, and draws made outside the project (runs/chu_refine_draws.rst) |
| Refined pairs a cycle, lists of 64 to 96 | 8N/6 = 2.667 (bound 2.66) | lowest 2.652, missed in some draws and listed (the dispatch loss); 2.6551 to 2.6665 over 200 draws of `make rates`, 1 below | `make rates` with 1,200 draws on a3d92e4, and draws made outside the project (runs/chu_refine_draws.rst) |
| Refined pairs a cycle, lists of 16 | 8N/6 = 2.667 (bound 2.66) | 2.553 to 2.599, missed in every draw and listed (31 slots held about 193 cycles, and the dispatch loss); 2.5538 to 2.5974 over 200 draws of `make rates` | `make rates` with 1,200 draws on a3d92e4, and draws made outside the project (runs/chu_refine_draws.rst) |
| Uncontended latency | at most 160 cycles | 152 cycles | bench run latency |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release run, tile |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | sign-off run, top |
| Tile coverage, lines and branches | at least 90% | 100% | release run, tile |
| Top coverage, lines and branches | at least 90% | 99.85% of lines, 99.79% of branches (chu_reduction.sv lines 195 and 196 not reached) | sign-off run, top |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 93,738 routed | run 60 |
| Top cells of its own | 34,000 planned | 160,574 routed | run 97 |
| Scan chains | every chain shifts | tile 4 of 4, top 41 of 41 | `make scan-flush`, runs 60 and 97 |
| Hand-off views | every view reads back | 26 of 26 | `make handoff-check`, run 97 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks on both levels, the flow at full size through detailed routing and the
final stage at both levels (with the tile's GDS and views, and the top's
GDS), the early constraint checks on the placed databases, sign-off's grid
check on both routed levels and its macros check at the top, the
equivalence proof of each final netlist, the floorplan, final slack, router
DRC and wiring, tile utilization, scan shift and flat timing checks, the
SRAM input transition report, the refine-rate draws and the four-state
reset check, each with its bad input. It ends with a line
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
each tile's clock pin and flops), `make report-sram-slew` (the transition at
every SRAM input pin), `make rates` (48 draws of the sustained workload, 24
of lists of 16, 8 of lists of 32 and 4 of lists of 64 to 96, side by side in
the simulator; `RATE_DRAWS` and `RATE_JOBS` set others), `make LEVEL=chu
scan-flush`, `make bumps`, `make images`, `make units` (unit benches), and
`python3 tests/gen_cases.py` to regenerate the bench cases from the model
(`--out DIR --draw N` builds a draw of a run from another seed).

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
