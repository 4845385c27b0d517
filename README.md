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

The design is not signed off yet at the top. The tile `chu_tile` gives
SIGNOFF PASS in its whole run on the rebuilt tile (27 checks, recorded in
runs/signoff.csv). The top `chu`'s whole sign-off run on run 87 (commit
27e0c74, started 18:45 UTC) had passed every check it had judged by 20:50 UTC
but slack, which it holds open at -6.1 ps on 7 of 56,314 endpoints, the
column 3 links into tiles 3 and 7. Run 91 (commit 1d1f1e8) adds a last
scripted step to the final stage that gives the cells on those paths their
SLVT twins, and reads +4.4 ps in the flow's timing and +5.0 ps in flat timing;
sign-off has not judged run 91 yet. Both levels are routed to GDS at full size
on their frozen outlines at the 714 ps clock. The RTL is frozen at commit
ac6d9c3 (specification, section 14.1), with the outlines of section 8.4.1:
the tile 229.824 x 121.500 um (27,923.6 um2) and the top 964.440 x 482.220 um
(465,072.3 um2), which the locked limits now pin. Every known miss stands in
[signoff/pending](signoff/pending) with its figure.

The figures below come from the tile of run 60 (commit 43625e1, rebuilt
unchanged at be9ed2d) and the top of runs 87 and 91.

What is closed:

- The tile's whole sign-off run: SIGNOFF PASS, setup +18.8 ps, hold +8.1 ps,
  88.37 mW, IR drop 0.51%, utilization 66.83% against 68% (the scan chains
  are restitched by clock leaf after the tree, runs/chu_tile_closure.rst).
- The top's static IR drop: 1.47% on VDD and 1.64% on VSS against 2% in the
  whole run on run 87, with every tile at its own 88.37 mW, since the top grid
  carries groups of M7 straps over each tile's strap middles
  (runs/chu_power_grid.rst).
- The top's clock: a designed trunk and H-tree to the eight tile clock pins,
  with the tree builder below one tap for the top's own registers
  (runs/chu_clock_tree.rst). Flat timing (`make flat-timing`) reads 551.7 ps
  of insertion against 650 and 69.4 ps of skew against 120. The tile pins
  arrive at 299.0 to 300.5 ps at SS against the top's 330 ps share, and each
  tile adds at most 227.2 ps against its 270 ps.
- Flat setup and hold on run 91: +5.0 ps at SS and +8.2 ps at FF, every mode.
- The column links run on M6 and M7, without a change to the RTL
  (runs/chu_column_links.rst). The top's nets are held to a transition limit
  of 320 ps, which the SRAM inputs share (worst 209 ps).
- The SRAM clock pins lead their read registers by -1.1 to +52.8 ps at SS
  (design review R15 asks about 40 ps), and the port registers lie within
  27.8 ps of their mean (R16, 30 ps), by `make report-clocks` on run 87.
- SLVT is 11.0% of the tile's cells and 19.6% of the top's. Scan shift passes
  through all 4 chains of the tile and all 41 of the top, the equivalence
  proofs and the four-state reset check pass, and router DRC is zero at both
  levels.

What is open:

- The top's sign-off verdict on run 91 and its record: runs/signoff.csv holds
  no row for the top until a whole run ends with `--record`
  (runs/chu_integration.rst).
- The tile's record row and the top's come from different commits
  (be9ed2d and 27e0c74), since the whole runs could not share one in this
  pass.

## Targets and measured results

Figures from the runs named in the last column; runs/runs.csv holds each
run and runs/signoff.csv the recorded sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock | 714 ps (1.40 GHz) | 714 ps at both levels | constraints |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | whole run on the tile of run 60 (be9ed2d) |
| Tile setup and hold, every mode and corner | not negative | +18.8 ps, +8.1 ps | sign-off slack check, run 60 |
| Top setup and hold at the final stage | not negative | +4.4 ps, +8.8 ps | run 91 (1d1f1e8) |
| Router DRC violations | none | tile 0, top 0 | runs 60 and 87 |
| Flat setup and hold over both levels | not negative | +5.0 ps, +8.2 ps | `make flat-timing`, run 91 |
| Clock insertion, both levels, SS | at most 650 ps | 551.7 ps | `make flat-timing`, run 87 |
| Clock skew, both levels, SS | at most 120 ps | 69.4 ps | `make flat-timing`, run 87 |
| Insertion to each tile's clock pin, SS | at most 330 ps | 299.0 to 300.5 ps | `make flat-timing`, run 87 |
| Insertion inside the tile, SS | at most 270 ps | 201.1 to 227.2 ps | run 60 |
| Tile utilization | at most 68% | 66.83% | run 60 |
| SLVT share | at most 25% | tile 11.0%, top 19.6% | runs 60 and 91 |
| Top IR drop | at most 2% | 1.47% VDD, 1.64% VSS | top's whole run on run 87 |
| Tile IR drop | at most 1% | 0.51% | tile's whole run, run 60 |
| SRAM clock lead, SS | about 40 ps (R15) | -1.1 to +52.8 ps | `make report-clocks`, run 87 |
| Port registers from their mean, SS | at most 30 ps (R16) | 27.8 ps | `make report-clocks`, run 87 |
| Refined pairs per cycle | at least 2.6 | 2.637 | bench, sustained run |
| Uncontended latency | at most 160 cycles | 152 cycles | bench |
| Tile coverage, lines and branches | at least 90% | 100% | tile sign-off |
| Tile cells (N = 2) | 38,000 planned | 83,710 synthesized, 93,738 routed | run 60 |
| Top cells of its own | 34,000 planned | 166,306 routed | run 87 |
| Scan chains | every chain shifts | tile 4 of 4, top 41 of 41 | `make scan-flush` |
| Top sign-off | SIGNOFF PASS | run 87: slack open at -6.1 ps, every other check judged by 20:50 UTC passing; run 91 not judged | whole run started 18:45 UTC |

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
