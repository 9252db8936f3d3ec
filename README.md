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

![Placed top level (an earlier pass, run top-r4): four lanes along the north, the eigen partition in the south-east](runs/spe_top.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the
plan), `interface.rst` (ports, registers and exact arithmetic), the lane,
eigen and top chapters, `physical.rst` (floorplan, budgets, grid, scan),
`integration.rst`, `verification.rst` (the test plan) and
`design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen as of e6eb614, with the
outlines in the table below. Both partitions are routed without a router
violation, filled and streamed to GDS, and each has had a whole
`signoff run`, both rebuilt with the clock-tree balancing below (runs
lane-r4 and eigen-r4, `runs/route-4.rst`). The lane fails only `slack`:
setup -22.7 ps in its multipliers and hold -5.7 ps at one input port (run
so-lane-2). The eigen partition fails `slack` (setup -16.1 ps), `clocks`
(clock slew 82.2 ps at 22 register clock pins against 60 ps) and
`electrical` (data slew up to 392.5 ps against 320 ps, on a net with one
buffer and 95 loads) (run so-eigen-2). The top level has no
routed layout: its router leaves thousands of violations in one crowded
patch of the logic band (`runs/route-4.rst`), so `spe_top` has no GDS and
no `signoff run`, and the flat timing, the top's scan shift simulation and
the clock report across the levels have not run on final layouts.
`signoff/pending` lists every miss with its figure.

The partitions' clock-tree stage buffers clock wires over 40 um and evens
out the register clock arrivals that the tree builder's clock-gate balancing
spread over 170 to 180 ps (`flow/scripts/clock_balance.tcl`,
`runs/clock-balance.rst`); with it the lane passes the clock check
(port-register skew 29.7 ps, clock slew 43.3 ps). A timing ECO stage that
repairs hold on the routed database is in the flow but off at every level:
its repair works, but its detailed routing of the touched nets did not keep
to them (`flow/scripts/eco.tcl`, `runs/route-4.rst`).

Figures are from the lane-r4 and eigen-r4 layouts (flow at 579572c) and
their sign-off runs so-lane-2 and so-eigen-2 with the sign-off configuration
of 8b51af8, and from the runs named in `runs/`; the README, pending list and run records are at the commit that
carries them.

![Routed lane partition (run lane-r4), M1 and M6](runs/spe_lane.png)
![Routed eigen partition (run eigen-r4), M1 and M6](runs/spe_eigen.png)

Closed:
- specification, interface, lane, eigen, top, physical and integration
  chapters, the verification plan and the design-review table;
- RTL of all three levels with `ROT_PIPES` = 1, frozen as of e6eb614, with
  the reference model, the unit benches of each level and the top-level
  testbench (ten runs, all passing);
- coverage in CI: `make ci` runs signoff's `coverage` (90% of lines and
  branches) with `lock`, `design`, `bench` and `mutants` on the top;
- routing, fill and GDS of `spe_lane` and `spe_eigen`, with `routing`,
  `drc`, `lvs`, `equiv`, `gatesim`, `crossings`, `power`, `ir` and the rest
  passing in their sign-off runs, and the lane's `clocks` and `electrical`
  (so-lane-2, so-eigen-2);
- the scan shift simulation on both partitions' routed netlists (4 chains
  each, lane-r4 and eigen-r4 in `runs/route-4.rst`), and the SLVT and
  starting-utilization targets on their final databases;
- each SRAM clock pin behind a buffer of its own, balanced with the
  registers by the tree builder (`runs/route-2.rst`);
- clock-wire buffering and register clock balancing in the partitions'
  clock-tree stage (`runs/clock-balance.rst`), with which the lane passes
  `clocks`, and the eigen partition port-register skew, hold and its drop
  (so-lane-2, so-eigen-2).

Open (each in `signoff/pending`):
- the top: detailed routing, GDS, its `signoff run` in both modes, flat
  timing with extracted parasitics, the top's scan shift simulation on a
  routed netlist and the clock report across the levels. Its router leaves
  most of its violations in one 25 x 25 um patch of the logic band packed to
  72% with the configuration registers and their clock buffers
  (`runs/route-4.rst`), so its placement has to spread them first. The top
  so far was built on the partitions' clock-tree views
  (`BLOCK_VIEWS_READY=1`), while `make gds` builds it on their final views;
  at its global route the worst setup endpoints are the lanes' `scan_in`
  pins, fed straight from the top's ports over two buffers (-113.3 ps);
- setup at the slow corner: lane -22.7 ps in its multipliers (so-lane-2),
  eigen -16.1 ps in its eigenvector selection (so-eigen-2); hold at the fast
  corner: lane -5.7 ps at the input `evw_data[102]`;
- the eigen partition's clock slew (82.2 ps at 22 register clock pins of
  `u_angle`) and data slew (58 pins over 320 ps at the slow corner)
  (so-eigen-2);
- the timing ECO stage is off at every level: its repair, run alone on the
  lane, took hold from -7.4 to +5.0 ps with three buffers (run eco-probe-4),
  but its detailed routing read 556,899 violations at 30% of its first
  iteration (run lane-eco-2);
- the size: about 287,000 placed cells against the specification's 122,000,
  and 9,150 hold buffers in the top's clock tree (run top-r6);
- the partitions' registers were clocked 52 to 124 ps ahead of the top's in
  the earlier pass (run clock-cts-1), not measured again;
- the top has three core-clock scan chains instead of the plan's two (24
  scan pins), because it has 4,801 core-clock flops;
- `egr_valid` and `egr_last` are gated by an asynchronously reset flag, so
  those egress ports are not register outputs;
- the locked cell figures are twice the requirements'.

## Targets and measured figures

Bench, coverage and mutants come from signoff's own runs (the bench figures
again in so-lane-1 and so-eigen-1); layout figures from the runs named, as
listed in `runs/runs.csv` and `runs/signoff.csv`. Placement figures at the
top rest on the partitions' abstracts and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 983.04 MHz (1017 ps) | setup slack after routing: lane -22.7 ps, eigen -16.1 ps; top -94.6 ps at global routing | so-lane-2, so-eigen-2, top-r6 |
| hold at the fast corner | 0 ps | lane -5.7 ps, eigen +3.0 ps after routing; top -13.8 ps at global routing | same |
| port-register skew | 5% of the period (50.85 ps) | lane 29.7 ps, eigen passes (slow) | so-lane-2, so-eigen-2 |
| clock slew (typical) | 60 ps | lane 43.3 ps, eigen 82.2 ps | same |
| latency, last ingress to last egress beat | 144 cycles | 136 | `FIGURE latency_cycles` |
| sustained interval per lane | 256 cycles | 147 | `FIGURE vector_interval_cycles` |
| decomposition | 65,536 cycles | 44,438 (`ROT_PIPES` = 1) | `FIGURE decomposition_cycles` |
| cells as placed | about 122,000 | 286,966 (4 x 55,095 + 45,577 + 21,009) | lane-6, eigen-6, top-r4 |
| SRAMs | 14 | 14 | RTL |
| SLVT share | 32% at each level | lane 16.0%, eigen 11.1% (final) | `make targets-LEVEL` on lane-r4, eigen-r4 |
| starting utilization | lane 54%, eigen 52% | 54.0%, 51.6% | same |
| outline, die (core) at RTL freeze | held as a goal | lane 120.960 x 180.480 um (118.800 x 178.200), eigen 163.776 x 115.584 um (161.568 x 113.400), top 533.952 x 333.888 um (531.792 x 331.560) | lane-r2, eigen-r3, top-r5 |
| plain top channels | 12 um | 10 um | floorplan check |
| scan chains | 1,800 flops, lane room for 600 | longest 1,634 (lane), 1,601 (top); lane room 664 | floorplan check |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | signoff `coverage` |
| static IR drop | 0.5% in each partition, 1.5% at the top | both partitions pass | so-lane-2, so-eigen-2 |
| routing, DRC, LVS | clean | lane and eigen clean; top not routed | so-lane-2, so-eigen-2 |
| power (typical) | none set | lane 37.6 mW, eigen 35.3 mW | so-lane-2, so-eigen-2 |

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
