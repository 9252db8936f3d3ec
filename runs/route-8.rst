Port budgets on estimated wires, threshold-voltage swaps for setup
==================================================================

The flow's input hold was 20 ps too kind
----------------------------------------

Sign-off failed the lane's hold by 14.0 ps at the fast corner, from
``evw_data[83]`` through its port buffer into the write-back port register
``u_writeback.sram_write_data[83]`` (run so-lane-r8), while the flow's own
analysis of the same routed database, extracted by the ECO stage, read
-0.7 ps for the whole lane and a positive slack on that path (run
eco-lane-r8). The port budgets count from the register whose clock arrival
is nearest the mean, and ``at_mean_arrival`` picks that register as the SDC
is read. The flow read the SDC right after the tree was built, or right
after loading a routed database, with no wire estimated yet. Sign-off reads
its SPEF first. The two picked different registers:

::

   sign-off, FF:  u_output.beats[253]$_DFF_P_/CLK              arrival 183.4 ps
   flow, fast:    u_writeback.sram_write_data[112]$_DFF_P_/CLK  arrival 202.9 ps

The same session with only the fast corner, the SDC read after the lane's
final SPEF, gives sign-off's figure to the picosecond:

::

   u_writeback.sram_write_data[83]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  248.61  234.62  -13.99 (VIOLATED)

Reading the SDC a second time after the SPEF gives the same, so a stage
can pick the register again once its wires are known. The clock-tree,
global-route, ECO and final stages now read the SDC again on the estimated
or extracted wires before they repair or report (7bdf09d). Every input
hold repair before this ran against a reference up to 20 ps late, which is
also why the lane's hold moved by 24 ps from global routing to sign-off
(runs lane-r8, so-lane-r8).

Threshold-voltage swaps for setup
---------------------------------

The lane's last setup miss, -8.3 ps at nine endpoints inside the update
engine (so-lane-r8), sits on paths whose cells are mostly RVT and LVT. The
ECO stage's mode 3, which swapped hold-short cells to a slower threshold
voltage, now also swaps setup-short cells to the next faster one, where
hold through the cell keeps 15 ps. Neither moves a cell or a wire.

============================ ============ ============ ============
lane-r8 routed, extracted    before       eco-lane-r8  eco-lane-r8b
============================ ============ ============ ============
SDC read                     before SPEF  before SPEF  after SPEF
setup                        -8.3 ps      +3.3 ps      +3.3 ps
hold                         -0.7 ps      -0.7 ps      -9.4 ps
hold before the stage                     -0.7 ps      -13.7 ps
cells made faster                         101          101
cells made slower                         3            59
============================ ============ ============ ============

The hold misses that remain are the input paths, whose two buffers are
already RVT. They need the hold repair at global routing with the right
reference, which the rebuilt lane gets.

The top on the new RTL and the reserved-track global route
----------------------------------------------------------

Run top-r7 took the top's present RTL (release chains, an AHB hold before
the release, egress valid and last from registers, one grant copy per merge
stage) and the flow of 7bdf09d to global routing on the lane-r8 and eigen-r6
views. Those are not the final views, so the run judges the top's own
changes and is not routed.

=============================== ============== ==============
Top, global route               top-r6         top-r7
=============================== ============== ==============
setup                           -94.6 ps       -11.0 ps
setup TNS                       -8.083 ns      -0.374 ns
hold                            -13.8 ps       +9.4 ps
hold buffers at this stage                     734
overflow                        0              0
M6 demand / resources                          134,441 / 1,510,248
=============================== ============== ==============

The egress grant paths that failed by 163.5 ps at sign-off (so-top-1) are
gone from the worst list. What remains are two kinds of path:

::

   PATH -12.9 egr_ready -> u_egress.u_port.space$_SDFF_PN1_/D (16 points)
   PATH -9.9 u_lane0/evw_ready -> u_writeback_bus.u_end.out_data[37]$_DFFE_PP_/D (28 points)

The second group (16 endpoints under 0 ps, placement estimate) starts at a
lane output whose arc in the lane's view is 524 ps after the lane's clock
pin, and ends at write-back end registers that see the clock about 85 ps
before the top's register mean (536 against 620 ps at the slow corner). The
top's balancing raises early registers at the clock-tree stage (its minimum
was 555 ps there), and the end registers fell back by global routing.

