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

**spe_eigen is signed off** on layout eigen-r7, built by the committed flow:
its whole `signoff run` says SIGNOFF PASS (run so-eigen-r7: setup +4.5 ps,
hold +6.8 ps, port-register skew 43.8 ps, clock slew 28.4 ps, drop 0.45%).
**spe_lane is signed off** on layout lane-r12b: its whole run says SIGNOFF
PASS (run so-lane-r12b: setup +2.7 ps, hold +11.4 ps, port-register skew
34.2 ps, clock slew 28.9 ps, drop 0.345%, die 21,831 um2 as frozen). The
lane was built on its frozen outline by the flow of e2e5694 (lane-r12),
whose sign-off failed only the port-register skew (51.9 ps, so-lane-r12);
the timing ECO stage now swaps the clock cells of late port registers to
SLVT, and lane-r12b is lane-r12's routed database through that stage
(`runs/route-9.rst`). The top is **not signed off**. Layout top-r10
(flow of 1f72f21 on the lane-r12b and eigen-r7 views,
`runs/route-11.rst` and `runs/route-12.rst`) is the rebuild from placement
with the fixes read from so-top-r9: a buffer beside every clock pin more
than 30 um from its driver and larger clock gates where a gate drives its
registers itself, a hold margin of 20 ps at the top's clock-tree stage,
each partition's outline blocked on M1 to M4 in the top's route, one tie
cell for each tie load, and a clock-tree and scan stitch that keep
`u_request_sync` on `clk` and end no chain on its first stage. It routed
clean after 8 router iterations (2 h 41 min), and the timing ECO's mode 3
swapped 636 cells on it. Its whole run so-top-r10 says SIGNOFF FAIL.
The checks that failed in so-top-r9 on the flow faults, `equiv`, `rtl`,
`crossings`, `clocks` (slew), `electrical` and `drc` (368 of 1,836
windows), now fail only because nothing fails under their pending rows
any more, and those rows are removed; LVS, routing, power, IR, gatesim,
bench, coverage and mutants pass; port-register skew reads 50.1 ps against
50.85 ps and clock slew 47.9 ps against 60 ps. Slack stays open on setup,
-20.7 ps at 139 of 11,300 endpoints (from the input `egr_ready` to the
egress port registers, whose clock leaf comes 122 ps before the reference
register that the port budget counts from), and on hold, -2.6 ps at 9
shift-path endpoints at the fast corner.
Flat timing on the signed-off partitions and top-r10 (run flat-r10) reads
the same two misses (setup -21.9 ps, hold -2.6 ps), the top's scan shift
simulation passes (24 chains), and the clock report (run clock-r10) puts
u_lane1's and u_lane2's registers 36.1 and 39.0 ps before the top's mean at
the slow corner, against 30 ps.

Both signed-off partitions were built before these flow changes and those
of a60cf7f (`cts.tcl`, `scan.tcl`, `place.tcl`). The changes act at the
top, and for the partitions in ways that the release rebuild will show
(tie cells each at their load), but make counts the partitions' stages from
placement on as out of date; the top is built on their views with
`BLOCK_VIEWS_READY=1`.

