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

The design is not signed off: the tile gives SIGNOFF PASS, and the top does
not yet. Both levels are routed to GDS at full size on their frozen outlines at the 714 ps clock,
which is the second milestone's first pass. The RTL is frozen at commit
ac6d9c3 (specification, section 14.1), with the outlines of section 8.4.1:
the tile 229.824 x 121.500 um (27,923.6 um2) and the top 964.440 x 482.220 um
(465,072.3 um2). Every known miss stands in [signoff/pending](signoff/pending)
with its figure.

What is closed, from runs 20 and 21 and the tile's sign-off run (commit
01d8bb0); a clean checkout's CI flow rebuilt both layouts with the same
figures:

- The tile `chu_tile` is signed off: its whole sign-off run in every mode
  (func, shift, capture) at SS, TT and FF gives SIGNOFF PASS, with 26 checks
  passing (excerpt: [signoff/reports/chu_tile.txt](signoff/reports/chu_tile.txt)).
- Both levels route with no router DRC violation and no open or short in the
  router's wiring check, and reach GDS.
- The bench passes on the RTL and on the tile's netlists from random starts;
  the tile's coverage is 100% of lines and branches and 93.3% of its mutants
  are caught.
- Scan shift passes through all 4 chains of the tile and all 41 chains of the
  top (`make scan-flush`), the four-state reset check passes, and the SLVT
  share is 10.1% of the tile's cells and 20.3% of the top's.
- Each project check is seen to fail on its bad input under `tests/cases`.

What is open:

- The top is not signed off. Its routed setup slack is -87.2 ps at SS (TNS
  -2,339 ps, run 21): `hit_ready` into the hit output's skid register, the
  reduction's read of its port register and bank 3's SRAM inputs
  ([runs/chu_route_m2.rst](runs/chu_route_m2.rst)).
- Flat timing of the top with its eight tiles (`make flat-timing`): -63.3 ps
  inside the top at SS, 678.1 ps of clock insertion against 650 ps and 123.9
  ps of skew over both levels against 120 ps. Hold is met.
- The tile's final utilization is 68.47% against 68%: its frozen outline was
  sized from the previous pass's cell area, and the hold buffers of the scan
  shift paths came on top.
- The SRAM clock pins lead their read registers by -27.7 to +204.8 ps at SS
  against the 40 ps of design review R15, and the port registers lie up to
  66 ps from their mean (R16).
- The top's whole sign-off run on run 21 (started 03:56 UTC, not ended when
  this pass landed; partial excerpt
  [signoff/reports/chu.txt](signoff/reports/chu.txt)): design, bench,
  coverage, gatesim, size, structure, equiv, rtl, crossings, placement,
  macros, grid, power, parasitics, electrical and corners pass. Slack fails
  (setup -177.9 ps in func at SS from `scan_in[33]` to the first flop of a
  core chain, because the flow times the test ports at 10% of the period
  where func gives them 40%; hold -10.0 ps in shift and capture from `rst_n`),
  IR drop fails (8.87% against 2%, inside the south tiles, design review R17),
  and lvs failed on a GDS merge fault that placed the mirrored south tiles
  below the die, fixed in the merge since and not run again. Routing, DRC,
  mutants, clocks, sdc, constrained, exceptions, levels and record had not
  been judged.

## Targets and measured results

Figures from the runs named in the last column; runs/runs.csv holds each
run and runs/signoff.csv the recorded sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps at both levels | constraints |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | whole run on run 20 (01d8bb0) |
| Tile setup and hold, every mode and corner | not negative | +23.2 ps, +5.4 ps | tile sign-off |
| Top setup and hold at the final stage | not negative | -87.2 ps, +9.3 ps | run 21 |
| Router DRC violations | none | tile 0, top 0 | runs 20 and 21 |
| Flat setup and hold over both levels | not negative | -63.3 ps, +4.9 ps | `make flat-timing`, run 21 |
| Clock insertion, both levels, SS | at most 650 ps | 678.1 ps | `make flat-timing`, run 21 |
| Clock skew, both levels, SS | at most 120 ps | 123.9 ps | `make flat-timing`, run 21 |
| Insertion to each tile's clock pin, SS | at most 330 ps | 336 to 351 ps | `make flat-timing`, run 21 |
| Tile utilization | 68% | 68.47% | run 20 |
| SLVT share | at most 25% | tile 10.1%, top 20.3% | runs 20 and 21 |
| Tile power, sustained workload | 40 mW (estimate) | 89.1 mW | tile sign-off |
| Tile IR drop | at most 1% | 0.50% | tile sign-off |
| Refined pairs per cycle | at least 2.6 | 2.637 | bench, sustained run |
| Uncontended latency | at most 160 cycles | 152 cycles | bench |
| Tile coverage, lines and branches | at least 90% | 100% | tile sign-off |
| Tile mutants caught | 26 of 30 and 14 of 20 | 93.3% | tile sign-off |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 100,827 routed | run 20 |
| Top cells of its own | 34,000 planned | 157,955 routed | run 21 |
| Tile die | frozen, 2:1 top | 229.824 x 121.500 um | specification 8.4.1 |
| Top die | 2:1 | 964.440 x 482.220 um | specification 8.4.1 |
| Scan chains | every chain shifts | tile 4 of 4, top 41 of 41 | `make scan-flush` |
| Top sign-off | SIGNOFF PASS | not signed off: slack, IR and lvs fail, the rest of the run unfinished | whole run on run 21 |
| Top IR drop | at most 2% | 8.87% VDD, 8.03% VSS | top sign-off, run 21 |
| Tile power in the top's IR analysis | its own run's | 89.12 mW a tile | top sign-off, run 21 |

Every figure of run 21 comes from the flow as committed at a2acb01; later
commits change the checks, CI and documents, and the GDS merge (dc50253), which
moves the south tiles of the top's GDS to their places.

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
`make report-clocks`, `make LEVEL=chu scan-flush`, `make bumps`, `make
images`, `make units` (unit benches), and `python3 tests/gen_cases.py` to
regenerate the bench cases from the model.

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