The global router read no overflow. Its M6 guides run 1,316 um over the
lanes, 69,070 um in the 25 um under their pin edge and 4,805 um elsewhere,
so the write-back and broadcast buses still run in the band, on M6 now
rather than M4 and M5.

The lane's update engine and its clock-gate enables
---------------------------------------------------

With the SDC read on estimated wires, lane-r9 (the flow of 4853346) read
-23.5 ps at global routing, worst from the update engine's step counter into
the difference adders:

::

   PATH -13.7 u_update.step[4]$_SDFF_PP0_/QN -> u_update.g_entry[3].difference_re[15]$_DFF_P_/D (60 points)

The path runs from the counter's flop through the word-index subtract, the
row and column compare, the index swap and the dither XOR into a
three-operand adder, 830 ps of logic that is SLVT already but for the flop,
and its launching register sees the clock 70 ps after the capturing ones.
It is the same path that failed sign-off on lane-r8 (-8.3 ps, so-lane-r8).
The dither of a step depends only on the step and on values latched when the
update starts, so it is now formed from the sequencer's next step and
registered (64 flops, 5a6586a). The lane and top benches, the lane unit
cases and the four-state check pass, and sign-off's equivalence check passes
between the new RTL and the previous netlist. The scan chains keep room for
exactly 600 flops.

lane-r10, built on that RTL, read -24.2 ps after its clock-tree stage at a
single endpoint, the enable of the readout port's clock gate:

::

   cov_rsp_ready (in)            978.7  (600 ps budget after the reference register at 378.7 ps)
   ... input buffer, NOR2, AO21, INV and five repeaters ...
                                1184.1   data arrival time
   u_readout.u_gate_port.u_icg   CLK at 238.8 ps, setup 68.4 ps
                                  -24.2   slack (VIOLATED)

The gate sees the clock 140 ps ahead of the reference and takes 68 ps of
setup, so a 600 ps budget leaves about 180 ps for the enable logic. Both
clock-gate enables of the lane (``vout_ready``, ``cov_rsp_ready``) now get
500 ps, and the run was stopped for lane-r11 on the new SDC (44428ce).

The partitions rebuilt by the committed flow
--------------------------------------------

Both partitions were built again from their floorplans by the flow as
committed (eigen-r7 on 7bdf09d, lane-r11 on 44428ce, the ECO stage of
5a6586a for both), so that ``make`` gives the layouts that sign-off judged.

================================ ================ ================
Stage                            eigen-r7         lane-r11
================================ ================ ================
clock tree: setup / hold         -7.1 / -12.0 ps  +0.1 / +10.0 ps
global route: setup / hold       -22.7 / +16.4 ps -15.4 / +11.4 ps
detailed route                   0 violations,    0 violations,
                                 7 iterations     6 iterations
ECO stage before: setup / hold   +2.7 / +6.8 ps   -6.6 / +7.3 ps
cells made faster                11               43
ECO stage after: setup / hold    +4.5 / +6.8 ps   +4.2 / +7.3 ps
================================ ================ ================

The eigen partition passed every check in a whole run (so-eigen-r7, SIGNOFF
PASS): setup +4.5 ps and hold +6.8 ps at the fast corner, port-register
skew 43.8 ps, clock slew 28.4 ps at the typical corner, drop 0.45%, 28 of
30 mutants caught. Its input paths from ``cov_valid`` and ``job_valid``,
which the flow now reads against the right reference, were the worst at
global routing and came out positive after routing.

The lane's whole run (so-lane-r11) passed 27 checks: setup +4.9 ps, hold
+7.3 ps, port-register skew 37.4 ps, clock slew 28.2 ps, drop 0.36%,
``electrical`` with the scan outputs buffered, ``sdc`` with the new
budgets, DRC, LVS, routing, gate-level simulation and 26 of 30 mutants. It
failed the outline goal:

::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 22051 (at most 21831)

The floorplan sizes the core from the cell area at 54% utilization, so the
64 flops of the registered dither and their cells grew the die by 1% (core
119.2 x 179.3 um against 118.8 x 178.2 um at RTL freeze). The outline, pins
and M6 reservation are fixed at RTL freeze, and the late change must keep
them too, so the floorplan has to take the frozen outline as given and the
lane be built again. That did not fit in this run's time.

Not run here: flat timing and the clock report (the top has no layout on
these views yet), and the top's own rebuild.
