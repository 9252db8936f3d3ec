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

The specification is in `doc/` (reStructuredText): `specification.rst` (the
plan), `interface.rst` (ports, registers and exact arithmetic), the lane,
eigen and top chapters, `physical.rst` (floorplan, budgets, grid, scan),
`integration.rst`, `verification.rst` (the test plan) and
`design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen as of e6eb614, with the
outlines in the table below. Every level now has a routed layout and a GDS,
and each has had a whole `signoff run` in both modes (`func`, `shift`) at
the slow, typical and fast corners. The partitions are routed without a
router violation (runs lane-r4 and eigen-r4, `runs/route-4.rst`). The lane
fails only `slack`: setup -22.7 ps in its multipliers and hold -5.7 ps at
one input port (run so-lane-2). The eigen partition fails `slack` (setup
-16.1 ps), `clocks` (clock slew 82.2 ps against 60 ps) and `electrical`
(data slew up to 392.5 ps against 320 ps) (run so-eigen-2).

The top's layout (run top-r6d) was placed on the partitions' earlier views
and its router stopped after four iterations with 1,260 violations, all in
the band under the lanes' pin edge (`runs/route-5.rst`). Its sign-off run
so-top-1 fails `routing`, `drc` and `lvs` (71 shorts) in that band, `slack`
(setup -163.5 ps, hold -39.3 ps), `clocks` (port-register skew 97.5 ps),
`electrical`, `ir` (7.2% drop inside the eigen partition against 1.5%),
`macros` (an abstract of the earlier views), `crossings` (the release flags
on the raw resets) and `levels` (the partitions' runs fail), and passes
`design`, `bench`, `coverage`, `mutants`, `equiv`, `gatesim`, `power` and
the rest. Flat timing across the levels on the final layouts misses setup by
246.9 ps and hold by 111.7 ps, and the scan shift simulation passes on the
routed netlists of every level. `signoff/pending` lists every miss with its
figure.

The top's clock tree had padded each branch with its own chain of delay
buffers, which cost 9,150 hold buffers and left the top's registers 82 to
222 ps behind the partitions'. The clock-tree stage now builds the top's
tree on one common buffer and balances it with the partitions' insertion
delay counted in (`runs/top-hold.rst`). Run top-cts-2 with it meets setup
and hold at the clock-tree stage with 3,373 hold buffers, and at global
routing reads setup -17.7 ps and hold +7.0 ps (top-r6: -94.6 and -13.8 ps).
It has not been routed in detail; its router's first iteration showed the
same crowding under the lanes' pins.

Since those runs, the partitions' flow spreads each pin group evenly along
its edge, puts a buffer at every port pin, repairs with a fanout bound of 24
and a data slew bound of 200 ps, splits clock leaves of more than 24
registers, and draws each M6 supply pin as one rectangle per VIA56 cut,
because the top's drop analysis fed each partition's current in at the
middle of its straps (the cause of so-top-1's 7.2%). The top's floorplan
keeps a 10 um strip under each lane free of cells (run top-band-1). The
top's global router reads every M6 gcell over a lane as full, reserved
tracks included, so the buses that the plan puts over the lanes run in the
band; thinner obstructions in the abstracts did not change that (run
top-band-2). At the top, the port release flags are
two-flop chains with an AHB wait state for a transfer taken before the
release, `egr_valid` and `egr_last` come straight from flops, and each egress
merge stage has its own grant copy (top unit bench 13 of 13 runs, sign-off's
design, bench, coverage and mutants pass). The timing ECO stage's router
read half a million violations because the stage extracted in its own
session, which rewrites every routed wire; the stage now extracts in a child
session, but its one run since was stopped at 20 GB in the router's second
iteration, so it stays off. The lane rebuilt with these changes (run
lane-r5, flow at 01ddf8d) routed without a violation and passes `clocks`,
`electrical`, `routing`, `lvs` and `macros` in a sign-off run on its layout
checks (so-lane-r5-part, drc and power not run), but its slack got worse
(setup -36.1 ps from an input into a clock-gate enable, hold -12.3 ps at an
input that had no port buffer) and its drop reads 0.505% against 0.5% at
the south edge of its core. The port buffers now go in before global
placement (run lane-pb-1, through placement only). The eigen partition's
rebuild (eigen-r5) was stopped in detailed routing. None of these changes
has been through a top layout or a whole sign-off run yet
(`runs/route-6.rst`).

Figures are from the lane-r4 and eigen-r4 layouts (flow at 579572c), the
top-r6d layout (flow at 8b51af8 through global routing, routed and finished at 755134c) and their sign-off
runs so-lane-2, so-eigen-2 and so-top-1 unless a run is named (lane-r5 and
so-lane-r5-part at 01ddf8d), and from the runs named in
`runs/`; the README, pending list and run records are at the commit that
carries them.

![Routed top level (run top-r6d), M1 and M6, from its GDS: four lanes along the north, the eigen partition in the south-east](runs/spe_top.png)
![Routed lane partition (run lane-r5), M1 and M6, from its GDS](runs/spe_lane.png)
![Routed eigen partition (run eigen-r4), M1 and M6](runs/spe_eigen.png)

Closed:
- specification, interface, lane, eigen, top, physical and integration
  chapters, the verification plan and the design-review table;
- RTL of all three levels with `ROT_PIPES` = 1, frozen as of e6eb614, with
  the reference model, the unit benches of each level and the top-level
  testbench (ten runs, all passing);
- coverage in CI: `make ci` runs signoff's `coverage` (90% of lines and
  branches) with `lock`, `design`, `bench` and `mutants` on the top;
- routing, fill and GDS of every level, and a whole `signoff run` of each
  (so-lane-2, so-eigen-2, so-top-1);
- the scan shift simulation on the routed netlists of all three levels (24
  chains at the top, `runs/route-5.rst`), and the SLVT, starting-utilization
  and channel targets on the final databases;
- flat timing and the clock report across the levels on the final layouts
  with extracted parasitics (runs flat-final-1 and clock-final-1);
- the top's bridge crossings and its unread `ahb_htrans[0]` listed in its
  configuration (checked on the top-r6d layout, run so-top-1-config);
- each SRAM clock pin behind a buffer of its own, and clock-wire buffering
  and register clock balancing in the partitions' clock-tree stage
  (`runs/clock-balance.rst`).

Open (each in `signoff/pending`):
- the top's layout: routing violations and shorts in the band under the
  lanes' pins, which the next placement must leave room in; a top rebuilt
  with the new clock-tree stage on the partitions' final views;
- timing: top setup -163.5 ps and hold -39.3 ps (so-top-1), flat setup
  -246.9 ps and hold -111.7 ps (flat-final-1), lane setup -22.7 ps and hold
  -5.7 ps, eigen setup -16.1 ps; the partitions' registers 82 to 222 ps
  ahead of the top's on the top-r6d tree;
- clock and data slew: eigen clock slew 82.2 ps and data slew 392.5 ps,
  top clock slew 193.2 ps and data slew 576.5 ps; top port-register skew;
- the top's static drop (7.2% inside the eigen partition against 1.5%);
- the release chains, the AHB wait state and the registered egress flags
  (RTL since 8187a2e and c9b2e57) have not been through a top layout, so
  `crossings` and the top's output setup still stand as failed in so-top-1;
- the timing ECO stage is off at every level: the cause of its router's
  half a million violations is fixed, but its one whole run since (lane-eco-5)
  was stopped at a 20 GB memory watch in the router's second iteration;
- the eigen partition's rebuilt clock tree is about 220 ps longer than
  eigen-r4's (46 buffers on its root wire, 533 delay buffers), with
  port-register paths 40.6 ps short at global routing (run eigen-r5); the
  cause was not found, and its routing was stopped;
- the size: about 287,000 placed cells against the specification's 122,000;
- the top has three core-clock scan chains instead of the plan's two (24
  scan pins), because it has 4,801 core-clock flops;
- the locked cell figures are twice the requirements'.

## Targets and measured figures

Bench, coverage and mutants come from signoff's own runs (the bench figures
again in so-lane-1 and so-eigen-1); layout figures from the runs named, as
listed in `runs/runs.csv` and `runs/signoff.csv`. Placement figures at the
top rest on the partitions' abstracts and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 983.04 MHz (1017 ps) | setup slack after routing: lane -22.7 ps, eigen -16.1 ps, top -163.5 ps; flat -246.9 ps | so-lane-2, so-eigen-2, so-top-1, flat-final-1 |
| hold at the fast corner | 0 ps | lane -5.7 ps, eigen +3.0 ps, top -39.3 ps; flat -78.8 ps (-111.7 ps at the slow corner) | same |
| port-register skew | 5% of the period (50.85 ps) | lane 29.7 ps, eigen passes, top 97.5 ps (slow) | so-lane-2, so-eigen-2, so-top-1 |
| clock slew (typical) | 60 ps | lane 43.3 ps, eigen 82.2 ps, top 193.2 ps | same |
| latency, last ingress to last egress beat | 144 cycles | 136 | `FIGURE latency_cycles` |
| sustained interval per lane | 256 cycles | 147 | `FIGURE vector_interval_cycles` |
| decomposition | 65,536 cycles | 44,438 (`ROT_PIPES` = 1) | `FIGURE decomposition_cycles` |
| cells as placed | about 122,000 | 286,966 (4 x 55,095 + 45,577 + 21,009) | lane-6, eigen-6, top-r4 |
| SRAMs | 14 | 14 | RTL |
| SLVT share | 32% at each level | lane 16.0%, eigen 11.1%, top 3.4% (final) | `make targets-LEVEL` on lane-r4, eigen-r4, top-r6d |
| starting utilization | lane 54%, eigen 52% | 54.0%, 51.6% | same |
| outline, die (core) at RTL freeze | held as a goal | lane 120.960 x 180.480 um (118.800 x 178.200), eigen 163.776 x 115.584 um (161.568 x 113.400), top 533.952 x 333.888 um (531.792 x 331.560) | lane-r2, eigen-r3, top-r5 |
| plain top channels | 12 um | 10 um | floorplan check |
| scan chains | 1,800 flops, lane room for 600 | longest 1,634 (lane), 1,601 (top); lane room 664 | floorplan check |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | signoff `coverage` |
| static IR drop | 0.5% in each partition, 1.5% at the top | both partitions pass; top 7.22% (VDD) inside the eigen partition | so-lane-2, so-eigen-2, so-top-1 |
| routing, DRC, LVS | clean | lane and eigen clean; top 1,167 routing violations, 118 DRC markers in seven rules and 71 shorts | so-lane-2, so-eigen-2, so-top-1 |
| power (typical) | none set | lane 37.6 mW, eigen 35.3 mW, top 194.2 mW with its partitions | so-lane-2, so-eigen-2, so-top-1 |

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
