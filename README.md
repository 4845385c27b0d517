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

Release 1.0: both levels are signed off. `chu_tile` and `chu` each print
SIGNOFF PASS in the release run on commit 2fb2c72, and the tag `v1.0` marks
the commit that records it. The design's sources, constraints, flow, scripts
and tests are the same at 2fb2c72 and at this commit; the commits between
them change documents, run records, signoff/pending and the list of steps in
`make signoff`.

The release run is `make signoff SIGNOFF_OPTIONS=--record` on a clean
checkout of commit 2fb2c72 with an empty build folder, from 22:54 UTC on
2026-12-24. It built both levels from their sources to GDS, with the DEFs of
run 60 (tile) and run 96 (top) byte for byte, then ran the whole sign-off of
each level:

- chu_tile: SIGNOFF PASS, 27 checks, recorded in runs/signoff.csv
  (signoff/reports/chu_tile.txt), from 23:14 to 00:46 UTC.
- chu: SIGNOFF PASS, 29 checks, recorded in runs/signoff.csv
  (signoff/reports/chu.txt). The first whole run of the top was stopped by
  the end of a session at 02:50 UTC on 2026-12-25 with no verdict; the top's
  step (`make LEVEL=chu TILE_REBUILD=0 THREADS=12 signoff-level
  SIGNOFF_OPTIONS=--record`) was run again in the same checkout and build
  folder from 04:16 to 08:52 UTC, and passed.

The project's own checks of `make signoff` then ran one by one in the same
build folder: scan shift, utilization, SLVT share and router DRC of both
levels, the four-state reset check, the SRAM input transition report and the
refine-rate runs at 2fb2c72, and all passed (the refine-rate runs with the
miss that signoff/pending lists). The flat timing check failed there on its
-0.4 ps, which signoff/pending at 2fb2c72 did not list yet, and passed with
that listed miss once the checkout was moved to commit e4e09fb (below).

Commit a471a8e is the one change of the RTL since its freeze (specification,
section 14.1): the issue logic counts open columns from a rotating first
column, so that column 3's tiles no longer run empty. With it the sustained
workload refines 2.6646 pairs a cycle against the locked 2.66, where the RTL
before it refined 2.632 (runs/chu_refine_rate.rst). Run 96 is the top built
on it.

Both levels are routed to GDS at full size on their frozen outlines at the
714 ps clock, with the outlines of specification section 8.4.1: the tile
229.824 x 121.500 um (27,923.6 um2) and the top 964.440 x 482.220 um
(465,072.3 um2), which the locked limits pin.
[signoff/pending](signoff/pending) lists two misses of the project's own
checks, below; it holds no row of the sign-off command's checks.

What is closed:

- The top's sign-off in the release run: SIGNOFF PASS, recorded in
  runs/signoff.csv, with setup +3.5 ps and hold +8.6 ps over every mode and
  corner (54 of 54), IR drop 1.65% on VDD and 1.85% on VSS against 2%,
  routing 6 of 6, LVS 7 of 7, the port registers within 18.3 ps of their
  mean at SS against 35.7 ps, 1,025 mW on the sustained workload, and each
  tile's own PASS read by the levels check (signoff/reports/chu.txt). As
  the sign-off command states in its notes: DRC ran its deck on 951 of the
  die's 4,753 windows (the tile's on 60 of 299) and does not judge the
  markers of 15 rules that the stock cells break; LVS traces the GDS's
  metal and vias to the cells' pins, since ASAP7 has no LVS deck, and takes
  the SRAMs as black boxes of their LEF pins.
- The tile's sign-off in the release run: SIGNOFF PASS, recorded in
  runs/signoff.csv, with setup +18.8 ps, hold +8.1 ps, 99.29 mW on the
  sustained workload, IR drop 0.56% and utilization 66.83% against 68%
  (signoff/reports/chu_tile.txt).
- The refine rate on the sustained workload of specification section 4.3:
  2.6646 refined pairs a cycle against the locked 2.66 in the sign-off bench,
  and 2.6637 at lists of 32 (`make rates`). Uncontended latency 152 cycles.