The latest changes, each at a cause read in a report:
- the late change's repair rounds are a stage of their own
  (`repair-spe_lane_eco`) and start from the router's checker run on the
  whole layout in 30 um tiles, because the router's last count left out
  one of sign-off's two markers on eco-gain-5; they take the checker's
  violations between two nets of which the ECO routed one (35 of 743 on
  eco-gain-5, both of sign-off's markers among them), since on the
  signed-off lane the same checker lists as many of the rest
  (`runs/eco-gain-6.rst`);
- the top's clock-tree stage buffers far clock pins and sizes up clock
  gates that drive registers themselves, takes a 20 ps hold margin, and
  the top's route blocks each partition's outline on M1 to M4 (so-top-r9,
  `runs/route-11.rst`);
- the late change's edit gives its new registers clock leaf buffers of
  their own, and its route holds the kept nets as plain wires and routes
  one iteration at a time (so-lane-eco-r9, `runs/eco-gain-4.rst`);
- the partitions' abstracts draw each blocked M6 track as a shape of its
  own, since one shape across two tracks counted as wide and the top's
  router left 1,016 M6 spacing violations against it (top-r8); top-r9
  then routed clean (`runs/route-10.rst`);
- the clock-tree stage names a tree rooted at a port by its net, the scan
  stitch finds a synchronizer's first stage through its inverter, and each
  tie-cell load gets its own tie cell (so-top-r9);
- the late change's scan stitch moves only the part of a scan path that
  feeds nothing else (its final netlist proof found a hold buffer shared
  with a data path), its final step swaps threshold voltages on the routed
  layout, and its route has repair rounds (`runs/eco-gain-3.rst`);
- the lane's floorplan sets the core frozen with the RTL, and the lane was
  built on it (`runs/route-9.rst`);
- the timing ECO stage (mode 3) swaps the clock cells of port registers
  more than 45 ps after the mean to SLVT before its data-path swaps, since
  the lane's write-back port registers came 52 ps late once routed
  (so-lane-r12);
- the top's clock gates move beside their registers after placement and
  beside their tree roots after the tree is built, the top's clock wires get
  repeaters every 100 um, and early port registers get a delay buffer
  (run top-r7 read the write-back and scheduler registers 82 to 114 ps
  late, `runs/top-clock-1.rst`);
- the late change's ECO stage proves its copied logic equal to the patched
  synthesis, the patch registers the selects in front of the projection,
  and its router holds the kept wires (`runs/eco-gain-2.rst`, no routed
  layout yet);
- the top's ECO stage for four changed lanes and its sign-off configuration
  (`flow/scripts/eco_gain_top.tcl`, `signoff/spe_top_eco.toml`, run
  top-eco-1 on stand-in layouts);
- earlier (`runs/route-8.rst`): the SDC read again on estimated or
  extracted wires, threshold-voltage swaps both ways, the lane's registered
  dither and 500 ps clock-gate enable budget, CI side by side, the mutant
  survivors examined, the hand-off views target.

The late change is specified (coefficient gains, Q2.10 per user and
coefficient) and written as an RTL and test patch in `eco/` with its design
review; `make eco-test` passes on the patched copy (latency 135 cycles, run
eco-test-3). Its ECO on the signed-off lane-r12b reaches a changed layout
with its GDS (run eco-gain-5, `runs/eco-gain-4.rst`): the netlist is
proved equal to the patched synthesis before placement, after the scan
stitch and in the final layout (7,910 of 7,910 cone ends), the new
registers hang on 43 clock leaf buffers of their own, the router checks
its new wires against the held ones as plain wires (as special wires it
skipped corner-spacing and end-of-line checks against them), and the final
step's threshold-voltage swaps give setup +2.4 ps and hold +6.5 ps. Its
sign-off run so-lane-eco-r10 failed routing on 2 markers (553 on
eco-gain-4), one router violation against VSS and one corner-spacing
marker that the router did not count. The repair rounds now start from the
router's checker on the whole layout; run eco-gain-6 (`runs/eco-gain-6.rst`)
took eco-gain-5's route through one round, which removed the
corner-spacing marker from the check and left `net6810` against VSS, and
whose layout went on by hand to the final step (setup +2.7 ps, hold
+6.0 ps, 7,910 of 7,910 cone ends proved) and its GDS, since the second
round could not end in time. Its whole sign-off run so-lane-eco-r11 passes
27 checks, among them slack (setup +2.7 ps, hold +6.0 ps), clocks, equiv,
frozen, drc, lvs, ir, gatesim, bench and mutants, and fails routing on 2
markers, `net6810` against VSS and a corner-spacing marker between two ECO
nets at (55.343, 36.612) um, and `record`, because the patched copy in
`build/eco` carries no `runs/signoff.csv`; the changed lane is not signed
off.

Figures are from the runs named; eigen-r7 and so-eigen-r7 are in
`runs/route-8.rst`, lane-r12, lane-r12b and so-lane-r12b in
`runs/route-9.rst`, top-r9 and so-top-r9 in `runs/route-10.rst`, flat-r9
and top-r10's clock-tree and global-route stages in `runs/route-11.rst`,
top-r10's route, so-top-r10, flat-r10 and clock-r10 in `runs/route-12.rst`,
eco-gain-6 in `runs/eco-gain-6.rst`. The
README, pending list and run records are at the commit that carries them.

![Routed top level (run top-r10), M1 and M6, from its GDS: four lanes along the north, the eigen partition in the south-east, the buses on M6 in the band below the lanes](runs/spe_top.png)
![Routed lane partition (run lane-r12b), M1 and M6, from its GDS](runs/spe_lane.png)
![Routed eigen partition (run eigen-r7), M1 and M6, from its GDS](runs/spe_eigen.png)

Closed:
- specification, interface, lane, eigen, top, physical and integration
  chapters, the verification plan and the design-review table;
- RTL of all three levels with `ROT_PIPES` = 1, with the reference model,
  the unit benches of each level and the top-level testbench; the lane's
  RTL changed last in 5a6586a (registered dither, reason so-lane-r8);
- coverage in CI: `make ci` runs signoff's `coverage` (90% of lines and
  branches) with `lock`, `design`, `bench` and `mutants` on the top;
