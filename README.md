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

The design is not signed off. The tile `chu_tile` gives SIGNOFF PASS in its
earlier whole run; the top `chu` misses setup by 12.8 ps on two column links
in the flow's own timing, and its whole sign-off run on run 87 was still
running when these figures were written. Both levels are routed to GDS at
full size on their frozen outlines at the 714 ps clock. The RTL is frozen at
commit ac6d9c3 (specification, section 14.1), with the outlines of section
8.4.1: the tile 229.824 x 121.500 um (27,923.6 um2) and the top 964.440 x
482.220 um (465,072.3 um2), which the locked limits now pin. Every known miss
stands in [signoff/pending](signoff/pending) with its figure.

The figures below come from the tile of run 60 (commit 43625e1, rebuilt
unchanged at be9ed2d) and the top of run 87 (commit 27e0c74, the same layout
as run 86).

What is closed:

- The tile's utilization is 66.83% against 68%, since its scan chains are
  restitched by clock leaf after the tree (runs/chu_tile_closure.rst).
- The top's clock is a designed trunk and H-tree to the eight tile clock
  pins, with the tree builder below one tap for the top's own registers
  (runs/chu_clock_tree.rst). Over both levels, flat timing (`make
  flat-timing`) reads 551.7 ps of clock insertion against 650 and 69.4 ps of
  skew against 120. The tile clock pins arrive at 299.0 to 300.5 ps at SS
  against the top's 330 ps share, and each tile adds at most 227.2 ps against
  its 270 ps.
- Flat hold is met in every mode and corner (+8.2 ps at FF).
- The top's grid carries groups of M7 straps over each tile's strap middles.
  Sign-off's IR check on run 42's layout read 1.48% on VDD and 1.66% on VSS
  against 2% (runs/chu_power_grid.rst).
- The column links from the crossbar to the tiles run on M6 and M7, which
  took the worst link from -57.5 to -12.8 ps without a change to the RTL
  (runs/chu_column_links.rst). The top's nets are held to a transition
  limit of 320 ps, which the SRAM inputs share (worst 209 ps).
- The SRAM clock pins lead their read registers by -1.1 to +52.8 ps at SS
  (design review R15 asks about 40 ps), and the port registers lie within
  27.8 ps of their mean (R16, 30 ps), by `make report-clocks`.
- SLVT is 11.0% of the tile's cells and 19.5% of the top's. Scan shift passes
  through every chain, the four-state reset check passes, and router DRC is
  zero at both levels.

What is open:

- Top setup: -12.8 ps (TNS -69.8 ps) at SS in the flow's final timing and
  -12.7 ps in flat timing, on the links from column 3 into tiles 3 and 7 and
  one result lane of tile 7. The tile of run 60 clocks its flops earlier, so
  its view asks 94.7 ps of setup at the segment pins.
- The top's whole sign-off verdict and record (runs/signoff.csv holds no row
  for the top until that run ends with `--record`).
- The tile's whole run with `--record` on the rebuilt tile, which was still
  running when these figures were written.

## Targets and measured results

Figures from the runs named in the last column; runs/runs.csv holds each
run and runs/signoff.csv the recorded sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps at both levels | constraints |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (tile of run 20) | whole run at 7776e8b |
| Tile setup and hold, every mode and corner | not negative | +18.8 ps, +8.1 ps | sign-off slack check, run 60 |
| Top setup and hold at the final stage | not negative | -12.8 ps, +8.8 ps | run 87 (27e0c74) |
| Router DRC violations | none | tile 0, top 0 | runs 60 and 87 |
| Flat setup and hold over both levels | not negative | -12.7 ps, +8.2 ps | `make flat-timing`, run 87 |
| Clock insertion, both levels, SS | at most 650 ps | 551.7 ps | `make flat-timing`, run 87 |
| Clock skew, both levels, SS | at most 120 ps | 69.4 ps | `make flat-timing`, run 87 |
| Insertion to each tile's clock pin, SS | at most 330 ps | 299.0 to 300.5 ps | `make flat-timing`, run 87 |
| Insertion inside the tile, SS | at most 270 ps | 201.1 to 227.2 ps | run 60 |
| Tile utilization | at most 68% | 66.83% | run 60 |
| SLVT share | at most 25% | tile 11.0%, top 19.5% | runs 60 and 87 |
| Top IR drop | at most 2% | 1.48% VDD, 1.66% VSS | sign-off ir check on run 42 |
| Tile IR drop | at most 1% | 0.50% | tile sign-off, run 20 |
| SRAM clock lead, SS | about 40 ps (R15) | -1.1 to +52.8 ps | `make report-clocks`, run 87 |
| Port registers from their mean, SS | at most 30 ps (R16) | 27.8 ps | `make report-clocks`, run 87 |
| Refined pairs per cycle | at least 2.6 | 2.637 | bench, sustained run |
| Uncontended latency | at most 160 cycles | 152 cycles | bench |
| Tile coverage, lines and branches | at least 90% | 100% | tile sign-off |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 93,738 routed | run 60 |
| Top cells of its own | 34,000 planned | 166,306 routed | run 87 |
| Scan chains | every chain shifts | tile 4 of 4, top 41 of 41 | `make scan-flush` |
| Top sign-off | SIGNOFF PASS | not yet judged on run 87 | whole run started 18:45 UTC |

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
with its wire share and layers), `make LEVEL=chu scan-flush`, `make bumps`,
`make images`, `make units` (unit benches), and `python3 tests/gen_cases.py`
to regenerate the bench cases from the model.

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
