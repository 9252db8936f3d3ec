The top of this RTL routed and judged, and the changed lane's ECO on lane-r13 (runs top-r12, so-top-r12a to -c, eco-gain-9, top-eco-3, clock-r12, flat-r12)
=======================================================================================================================================================

The top's RTL of 6d58091 had reached global route in run top-r12
(``runs/rebuild-1.rst``). Its detailed route, timing ECO, final step and
GDS were run from that global route, and the late change's ECO on lane-r13
(eco-gain-9) from its route stage's database, both on the machine's 15
cores side by side.

Detailed route (top-r12)
------------------------

``make -o synth-spe_top -o grt-spe_top gds-spe_top BLOCK_VIEWS_READY=1``
(the router pinned at 11 threads, beside the lane ECO's repair at 8): the
router ended clean after its iteration 8, in 2 h 58 min, with 23,753,
2,439, 1,813, 232, 54, 23, 4, 4 and 0 violations after iterations 0 to 8.
The first three counts repeat those of the route that was stopped in the
previous session. The route stage's own report lists no violation.

Timing ECO and the port registers (so-top-r12a, so-top-r12b)
------------------------------------------------------------

The timing ECO (mode 3, 12 ps of setup margin) read setup -16.5 ps and
hold -5.7 ps on its own extraction of the routed top. The first pass swapped
539 cells and left +2.8 ps and +2.3 ps; it counted no late port register,
measuring from the mean over every pin that ``all_registers`` gives
(561.9 ps, the partitions' clock pins among them).

so-top-r12a (``signoff run signoff/spe_top.toml -j 10 --record`` on that
layout) failed the clocks check: port_skew/func/SS/clk 57.1 ps against
50.85 ps, ``u_scheduler.buffer[1][435]`` at 581.4 ps against the mean of
524.4 ps, 3 of 413 port registers over. The run was stopped there. The
ECO now takes the mean that the port budgets count from
(``mean_clock_arrival clk slow``, 524.4 ps on this layout); it then found
134 port registers over 45 ps and made 26 clock cells faster.

so-top-r12b (``-j 12``) on that layout failed in the same way (57.8 ps, the same
register, 3 of 413) and was stopped. A probe on the final database with
sign-off's parasitics showed why: the register is the last of a scan chain
and drives ``scan_out[22]`` through nine buffers, which sign-off times in
functional mode, and the ECO's list of port registers left out the scan
ports. With them counted (``flow/scripts/eco.tcl``, d262edb) the ECO found
137 port registers over 45 ps after the mean of 524.4 ps and made 33 clock
cells (the scheduler buffer's clock gate and the buffers below it among
them) faster; three stayed over 45 ps with no cell left to swap. Its data
swaps (91 slower, 394 faster, then 10 more) left setup +2.8 ps and hold
+3.3 ps on its own extraction, 522 cells swapped in all.

The final step's own report (the SPEF read once for both corners) reads
setup -10.2 ps and hold -3.1 ps; sign-off extracts each corner afresh
(below).

Sign-off (so-top-r12c)
----------------------

``signoff run signoff/spe_top.toml -j 12 --record`` on the final layout of
the ECO of d262edb (1 h 32 min, DRC on 368 of the die's 1,836 windows the
longest item, 5,365 s): **SIGNOFF FAIL on ``levels`` alone**; 28 checks
passed, among them clocks 16 of 16, slack 42 of 42, routing, DRC, LVS,
IR, power, rtl, equiv, gatesim and mutants.

================= =============================================
Check             so-top-r12c
================= =============================================
slack, setup      +2.8 ps (func, slow); shift +758.1 ps
slack, hold       +3.3 ps (fast, func and shift)
port skew         42.2 ps (at most 50.85 ps; mean 519.4 ps)
clock slew (TT)   34.6 ps
ir                0.62% (4.37 mV)
power             192.0 mW with the partitions
drc, lvs,         pass
routing
levels            fail (below)
================= =============================================

``levels`` failed both items: the partitions' runs so-lane-r13 and
so-eigen-r8 say PASS, but ``rtl/top/spe_top_ahb.sv`` changed after them
(at 6d58091), and it is among their runs' inputs, since a partition is
judged with the top bench. Their layouts and RTL are unchanged; they have
to be judged again at this commit before a whole run of the top can pass.
The run wrote its 18 figures to ``runs/signoff.csv`` (``--record``).

Own checks on top-r12
---------------------

- SLVT share (``make targets-spe_top``): 3.24% (1,124 of 34,736 cells;
  12,004 LVT, 21,608 RVT); the floorplan targets pass (core 531.8 x
  331.6 um, utilization 0.620, aspect 0.623).
- Scan shift simulation (``make scan-sim-spe_top``, final netlists of
  top-r12, lane-r13 and eigen-r8): SCAN SHIFT PASS, 24 chains, 267 clock
  gates, 1,906 shift cycles.
- Scan enable (``make scan-enable-spe_top``): fails as listed
  (``scan_en_top``): the top's shift SDC holds ``scan_en`` at 1, so 4,998
  enable pins are not timed from it at either corner.
- Clock report (``make clock-report CLOCK_STAGE=final``, run clock-r12):
  the partitions pass; the top fails at both corners. At the slow corner the
  top's registers see clk at a mean of 519.4 ps, and the partitions' clock
  pins lie from 186.5 ps (u_lane2) and 187.7 ps (u_lane1) to 234.5 ps
  (u_lane0), 215.6 ps (u_eigen) and 259.4 ps (u_lane3), 72.9 ps apart
  (62.6 ps on top-r10c). Their registers' offsets from the top's mean are
  +37.3 ps (u_lane0), -9.5 ps (u_lane1), -10.7 ps (u_lane2), +62.2 ps
  (u_lane3) and +65.6 ps (u_eigen) against 30 ps; at the fast corner u_lane3
  and u_eigen read +35.3 ps and +34.3 ps. The top's tree reaches the far
  partitions' pins later than the near ones, and the ECO's port-register
  swaps moved the top's mean 5 ps earlier.
- Flat timing: ``make flat-timing`` on the netlists and parasitics of so-lane-r13,
  so-eigen-r8 and so-top-r12c (run flat-r12): func setup -13.3 ps (TNS
  -417.6 ps) at the slow corner, from ``u_lane3/vout_valid`` into the
  egress port registers ``u_egress.u_port.egr_data[*]``; hold -18.2 ps (TNS
  -628.0 ps) at the fast corner in func and shift, from
  ``u_readout.u_end.out_data[66]`` (clock at 285.0 ps) into
  ``u_eigen/cov_word[66]`` (421.4 ps); func hold at the slow corner
  +20.2 ps and setup at the fast +140.6 ps; shift setup +603.4 ps and hold
  +18.7 ps at the slow corner, +867.4 ps setup at the fast. The shift run
  at the slow corner failed its scan enable count on the five partitions'
  ``scan_en`` pins, which are hierarchical pins when the partitions are
  read as netlists; with those left out (``flow/scripts/scan_enable.tcl``,
  34c44ca) it passes (flat-r12b): 37,816 of 37,816 enable pins timed from
  ``scan_en``, setup +603.4 ps; at the fast corner 37,816 of 37,816, hold
  +18.3 ps. The top's own check with the mended count still fails as
  listed (4,998 of 4,998 untimed).

The late change's ECO on lane-r13 (eco-gain-9)
-----------------------------------------------

``make -o final-spe_lane -o synth-spe_lane gds-spe_lane_eco`` from the
route stage's database of the previous session (router at 4 threads: 3
violations by its own count, 26,133 nets routed, 49,612 held). The repair
stage (``repair-spe_lane_eco``, 8 threads) ran its three rounds: the
router's checker over the whole layout in 30 um tiles listed 727, 713, 672
and 670 violations, of which 48, 28, 12 and 7 lie between two nets of
which the ECO routed at least one (3,398, 1,957 and 1,020 nets freed). The
final step's swaps took setup from -17.3 ps to +1.1 ps (200 cells) with
hold +7.7 ps on its own extraction, and its cone proof found 7,910 of 7,910
cone ends equal to the patched synthesis. ``make views-spe_lane_eco`` wrote
its views, one corner a session.

The top's ECO stage for four changed lanes (``make gds-spe_top_eco
BLOCK_VIEWS_READY=1 LAYOUTS_READY=1``, run top-eco-3) on top-r12 with
those views read setup -22.2 ps and hold -6.6 ps on the top's SPEF, and
its swaps (21 cells slower, 241 faster) left setup -20.4 ps (TNS
-1,119 ps) and hold +1.3 ps. The worst paths run from
``u_lane3/vout_valid`` into ``u_egress.u_port.egr_data[*]`` with every
top cell on them already SLVT. The changed lane's view gives
``vout_valid`` 528.6 ps from the clock pin against lane-r13's 506.4 ps: on
the extracted layouts its register ``u_output.vout_valid`` sees the clock
at 379.8 ps against 357.5 ps, since the leaf branch above it
(``max_length9243``, ``max_length9242``) drives 13 and 7 loads against 11
and 5, the ECO's new registers among them.

Not run
-------

The partitions' sign-off runs at this commit, which the top's ``levels``
needs, a whole top run after them, the sign-off of the changed lane
(eco-gain-9), of the eigen partition from the patched copy and of the top
with four changed lanes, and the own checks on the changed layouts were
not run.
