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

What is closed, from run 20 (tile), run 24 (top, rebuilt from 5cfccef with
the same figures) and the two whole sign-off runs of 2026-12-23:

- The tile `chu_tile` is signed off: its whole sign-off run in every mode
  (func, shift, capture) at SS, TT and FF gives SIGNOFF PASS with 27 checks
  passing (excerpt: [signoff/reports/chu_tile.txt](signoff/reports/chu_tile.txt)).
- The top's whole sign-off run on run 24 (08:11 to 12:17 UTC; excerpt
  [signoff/reports/chu.txt](signoff/reports/chu.txt)) ends SIGNOFF FAIL, but
  every check except slack, ir and record passes on the design: lock, size,
  structure, design, equiv, crossings, coverage, bench, rtl, placement, grid,
  gatesim, power, macros, parasitics, electrical, corners, mutants and goals
  pass, and routing, drc, lvs, clocks, sdc, constrained, exceptions and
  levels failed only on pending rows that no longer matched, since removed.
  Hold is met in every mode and corner.
- Both levels route with no router DRC violation and no open or short, and
  reach GDS. Scan shift passes through all 4 chains of the tile and all 41 of
  the top, the four-state reset check passes, and the SLVT share is 10.1% of
  the tile's cells and 20.8% of the top's. Flat skew over both levels is
  81.4 ps against 120.
- Each project check is seen to fail on its bad input under `tests/cases`.

What is open (every item stands in [signoff/pending](signoff/pending)):

- The top is not signed off. Setup misses by 63.8 ps in func at SS (234
  endpoints, TNS -3.714 ns), the crossbar's column 0 output registers into
  tile 0's segment inputs; the flow's own final figure is -57.5 ps.
- Static IR drop at the top is 4.21% on VDD and 3.90% on VSS against 2%, at
  the tiles, where the check sinks each tile's 127 mA at the middle of its
  M6 straps; the top's own cells lie within 0.88% (design review R17,
  [runs/chu_signoff_first.rst](runs/chu_signoff_first.rst)).
- The top's record check is open: runs/signoff.csv holds no row for the top
  until a whole run is made with `--record`.
- Flat timing (`make flat-timing`, run 24): setup -58.4 ps on the same link,
  hold -4.2 ps at FF inside the top's reduction, and 702.5 ps of clock
  insertion against 650 (the tiles' clock pins arrive at 397 to 421 ps).
- The tile's final utilization is 68.47% against 68%.
- The SRAM clock pins lead their read registers by -47.0 to +133.1 ps at SS
  against the 40 ps of design review R15, and the port registers lie up to
  36.3 ps from their mean at SS against R16's 30 ps (make report-clocks),
  though sign-off's clocks check passes.

## Targets and measured results

Figures from the runs named in the last column; runs/runs.csv holds each
run and runs/signoff.csv the recorded sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps at both levels | constraints |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | whole run on run 20, repeated at 7776e8b |
| Tile setup and hold, every mode and corner | not negative | +23.2 ps, +5.4 ps | tile sign-off |
| Top setup and hold at the final stage | not negative | -57.5 ps, +8.2 ps | run 24 (5cfccef) |
| Router DRC violations | none | tile 0, top 0 | runs 20 and 24 |
| Flat setup and hold over both levels | not negative | -58.4 ps, -4.2 ps | `make flat-timing`, run 24 |
| Clock insertion, both levels, SS | at most 650 ps | 702.5 ps | `make flat-timing`, run 24 |
| Clock skew, both levels, SS | at most 120 ps | 81.4 ps | `make flat-timing`, run 24 |
| Insertion to each tile's clock pin, SS | at most 330 ps | 397 to 421 ps | `make flat-timing`, run 24 |
| Tile utilization | 68% | 68.47% | run 20 |
| SLVT share | at most 25% | tile 10.1%, top 20.8% | runs 20 and 24 |
| Tile power, sustained workload | 40 mW (estimate) | 89.1 mW | tile sign-off |
| Tile IR drop | at most 1% | 0.50% | tile sign-off |
| Refined pairs per cycle | at least 2.6 | 2.637 | bench, sustained run |
| Uncontended latency | at most 160 cycles | 152 cycles | bench |
| Tile coverage, lines and branches | at least 90% | 100% | tile sign-off |
| Tile mutants caught | 26 of 30 and 14 of 20 | 93.3% | tile sign-off |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 100,827 routed | run 20 |
| Top cells of its own | 34,000 planned | 156,575 routed | run 24 |
| Tile die | frozen, 2:1 top | 229.824 x 121.500 um | specification 8.4.1 |
| Top die | 2:1 | 964.440 x 482.220 um | specification 8.4.1 |
| Scan chains | every chain shifts | tile 4 of 4, top 41 of 41 | `make scan-flush` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, IR and record open, the other failures stale pending rows | whole run on run 24 |
| Top IR drop | at most 2% | 4.21% VDD, 3.90% VSS | top sign-off, run 24 |
| Tile power in the top's IR analysis | its own run's | 89.12 mW a tile | top sign-off, run 24 |

Every figure of run 24 comes from the flow as committed at 5cfccef (the top's
feed points at 7776e8b); the tile's from a2acb01. Later commits change only
documents and records.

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