- **sign-off of both partitions**: eigen (so-eigen-r7) and lane
  (so-lane-r12b) say SIGNOFF PASS, with the scan shift simulation (4 chains
  each) and the SLVT, utilization and floorplan targets on eigen-r7 and
  lane-r12b;
- the late change's specification, model, RTL patch and tests, with its
  design review (`eco/`, `make eco-test`);
- the hand-off views target (`make handoff-before`, `handoff-after`) and
  the integration notes;
- the surviving mutants of so-lane-r8 and so-eigen-r6b, examined one by one
  in the verification plan;
- the top's bridge crossings and its unread `ahb_htrans[0]` listed in its
  configuration (checked on the top-r6d layout, run so-top-1-config).

Open (each in `signoff/pending`):
- the top's sign-off: top-r10 (so-top-r10) misses setup by 20.7 ps at
  the egress port registers behind `egr_ready` (their clock leaf comes
  122 ps before the reference register of the port budget) and hold by
  2.6 ps at 9 shift-path endpoints at the fast corner (every other check
  passes once the eight pending rows that it no longer needs are gone);
  its buses run on M6 in the band below the lanes, not over them on the
  reserved tracks as planned;
- flat timing on the final layouts (run flat-r10 on top-r10: setup -21.9 ps
  at the slow corner, hold -2.6 ps at the fast, on the same top paths) and
  the clock report (run clock-r10 on top-r10: u_lane1's and u_lane2's
  registers sit 36.1 and 39.0 ps before the top's mean at the slow corner
  and 32.8 and 33.3 ps at the fast, against 30 ps; the partitions' clock
  pins spread over 62.6 ps); the top's scan shift simulation passes on
  top-r10 (24 chains, 267 clock gates);
- the ECO stage's routing modes (1 and 2), which have not ended a run;
- the late change's ECO on the lane's layout: its changed layout (run
  eco-gain-6) fails routing on 2 markers and `record` in its whole
  sign-off run so-lane-eco-r11 and passes the other 27 checks; its repair
  stage has not yet ended under make;
  the top with four changed lanes (its stage and configuration have run
  only on stand-in layouts, run top-eco-1); and release 1.0;
- eight mutant survivors that only the unit benches catch, which sign-off
  does not run;
- CI's three stage speed-ups (`runs/ci-time.rst`), held back until the next
  full rebuild;
- the size: about 295,000 placed cells against the first estimate of about
  122,000 (the specification's size table gives both per level);
- the top has three core-clock scan chains instead of the plan's two (24
  scan pins), because it has 4,801 core-clock flops.

## Targets and measured figures

