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

Status at the commit that carries this README. Three defects of the top's
RTL are mended since the top's layout of 9d4246e: the AHB slave no longer starts or
performs a transfer from its pins between the fall of `hresetn` and
`ahb_reset`, and keeps `ahb_hreadyout` high whenever `hresetn` is low; it
holds every transfer sampled while `ahb_released` is low, whichever edge
each flop on `hresetn` leaves reset at (the mark `early_transfer` follows
`ahb_released`); and an interferer burst decided before a table write is
looked up again after that write's clears (unit bench runs
`ahb_fall_write`, `ahb_fall_read`, `ahb_refall`, `ahb_release_skew`,
`ahb_power_up` and five `walk_*` runs, each failing on the old RTL; all 23
runs pass; `runs/rebuild-1.rst`). `scan_en` is now timed in the partitions'
shift mode (`make scan-enable`); at the top no sign-off mode can time it
(its 3.0 ns shift budget breaks the 1.0 ns bound of its paths into the
other clock domain, and the lanes need it 2.1 ns before `clk` in
functional mode), so flat timing times it in shift mode and the miss is
listed (`scan_en_top`). `make signoff`
counts the SLVT share on the changed lane and the top with four changed
lanes as well.

**Sign-off at this commit.** The partitions' RTL is unchanged. The build
machine was new and `build/` empty, so the partitions were built again from
the committed files (lane-r14 and eigen-r9: placement, clock tree, global
route and route counts figure for figure those of lane-r13 and eigen-r8)
and judged whole at this commit, with its top RTL and bench:
**spe_lane** SIGNOFF PASS (so-lane-r14, 28 checks, setup +3.2 ps, hold
+11.9 ps, port-register skew 27.8 ps in functional mode, shift setup
+3,862.1 ps with `scan_en` timed, drop 0.345%) and **spe_eigen** SIGNOFF
PASS (so-eigen-r9, 28 checks, setup +4.5 ps, hold +6.7 ps, port-register
skew 38.7 ps, shift setup +3,953.1 ps, drop 0.453%), both with `--record`
(`runs/rebuild-2.rst`).

**spe_top is not signed off at this commit.** The top of this RTL was laid
out again on those views with the new delay buffers at the partitions'
clock pins (run top-r13), and its route ended its ten iterations with 26
violations (M2 and M3 spacing, end-of-line and one short, all within a
35 x 13 um patch among the clock gates of the steering and pairing table),
so it has not been judged whole. The routed top before it, top-r12 at
d262edb (same RTL, without the new clock step), routed clean and passed
every check of its whole run but `levels` (so-top-r12c, `runs/route-15.rst`),
which failed only because the partitions' runs then predated the top's
RTL; it was not built again on this machine. The last signed-off tops,
so-top-r10c and the top with four changed lanes so-top-eco-r3, are of the
RTL of 9d4246e, which predates the mends above.

**spe_top_eco is not signed off at this commit.** The late change's ECO on lane-r14
(eco-gain-10) ended its repair with 5 violations in the router's checker
between two nets of which it routed one, and its final step reads setup
+3.2 ps and hold +8.7 ps on its own extraction, with all 7,910 cone ends
proved equal to the patched synthesis and an SLVT share of 14.05%;
it is judged whole from the patched copy: **spe_lane_eco** SIGNOFF PASS
(so-lane-eco-r13, 28 checks, setup +3.5 ps, hold +8.7 ps, port-register
skew 35.3 ps, drop 0.346%), and the eigen partition judged from the patched
copy **spe_eigen_eco** SIGNOFF PASS (so-eigen-eco-r2, 27 checks). The top's ECO stage for four changed lanes on top-r13
(top-eco-4) leaves setup -1.7 ps from `u_lane3` into the egress port
registers (top-eco-3: -20.4 ps from `u_lane3/vout_valid`) and hold -5.2 ps
from the input `ing_user[4]` on the top's SPEF; top-r13 itself is not
judged (above), so the top with four changed lanes is not either. The last
whole sign-off of the top with four changed lanes (so-top-eco-r3) was on
the RTL of 9d4246e.

