# Lahnstein-SPE

Lahnstein-SPE is the covariance-shaping subspace projection estimator of a
64T64R massive-MIMO radio unit, one instance per 100 MHz carrier. For each
of 32 users it keeps an averaged 16x16 beam covariance, finds its four
dominant eigenvectors by a cyclic complex Jacobi decomposition, and projects
every new SRS channel estimate onto that subspace after removing the two
dominant directions of a paired interferer. It is built in ASAP7 at
983.04 MHz as a top level `spe_top` with four lane partitions `spe_lane`
(`u_lane0` to `u_lane3`) and one eigen partition `spe_eigen` (`u_eigen`),
with 14 SRAMs.

![Placed top level: four lanes along the north, the eigen partition in the south-east](runs/spe_top.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the
plan), `interface.rst` (ports, registers and exact arithmetic), the lane,
eigen and top chapters, `physical.rst` (floorplan, budgets, grid, scan),
`integration.rst`, `verification.rst` (the test plan) and
`design_review.rst`.

## Status

The design is **not signed off**. Every level is built at full size and
placed at 1017 ps, and the flow now has its clock tree, global and detailed
routing, fill and GDS stages (`make gds`), the hand-off views from the final
database, a `make signoff` target, and the own checks that the sign-off
command does not make. No level has reached GDS yet: the first detailed
routing of both partitions stopped on SRAM pins that lay off the M4 grid
(`runs/route-1.rst`), and the floorplan was corrected. The second routing
was still running when these figures were taken, so no `signoff run` of a
whole level exists, and `signoff/pending` lists what is open.

Closed:
- specification, interface, lane, eigen, top, physical and integration
  chapters, the verification plan and the design-review table;
- RTL of all three levels with `ROT_PIPES` = 1, the reference model, the unit
  benches of each level, and the top-level testbench (ten runs, all passing
  at e6eb614);
- signoff's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the
  top, and `--early` on every level;
- placement of every level with setup WNS within 30 ps of the period;
- the clock tree stage of every level and global routing without overflow
  (eigen -12.8 ps at e6eb614, run eigen-r2; top -16.8 ps on the partitions'
  clock-tree views, run top-cts-2);
- the four-state simulation (`make xcheck`) passes at e6eb614.

Open:
- detailed routing, fill, GDS, the final views and the `signoff run` of
  every level in both modes, flat timing on extracted parasitics, and the
  scan shift simulation on the routed netlists (it passed on the placed
  netlists once the left-over `scan_out` ties were removed by hand, and the
  flow now removes them);
- the size: about 287,000 placed cells against the specification's 122,000,
  and the clock trees add about 4,000 hold buffers at each partition and
  4,300 at the top;
- the partitions' registers see the clock 52 to 124 ps ahead of the top's
  (`make clock-report` fails, `runs/flat-timing.rst`), and the top's tree has
  about 180 ps of skew between gated and free branches;
- the top has three core-clock scan chains instead of the plan's two (24
  scan pins), because it has 4,801 core-clock flops;
- `egr_valid` and `egr_last` are gated by an asynchronously reset flag, so
  those egress ports are not register outputs;
- RTL freeze is not declared yet;
- the locked cell figures are twice the requirements' (listed in
  `signoff/pending`).

## Targets and measured figures

Figures from the commits named: bench, coverage and mutants from
`signoff run signoff/spe_top.toml --only lock,design,bench,coverage,mutants`
(bench at 45790b4 and again at e6eb614 with the same figures, mutants and
coverage at a5767a8); placement from the flow
runs in `runs/runs.csv` (lane-6, eigen-6, top-r4 at 5ced138), with ideal
clocks, scan flops, clock gates, 5% derates, 30 ps setup uncertainty and the
10% SRAM derate. Placement figures rest on the SRAMs' typical-only view and,
at the top, on the partitions' abstracts, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 983.04 MHz (1017 ps) | setup WNS lane -13.4 ps, eigen -28.1 ps, top -1.0 ps at placement | lane-6, eigen-6, top-r4 |
| hold at the fast corner | 0 ps | lane +0.5 ps, eigen -2.5 ps, top +4.1 ps at placement | same |
| latency, last ingress to last egress beat | 144 cycles | 136 | `FIGURE latency_cycles` |
| sustained interval per lane | 256 cycles | 147 | `FIGURE vector_interval_cycles` |
| decomposition | 65,536 cycles | 44,438 (`ROT_PIPES` = 1) | `FIGURE decomposition_cycles` |
| cells as placed | about 122,000 | 286,966 (4 x 55,095 + 45,577 + 21,009) | lane-6, eigen-6, top-r4 |
| SRAMs | 14 | 14 | RTL |
| SLVT share | 32% at each level | 12% to 19% at synthesis | `runs/synthesis.rst` |
| starting utilization | lane 54%, eigen 52% | 54%, 52% | floorplan check |
| top outline | 1.6:1 | 536.3 x 335.2 um | top-r4 |
| plain top channels | 12 um | 10 um | floorplan check |
| scan chains | 1,800 flops, lane room for 600 | longest 1,634 (lane), 1,601 (top); lane room 664 | floorplan check |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | signoff `coverage` |
| setup WNS at global route | 0 ps after routing | eigen -12.8 ps, top -16.8 ps (on clock-tree views) | eigen-r2, top-cts-2 at e6eb614 |
| static IR drop | 2% per rail | not run | |
| routing, DRC, LVS | clean | not run | |

## Running the tests

The test command is

    make ci

which `.ci/run` calls. It checks that the testbench's scripts are what the
model generates, runs the lane, eigen and top unit benches, runs
`signoff run signoff/spe_top.toml --only lock,design,bench,coverage,mutants`,
takes the lane through global placement with the flow's own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies, and the floorplan and scan targets), and runs
`signoff run --early` on every level. `make place` builds every level through
placement from the committed files, and `make check-floorplan` holds the
placed levels to the floorplan and scan targets.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; its verdict SIGNOFF PASS is the only
sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog (the scan
shift and four-state simulations), Python 3 and KLayout.

The own checks outside CI are `make scan-sim`, `make xcheck`,
`make targets-LEVEL`, `make clock-report`, `make flat-timing` and
`make check-floorplan`; `make signoff` builds every level to GDS, runs
`signoff run` on each and then these checks.