Bench, coverage and mutants come from signoff's own runs (the bench figures
again in so-lane-1 and so-eigen-1); layout figures from the runs named, as
listed in `runs/runs.csv` and `runs/signoff.csv`. Placement figures at the
top rest on the partitions' abstracts and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 983.04 MHz (1017 ps) | setup slack after routing: lane +2.7 ps, eigen +4.5 ps, top -20.7 ps; flat -21.9 ps | so-lane-r12b, so-eigen-r7, so-top-r10, flat-r10 |
| hold | 0 ps | lane +11.4 ps, eigen +6.8 ps, top -2.6 ps; flat -2.6 ps (fast corner) | same |
| port-register skew | 5% of the period (50.85 ps) | lane 34.2 ps, eigen 43.8 ps, top 50.1 ps (slow) | so-lane-r12b, so-eigen-r7, so-top-r10 |
| clock slew (typical) | 60 ps | lane 28.9 ps, eigen 28.4 ps, top 47.9 ps | same |
| latency, last ingress to last egress beat | 144 cycles | 136 | `FIGURE latency_cycles` |
| sustained interval per lane | 256 cycles | 147 | `FIGURE vector_interval_cycles` |
| decomposition | 65,536 cycles | 44,438 (`ROT_PIPES` = 1) | `FIGURE decomposition_cycles` |
| cells as placed | first estimate about 122,000 | about 295,000 (4 x 55,803 + 46,338 + 25,553) | lane-r12, eigen-r7, top-r9 (as top-r8) |
| cells as synthesized | lane 69,000, eigen 57,000, top 33,000 (1.5 x the limits' `cells`) | 50,147, 42,882, 17,424 | so-lane-r12b, so-eigen-r7, top-r7 |
| SRAMs | 14 | 14 | RTL |
| SLVT share | 32% at each level | lane 12.4%, eigen 9.8%, top 3.4% (final) | `flow/check_targets.py` on lane-r12b and eigen-r7, `make targets-spe_top` on top-r6d |
| starting utilization | lane 54%, eigen 52% | 54.3%, 51.6% | same |
| outline, die (core) at RTL freeze | held as a goal | lane 120.960 x 180.480 um (118.800 x 178.200), eigen 163.776 x 115.584 um (161.568 x 113.400), top 533.952 x 333.888 um (531.792 x 331.560) | lane-r2, eigen-r3, top-r5 |
| plain top channels | 12 um | 10 um | floorplan check |
| scan chains | 1,800 flops, lane room for 600 | longest 1,650 (lane), 1,601 (top); lane room 600 | floorplan check |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | signoff `coverage` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.345%, eigen 0.45%; top 0.61% (VDD), 0.55% (VSS) | so-lane-r12b, so-eigen-r7, so-top-r10 (its `ir` logs) |
| routing, DRC, LVS | clean | lane, eigen and top clean (the top's DRC on 368 of its 1,836 windows) | so-lane-r12b, so-eigen-r7, so-top-r10 |
| power (typical) | none set | lane 37.4 mW, eigen 35.2 mW, top 192.0 mW with its partitions | so-lane-r12b, so-eigen-r7, so-top-r10 |

## Running the tests

The test command is

    make ci

which `.ci/run` calls. It checks that the testbench's scripts are what the
model generates, runs the lane, eigen and top unit benches, runs
`signoff run signoff/spe_top.toml --only lock,design,bench,coverage,mutants`,
takes the lane through global placement with the flow's own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies, and the floorplan and scan targets), and runs
`signoff run --early` on every level. `.ci/run` runs these side by side
with `make -j` (`CI_JOBS`, 6 by default), and `BENCH_JOBS`, `EARLY_LANE_JOBS`
and `EARLY_JOBS` give the signoff runs their cores. On 4 cores of the shared
build machine CI took 19.0 minutes (run ci-par-1) against 35.3 minutes one
target at a time (ci-serial-1); see `runs/ci-time.rst`.
`make place` builds every level through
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
`signoff run` on each and then these checks. `make eco-test` applies the
late change's patches in `eco/` to a copy under `build/eco/` and runs its
case check, the lane unit bench, the four-state check, and the top bench
with coverage and mutants on the changed RTL.

`make handoff-before` writes the hand-off views of every level (GDS, LEF,
Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of
each mode) to `build/handoff/before/`, and `make handoff-after` those of
the levels after the late change's ECO to `build/handoff/after/`, each with
a `MANIFEST` of the files and their sources; `make handoff` does both.
After a full build, `LAYOUTS_READY=1` takes the final layouts in `build/`
as they are. The integration notes describe the views.