- The top's layout, run 96, which the release run rebuilt byte for byte:
  router DRC is zero, SLVT is 20.3% of the cells, scan shift passes through
  all 41 chains, and the four-state reset check passes (own checks in the
  release run's build folder).
- The top's clock on run 96: insertion 516.4 ps against 650 and skew 80.1 ps
  against 120 over both levels, the tile pins at 295.6 to 301.5 ps against
  the top's 330 ps share, and the port registers within 17.7 ps of their mean
  at SS (R16's 30 ps, `make report-clocks`).
- The transition at every SRAM input pin is within the 227 ps where the
  SRAM's tables end: 204.7 ps at SS and 118.7 ps at FF on run 96
  (`make report-sram-slew`).
- The hand-off views of both levels (`make handoff`), which
  `make handoff-check` reads back: 26 of 26 on run 96.

What is open:

- The refine rate at lists of exactly 16 candidates: 2.5796 pairs a cycle
  against the requirements' 8N/6 = 2.667 (run lists16, `make rates`). A ray
  of 16 holds its slot about 193 cycles when the secant units are saturated,
  and 31 usable slots then carry at most 31 x 16 / 193 = 2.57 pairs a cycle
  (specification, section 4.3). Lists of 16 to 32 refine 2.6646 and lists of
  32 refine 2.6637, within the locked 2.66. Listed in signoff/pending
  (`refine-rate:lists16`).
- Flat timing of both levels reads -0.4 ps setup at SS on one path inside
  the top's reduction, where the flat session's delay calculation adds a
  term for inputs that switch together that the flow's session on the
  routed database does not apply; sign-off's slack check passes every item.
  Listed in signoff/pending (`flat-setup`).
- Design review R15 is partly met: the SRAM clock pins lead their read
  registers by +11.0 to +48.2 ps at SS against about 40 ps; hold at the SRAM
  inputs is met.
- The flow's extraction and sign-off's differ by up to about 10 ps on the
  H-tree's long wires, which the 15 ps SLVT threshold covers rather than
  removes.
- The SRAM's timing and power views are typical only, so every figure that
  involves the SRAMs is an estimate (doc/integration.rst, section 8).
- Two lines of the reduction's port register, rtl/top/chu_reduction.sv lines
  195 and 196 (a held record of lanes 0 to 3 chosen), are never reached by
  the bench: the top's coverage is 99.85% of lines and 99.79% of branches
  against 90% (release run), and no test drives that case.
- The limits of the hand-off views listed in doc/integration.rst, section
  10: one SPEF for all corners, no scan_mode arcs in the Liberty views,
  hand-off SDCs without comments, and a top LEF that obstructs M1 to M9.

## Targets and measured results

Figures from the release run on commit 2fb2c72 unless the last column names
another run; runs/runs.csv holds each layout run and runs/signoff.csv the
recorded sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps at both levels | constraints |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | release run |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | release run |
| Tile setup and hold, every mode and corner | not negative | +18.8 ps, +8.1 ps | release run, tile |
| Top setup and hold, every mode and corner | not negative | +3.5 ps, +8.6 ps (54 of 54 items) | release run, top |
| Sign-off DRC | none | none at either level, on the windows drawn (tile 60 of 299, top 951 of 4,753) | release run |
| Router DRC violations | none | tile 0, top 0 | runs 60 and 96 |
| Flat setup and hold over both levels | not negative | -0.4 ps at SS (listed miss), +8.2 ps at FF | `make flat-timing`, run 96 |
| Clock insertion, both levels, SS | at most 650 ps | 516.4 ps | `make flat-timing`, run 96 |
| Clock skew, both levels, SS | at most 120 ps | 80.1 ps | `make flat-timing`, run 96 |
| Insertion to each tile's clock pin, SS | at most 330 ps | 295.6 to 301.5 ps | `make report-insertion`, run 96 |
| Insertion inside the tile, SS | at most 270 ps | 201.1 to 227.2 ps | run 60 |
| Tile utilization | at most 68% | 66.83% | release run, tile |
| SLVT share | at most 25% | tile 11.0%, top 20.3% | `make vt-share`, runs 60 and 96 |
| Top IR drop | at most 2% | 1.65% on VDD, 1.85% on VSS | release run, top |
| Tile IR drop | at most 1% | 0.56% | release run, tile |
| Tile power, sustained workload | 40 mW (estimate) | 99.29 mW | release run, tile |
| Block power, sustained workload | no limit set | 1,025 mW at TT, the tiles at 99.29 mW each and the SRAMs at their 6 mW estimate | release run, top |
| SRAM clock lead, SS | about 40 ps (R15) | +11.0 to +48.2 ps | `make report-clocks`, run 96 |
| Port registers from their mean | at most 30 ps at SS (R16); sign-off 35.7 ps, 5% of the period | 17.7 ps at SS midway between early and late (own report); 18.3 ps at SS, 23.9 ps at FF (sign-off's clocks check) | `make report-clocks`, run 96, and the release run, top |
| SRAM input transition | at most 227 ps, the SRAM tables' end | 204.7 ps at SS, 118.7 ps at FF | `make report-sram-slew`, run 96 |
| Refined pairs a cycle, lists of 16 to 32 | 8N/6 = 2.667 (locked bound 2.66) | 2.6646 | bench run workload |
| Refined pairs a cycle, lists of 32 | 8N/6 = 2.667 (bound 2.66) | 2.6637 | `make rates` |
| Refined pairs a cycle, lists of 16 | 8N/6 = 2.667 (bound 2.66) | 2.5796, missed (listed) | `make rates` |
| Uncontended latency | at most 160 cycles | 152 cycles | bench run latency |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release run, tile |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | release run, top |
| Tile coverage, lines and branches | at least 90% | 100% | release run, tile |
| Top coverage, lines and branches | at least 90% | 99.85% of lines, 99.79% of branches (chu_reduction.sv lines 195 and 196 not reached) | release run, top |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 93,738 routed | run 60 |
| Top cells of its own | 34,000 planned | 160,574 routed | run 96 |
| Scan chains | every chain shifts | tile 4 of 4, top 41 of 41 | `make scan-flush`, runs 60 and 96 |
| Hand-off views | every view reads back | 26 of 26 | `make handoff-check`, run 96 |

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
SRAM input transition report, the refine-rate runs at fixed list lengths and
the four-state reset check, each with its bad input. It ends with a line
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
every SRAM input pin), `make rates` (the runs lists16 and lists32 in the
simulator), `make LEVEL=chu scan-flush`, `make bumps`,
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