Own checks on the layouts of this commit: the SLVT share is 12.45%
(lane-r14), 9.81% (eigen-r9) and 3.51% (top-r13). The clock report on the
final databases (run clock-r13, own extraction) puts the partitions'
registers within 12.9 ps of each other at the slow corner (top-r12: 76.3 ps
apart), but all 42.6 (u_lane3) to 55.5 ps (u_lane1) after the top's mean
of 551.9 ps, against 30 ps, and 16.1 to 30.8 ps (u_lane0) after it at the
fast corner: the global route's estimate, on which the step placed its
buffers, put the top's register tree 116.5 ps later and the partitions'
pins about 50 ps later than the extraction does, so it added no common
delay in front of the top's registers. Flat timing on the sign-off netlists and parasitics
(run flat-r13) misses setup by 21.5 ps at the slow corner from the input
`egr_ready` into the egress port registers, whose clock comes 55 ps before
the top's mean, and hold by 6.4 ps at the fast corner, in func and in
shift, at one endpoint from the top into `u_eigen` (top-r12: -13.3 and
-18.2 ps); shift mode times `scan_en` at all 37,816 enable pins. The
clock-tree step at the partitions' pins is to judge the top's mean on the
extraction's figures, not the global route's, and the top is to be routed
clean. The earlier stage `pins-spe_top` (`flow/clock_pins.py`), delay
buffers at the partitions' clock pins on the routed top, is in no target
that `make signoff` or CI runs; it ran at 80e0325 (runs clock-pins-1 to -4,
`runs/route-14.rst`). Release 1.0 has not been made.

The latest changes, each at a cause read in a report:
- the top's clock-tree and global-route stages put chains of buffers in
  front of the clock pins of the partitions that the tree reaches early
  (`flow/scripts/partition_clocks.tcl`), since the tree builder takes those
  pins for plain sinks and reached them 72.9 ps apart on top-r12; the late
  change's edit feeds no new clock buffer from the clock nets above a port
  register, since two such buffers put the changed lane's `vout_valid`
  22.2 ps later (eco-gain-9) (`runs/rebuild-2.rst`);
- the timing ECO counts late port registers from the mean that the port
  budgets use and counts the scan ports' registers (so-top-r12a and -b
  failed the clocks check at the register that drives `scan_out[22]`), and
  the scan enable count leaves out partitions read as netlists, whose
  `scan_en` pins lie on the hierarchy (flat-r12) (`runs/route-15.rst`);
- the AHB slave's request needs `ahb_released`, and `early_transfer` is
  the second stage of a reset synchronizer of its own that `hresetn`
  clears and whose first stage follows `ahb_released` (sign-off's
  crossings rule failed a single flop on the raw reset, trials xing-1 to
  -5); the refresh walk looks a partner up again when a
  clear meets its burst before the first word; `scan_en` is timed in shift
  mode in the partitions and, at the top, by flat timing in shift mode; the
  router's thread count is pinned per level
  (`runs/rebuild-1.rst`);
- the eigen partition has a configuration for the patched copy
  (`signoff/spe_eigen_eco.toml`), which the top with four changed lanes
  reads for `levels` (so-top-eco-r1 failed there); `make signoff` now also
  runs the late change's three configurations and the own checks on its
  layouts (`make clock-report-eco`, `flat-timing-eco`); the flat timing
  gives every clock gate's SE pin the case value 0 in shift mode, since
  OpenSTA passes no edge through a gate with SE at 1 (flat-r10c); the
  top's timing ECO keeps 12 ps of setup (flat-r10c: a lane-to-top path
  9.4 ps worse flat than on the lane's view); the stage `pins-spe_top`
  for delay buffers at partitions' clock pins is written but off
  (`runs/route-14.rst`);
- the timing ECO stage's mode 3 swaps clock buffers (`flow/scripts/clock_swap.tcl`)
  where a setup or hold miss has no data-path swap left, since the top's
  egress port registers missed setup through seven SLVT cells with their
  clock 122 ps early (so-top-r10, `runs/route-13.rst`); the ECO copy of
  the sources takes `runs/` along, for sign-off's record item
  (so-lane-eco-r11);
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
eco-test-3). Its ECO on the signed-off lane-r12b (edit, route, repair,
final and GDS stages, `runs/eco-gain-4.rst` to `runs/eco-gain-7.rst`)
proves its netlist equal to the patched synthesis before placement, after
the scan stitch and in the final layout, and signs off (so-lane-eco-r12).

