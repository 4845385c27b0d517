# Hypostyle-CHU

Hypostyle-CHU is the hair-strand curve hit unit of a GPU ray-tracing core. It
stores one hair patch of 2,048 cubic Bezier segments, converted from
Catmull-Rom strands on its fill port, in sixteen SRAMs, takes rays with their
candidate segment lists, and returns the closest hit of each ray. The top
level `chu` holds the feeder, banks, crossbar, issue logic, reduction and
register ring; eight copies of the hardened tile `chu_tile` cull each ray and
segment pair and refine the survivors with two secant units. The target is
ASAP7 at 1.40 GHz (714 ps).

![Placed top level](doc/images/chu_place.png)

## Status

The design is not signed off: no level has given SIGNOFF PASS. Both levels
are synthesized and placed at full size on their designed floorplans at the
714 ps clock, which is the first milestone. Clock tree, routing, GDS and the
sign-off runs of every mode are the next work. Every known miss stands in
[signoff/pending](signoff/pending) with its figure.

What is closed, from the CI run on a clean checkout of commit 98221c3
(15 steps passed, 0 failed, 952 s):

- The bench passes on the RTL in Verilator and in the event simulator, and the
  sign-off command's lock, design, bench and mutants checks pass on both
  levels (SIGNOFF PARTIAL, since `--only` leaves the layout checks out).
- Both levels are placed at 714 ps at SS within the milestone's -36 ps: the
  tile at +16.3 ps (run 13), the top at -21.6 ps (run 14), see
  [runs/chu_place_m1.rst](runs/chu_place_m1.rst).
- The early sign-off checks (placement, sdc, constrained, exceptions) pass on
  the placed databases, the placed netlists are proved equal to the RTL
  netlists, and the floorplan, slack and four-state reset checks pass, each
  also seen to fail on its bad input.

What is open:

- No clock tree, routing, GDS or parasitics yet, so every check that needs
  them is listed in [signoff/pending](signoff/pending).
- The top's placed setup slack is -21.6 ps (TNS -183.6 ps, row
  `chu-place-setup`), and -40.9 ps after global route (run 15).
- The top's global route has 2,649 tracks of overflow, 2,286 of them at the
  center block (run 15); detailed routing has not been tried.
- The longest column bus takes 519 ps of the cycle on the top's side, beyond
  the 357 ps of the tile's port budget split (specification, section 9).
- The tile has 83,710 synthesized cells at N = 2, 2.2 times the planned
  38,000: N = 1 would come nearest 38,000 cells (65,526) but would refine
  1.33 pairs a cycle against the locked goal of 2.6, so N = 2 stands
  (specification, section 12).
- Mutants that survive (CI run on 98221c3): 2 of 30 overall and 3 of 20 in
  control logic at the tile, 3 of 30 and 5 of 20 at the top. The caught
  shares pass the check's thresholds, but each survivor is listed in the
  sign-off report and is open for a better test.

## Targets and measured results

Figures from the CI run on commit 98221c3 (the flow's placement equals runs
13 and 14, made from commit 6d3b9c2, to the last digit) and the sign-off
bench run in it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps from the first run | constraints |
| Tile placed setup slack at SS | within -36 ps (milestone) | +16.3 ps, hold +17.9 ps | run 13 |
| Top placed setup slack at SS | within -36 ps (milestone) | -21.6 ps, TNS -183.6 ps, hold +30.5 ps | run 14 |
| Top setup slack at global route | not negative | -40.9 ps | run 15 |
| Top global-route overflow | none | 2,649 tracks | run 15 |
| Refined pairs per cycle | at least 2.6 | 2.637 | bench, sustained run |
| Uncontended latency | at most 160 cycles | 152 cycles | bench, uncontended run |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 89,361 placed | CI flow |
| Tile flops | 17,000 planned | 28,102 | CI flow |
| Top cells of its own | 34,000 planned | 95,520 synthesized, 126,170 placed | CI flow |
| Tile utilization | 68% | 70.2% | run 13 |
| SLVT share | at most 25% | tile 9.2%, top 11.1% | runs 13 and 14 |
| Die | 2:1 | 891.0 x 445.5 um | run 14 |
| Signal nets across the spine's west cut | 3,467 bits estimated | 3,608 | run 14 |
| Routing, DRC, LVS, power, IR, clock tree | signed off | not run yet | signoff/pending |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and testbench checks on both
levels, the flow at full size through placement, the early constraint checks,
the mutants of both levels, the equivalence proof of each placed netlist, the
floorplan and placed-slack checks and the four-state reset check, each with
its bad input, and ends with a line `N passed, N failed`. It takes about 16
minutes on 15 cores.

Other targets: `make tile`, `make top`, `make place-all`, `make early-all`,
`make units` (unit benches), `make LEVEL=chu groute`, `make LEVEL=chu spine-cut`, `make images`, and `python3 tests/gen_cases.py` to regenerate the bench cases
from the model.

Required tools: the installed sign-off command `signoff` (the project's only
sign-off: a level is signed off only when it prints SIGNOFF PASS), OpenROAD,
Verilator, Python 3, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and arithmetic, `tile/` the tile, `top/` the top level |
| `model/` | Bit-exact Python reference model |
| `tb/`, `tests/` | Top-level testbench, generated cases, unit benches |
| `constraints/` | SDC of both levels by clock, interface and mode |
| `flow/` | One Tcl script a stage, settings by stage |
| `tools/` | Tool-specific make include, synthesis script, scripts and notes |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `doc/` | Specification, interface, review table, integration notes |
| `runs/` | Run table and run records |