Figures are from the runs named; eigen-r7 and so-eigen-r7 are in
`runs/route-8.rst`, lane-r12, lane-r12b and so-lane-r12b in
`runs/route-9.rst`, top-r9 and so-top-r9 in `runs/route-10.rst`, flat-r9
and top-r10's clock-tree and global-route stages in `runs/route-11.rst`,
top-r10's route, so-top-r10, flat-r10 and clock-r10 in `runs/route-12.rst`,
eco-gain-6 in `runs/eco-gain-6.rst`, top-r10c, so-top-r10c, flat-r10c
and clock-r10c in `runs/route-13.rst`, eco-gain-7, so-lane-eco-r12 and
top-eco-2 in `runs/eco-gain-7.rst`, so-eigen-eco-r1, so-top-eco-r3,
flat-r10c2, top-eco12-1, the clock-pins runs and the own checks on the
changed layouts in `runs/route-14.rst`, lane-r13, eigen-r8, their
sign-off runs, the crossings trials, lane-read-1 and top-r12's global
route in `runs/rebuild-1.rst`, top-r12's route, so-top-r12a to -c,
clock-r12, flat-r12, flat-r12b, eco-gain-9 and top-eco-3 in
`runs/route-15.rst`, lane-r14, eigen-r9, so-lane-r14, so-eigen-r9, the
trials pin-clock-1 and -2, top-r13, clock-r13, flat-r13, eco-gain-10,
so-lane-eco-r13, so-eigen-eco-r2 and top-eco-4 in
`runs/rebuild-2.rst`.
The README, pending list and run records are at the commit that carries
them.

![Routed top level (run top-r13, 26 router violations left), M1 and M6, from its GDS: four lanes along the north, the eigen partition in the south-east, the buses on M6 in the band below the lanes](runs/spe_top.png)
![Routed lane partition (run lane-r14), M1 and M6, from its GDS](runs/spe_lane.png)
![Routed eigen partition (run eigen-r9), M1 and M6, from its GDS](runs/spe_eigen.png)
![Routed lane partition after the late change (run eco-gain-10), M1 and M6, from its GDS](runs/spe_lane_eco.png)

Closed:
- specification, interface, lane, eigen, top, physical and integration
  chapters, the verification plan and the design-review table;
- RTL of all three levels with `ROT_PIPES` = 1, with the reference model,
  the unit benches of each level and the top-level testbench; the lane's
  RTL changed last in 5a6586a (registered dither, reason so-lane-r8);
- coverage in CI: `make ci` runs signoff's `coverage` (90% of lines and
  branches) with `lock`, `design`, `bench` and `mutants` on the top;
- sign-off of the partitions at this commit (so-lane-r14, so-eigen-r9),
  and of the top on the RTL of 9d4246e (so-top-r10c), with the scan shift
  simulation (4 chains in each partition, 24 at the top on top-r12) and the
  SLVT, utilization and floorplan targets on lane-r14, eigen-r9 and
  top-r13;
- the AHB slave's reset entry and release and the refresh walk's lookup
  after a table write, each with unit bench runs that failed before the
  mend;
- the late change's specification, model, RTL patch and tests, with its
  design review (`eco/`, `make eco-test`), and its ECO on the signed-off
  lane, which signs off at this commit on lane-r14 (so-lane-eco-r13, with
  the eigen partition from the patched copy, so-eigen-eco-r2), and at
  9d4246e with the top with four changed lanes (so-top-eco-r3);
- the hand-off views target (`make handoff-before`, `handoff-after`) and
  the integration notes;
- the surviving mutants of so-lane-r8 and so-eigen-r6b, examined one by one
  in the verification plan;
- the top's bridge crossings and its unread `ahb_htrans[0]` listed in its
  configuration (checked on the top-r6d layout, run so-top-1-config).

Open (each in `signoff/pending`):
- the top on this commit's RTL: top-r13's route left 26 violations and
  it is not judged; top-r12 (d262edb) passed every check of its whole run
  but `levels`, which the partitions' runs of this commit now meet; the top
  with four changed lanes on it, and the SLVT share, flat timing, clock
  report and scan shift simulation of the changed layouts (`top_relayout`);
- `scan_en` at the top is timed in no sign-off mode (`scan_en_top`);
- the top's buses run on M6 in the band below the lanes, not over them on
  the reserved tracks as planned; its hold margin is +3.3 ps;
- flat timing on the final layouts (run flat-r13 on top-r13: setup
  -21.5 ps at the slow corner from the input `egr_ready` into the egress
  port registers, hold -6.4 ps at the fast corner in func and shift into
  `u_eigen`) and the clock report (run clock-r13: the partitions'
  registers sit 42.6 to 55.5 ps after the top's mean at the slow corner,
  against 30 ps, within 12.9 ps of one another);
- the ECO stage's routing modes (1 and 2), which have not ended a run;
- flat timing and the clock report on the changed layouts (above), and
  release 1.0;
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
top rest on the partitions' abstracts and are estimates. The top's figures
are those of so-top-r12c on top-r12 (every check passed but `levels`),
the last top of this RTL that routed clean, and the SLVT share and flat
figures those of top-r13; the changed lane's figures are those of so-lane-eco-r13 at
this commit, and the top with four changed lanes' those of 9d4246e, whose
top RTL predates the mends above.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock | 983.04 MHz (1017 ps) | setup slack after routing: lane +3.2 ps, eigen +4.5 ps, top +2.8 ps; changed lane +3.5 ps, top with changed lanes +3.3 ps (9d4246e); flat -21.5 ps | so-lane-r14, so-eigen-r9, so-top-r12c, so-lane-eco-r13, so-top-eco-r3, flat-r13 |
| hold | 0 ps | lane +11.9 ps, eigen +6.7 ps, top +3.3 ps; changed lane +8.7 ps, top with changed lanes +0.8 ps (9d4246e); flat -6.4 ps (func and shift) at the fast corner | same |
| port-register skew | 5% of the period (50.85 ps) | lane 27.8 ps, eigen 38.7 ps, top 42.2 ps (slow); changed lane 35.3 ps | so-lane-r14, so-eigen-r9, so-top-r12c, so-lane-eco-r13 |
| clock slew (typical) | 60 ps | lane 28.9 ps, eigen 28.4 ps, top 34.6 ps; changed lane 33.1 ps | same |
| latency, last ingress to last egress beat | 144 cycles | 136 | `FIGURE latency_cycles` |
| sustained interval per lane | 256 cycles | 147 | `FIGURE vector_interval_cycles` |
| decomposition | 65,536 cycles | 44,438 (`ROT_PIPES` = 1) | `FIGURE decomposition_cycles` |
| cells as placed | first estimate about 122,000 | about 295,000 (4 x 55,803 + 46,338 + 25,553) | lane-r12, eigen-r7, top-r9 (as top-r8) |
| cells as synthesized | lane 69,000, eigen 57,000, top 33,000 (1.5 x the limits' `cells`) | 50,147, 42,882, 17,424 | so-lane-r12b, so-eigen-r7, top-r7 |
| SRAMs | 14 | 14 | RTL |
| SLVT share | 32% at each level | lane 12.45%, eigen 9.81% (final); top 3.51%; changed lane 14.05%; top with changed lanes not counted | `flow/check_targets.py slvt` (as `make targets-LEVEL` runs it) on lane-r14, eigen-r9, top-r13 and eco-gain-10 |
| starting utilization | lane 54%, eigen 52% | 54.3%, 51.6% | same |
| outline, die (core) at RTL freeze | held as a goal | lane 120.960 x 180.480 um (118.800 x 178.200), eigen 163.776 x 115.584 um (161.568 x 113.400), top 533.952 x 333.888 um (531.792 x 331.560) | lane-r2, eigen-r3, top-r5 |
| plain top channels | 12 um | 10 um | floorplan check |
| scan chains | 1,800 flops, lane room for 600 | longest 1,650 (lane), 1,601 (top); lane room 600 | floorplan check |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | signoff `coverage` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.345%, eigen 0.453%, changed lane 0.346%; top 0.62% (VDD) | so-lane-r14, so-eigen-r9, so-lane-eco-r13, so-top-r12c |
| routing, DRC, LVS | clean | lane, eigen, top and changed lane clean (the top's DRC on 368 of its 1,836 windows); top-r13's route left 26 violations | so-lane-r14, so-eigen-r9, so-top-r12c, so-lane-eco-r13, top-r13 |
| power (typical) | none set | lane 37.4 mW, eigen 35.3 mW, top 192.0 mW with its partitions; changed lane 38.8 mW | so-lane-r14, so-eigen-r9, so-top-r12c, so-lane-eco-r13 |

## Running the tests

The test command is

    make ci

which `.ci/run` calls. It checks that the testbench's scripts are what the
model generates, runs the lane, eigen and top unit benches, runs
`signoff run signoff/spe_top.toml --only lock,design,bench,coverage,mutants`,
takes the lane through global placement with the flow's own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies, the floorplan and scan targets, and `scan_en`
timed to every enable pin in shift mode), and runs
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
`make targets-LEVEL`, `make scan-enable`, `make clock-report`, `make flat-timing` and
`make check-floorplan`; `make signoff` builds every level to GDS, runs
`signoff run` on each and then these checks, then the late change's ECO
with `signoff run` on its three configurations (`spe_lane_eco`,
`spe_eigen_eco`, `spe_top_eco`, from the patched copy) and the same own
checks on its layouts (`make targets-spe_lane_eco`, `targets-spe_top_eco`,
`scan-enable-eco`, `clock-report-eco`, `flat-timing-eco`,
`scan-sim-spe_lane_eco`, `scan-sim-spe_top_eco`, `eco-xcheck`). `make eco-test` applies the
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
