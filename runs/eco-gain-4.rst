Clock leaves and a checked held-wire route for the coefficient-gain ECO (run eco-gain-5)
========================================================================================

The changed layout of run eco-gain-4 (recorded at the end of "Repair rounds
after the coefficient-gain ECO route on lane-r12b") failed two
checks of its partial sign-off so-lane-eco-r9: ``clocks``, with 134.3 ps of
clock slew at 193 of 7,136 register clock pins at the typical corner against
60 ps, and ``routing``, with 27 router violations and 553 rule markers, 503
of them between held and newly routed wires. This run mends both at their cause and
takes the stage through lane-r12b's final layout again, at 4 threads, as

::

   make -o final-spe_lane -o synth-spe_lane synth-spe_lane_eco NUM_THREADS=4
   make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco eco-gain-spe_lane NUM_THREADS=4
   make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco -o eco-gain-spe_lane gds-spe_lane_eco NUM_THREADS=4

Clock slew of the new registers
-------------------------------

The edit hung each new register on the leaf net of an old register under
the same clock or gate, at most four to a leaf, and added no clock buffer.
The leaves that took them drove up to 20 registers spread over the gains'
area, and sign-off read

::

   fail slew/func/TT: 134.3 ps (at most 60), u_registers.gains[273]$_SDFFE_PP0P_/CLK; 193 of 7136 pins over

The edit now gives the new registers leaf buffers of their own, as the
clock-tree stage hangs the SRAMs and splits large leaves. The registers of
each clock or gate are split along the longer side into groups of at most
16 and at most 20 um across, and each group gets a BUFx8 at its centre whose
input is the net that feeds the nearest old leaf buffer of the same clock
or gate. A feed net takes at most two new buffers, so that the old leaves
on it keep about their clock arrival. The edit then reads the clock pin
slew of every register on its first global routes and stops if one is over
40 ps at the slow corner, the figure that the clock-tree stage keeps on its
placement estimate.

The check was seen to fail twice. Run on eco-gain-4's edited database
(old hook-up, placement estimate), it read 116.3 ps at
``u_registers.gains[266]`` with 288 of 7,136 pins over 40 ps, against
31.0 ps and none over on the signed-off lane-r12b. The first edit of this
run, with groups of 16 alone and the master of the nearest leaf buffer
(BUFx4 where that was a skew buffer), stopped on it:

::

   eco: 35 clock buffers for 543 new registers
   eco: register clock pin slew at most 56.0 ps (u_project.gain_operand[9]$_DFF_P_/CLK), 46 pins over 40 ps
   Error: eco_gain.tcl, 963 eco: clock pin slew over 40 ps at {u_registers.gains[285]$_SDFFE_PP0P_/CLK} ...

Probes on eco-gain-4's placement showed one group of 16 that spanned
32 x 33 um and BUFx4 leaves at 42.7 ps on their outputs. With the 20 um
span and a BUFx8 throughout, 43 buffers serve the 543 new registers (403 on
the free clock, 140 behind ``u_project.u_gate``). The second edit passed
the check on the placement estimate (35.1 ps) and then stopped with
``EST-0104`` at its first global-route estimate, so the check now reads the
global routes. The third edit read

::

   eco: 43 clock buffers for 543 new registers
   eco: register clock pin slew at most 38.0 ps (u_project.gain_index_first[1]$_DFF_P_/CLK), 0 pins over 40 ps

The rest of the edit is as in eco-gain-4: 543 registers and 7,435 gates
added, 8,466 cells added and 145 resized, no old cell moved, four chains
of 1,784, and 7,910 of 7,910 cone ends proved equal before placement and
after the stitch. Setup and hold on global routes after repair read
-19.3 ps and +10.2 ps (eco-gain-4: -16.2 and +9.4 ps). The edit took
15 min 26 s.

Router checks against held wires
--------------------------------

``flow/eco_route.py`` made each held net special, with its routed shapes
as special wires. The router does not rip up a special net, but it also
applies fewer rules to its shapes. The detailed router's own checker was
run on a 12 x 22 um window of eco-gain-4's final layout, (92, 98) to
(104, 120) um, with the 835 held nets that reach it presented four ways:

================================== ======= ======== ============ =======
Held nets as                       corner  end of   spacing,     all
                                   spacing line     width
================================== ======= ======== ============ =======
plain wires (as sign-off reads)    28      30       8            66
plain, FIXED and dont_touch        28      30       8            66
special wires                      0       7        2            9
special nets with plain wires      0       7        2            9
design obstructions                82      7        2            91
================================== ======= ======== ============ =======

So the checker leaves out corner spacing and most end-of-line rules
wherever one shape belongs to a special net. Obstructions raised the
corner-spacing count to 82, against 28 with plain wires, and still missed
the end-of-line rules. Sign-off reads the layout with plain wires and counted
434 corner-spacing and 59 end-of-line markers between held and routed nets.

The held nets therefore stay plain routed wires, and the router runs its
iterations one at a time (``detailed_route -single_step_dr`` and
``drt::step_dr``). Its rip-up mode 3 rips up and routes only nets without
wires. On a small block routed by the platform's flow (87 nets unrouted,
344 held, one thread) it gave

================================ ============== ================ =========
Steps                            violations     held nets moved  unrouted
================================ ============== ================ =========
mode 3 once                      35             0                0
mode 1 once (the stock mode)     95             171              0
mode 0 once                      0              0                87
mode 3, five times               35, 5, 6, 4, 4 0                0
mode 3, then mode 0 four times   35, 1, 0, 0, 0 12               0
================================ ============== ================ =========

The stage now runs three iterations in mode 3 (offsets 0, -2 and -5, as
the router's own first three) and three in mode 0, which rips up only the
nets at the remaining violations, held ones included, inside the router's
window. Held nets whose wires changed are counted and spliced back with the
routed ones. The repair rounds free whole nets near violations as before,
and route them the same way.

The route
---------

The route held 49,612 nets, freed 16,388 whose M1, V1 or M2 wires lie
on changed cells, and routed 26,133 (router at 4 threads, started at 21:52
UTC, under a memory watch at 20 GB):

=================== ============ ========= ============ ===================
Step                mode         time      violations   router peak
=================== ============ ========= ============ ===================
pin access                       11:40                  1.1 GB
track assignment                 0:22                   2.3 GB
iteration 0         3, offset 0  37:37     14,214       18.6 GB
iteration 1         3, -2        58:21     1,353        19.6 GB
iteration 2         3, -5        6:21      1,353        stopped at 20%
iteration 3         0, offset 0  14:52     35           19.6 GB
iteration 4         0, -1        0:59      1            19.6 GB
iteration 5         0, -2        0:00      1            19.6 GB
=================== ============ ========= ============ ===================

The memory watch read at most 20,040,612 kB resident, just under its
limit. Iteration 0 ends higher than with special wires (eco-gain-4: 10,669)
because the checks against the held wires now count, and iteration 1's
report lists 528 end-of-line keep-out, 414 spacing and 183 short markers.
The router moved 319 held nets at violations in iterations 3 to 5, which
were spliced back with the 26,133 routed ones. The one violation left is

::

   violation type: Metal Spacing
           srcs: net:VSS net:net6810
           bbox = (60.8250, 51.8230) - (60.8400, 51.8570) on Layer M3

Iteration 2 stopped at 20%, 6 min in, after

::

   [ERROR DRT-1231] Pin u_update.x_row_q\[1\]$_DFF_P_/SI does not have access point

Run step by step, the router logs that error inside the step and goes on,
so the route step saw a clean exit and did not retry. The step now reads
the log for errors as well; that change was made after this run and has
not run. Whether ``u_update.x_row_q[1]/SI`` is connected is left to
sign-off's ``opens`` item below.

The repair rounds did not run. Round 1 started at 00:04 UTC on the one
violation, and its session was stopped at once to leave time for the final
step and sign-off within this run, so ``reports/eco_route.json`` holds no
repair figures. The stage then ran on from the route's own
``routed.odb`` with
``make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco -o eco-gain-spe_lane -o route-spe_lane_eco gds-spe_lane_eco NUM_THREADS=4``.

Final step
----------

The final step swapped threshold voltages on the extracted layout as
before:

::

   eco_swap: before, setup -13.9 ps, hold 0.3 ps (extracted)
   eco_swap: after, setup 2.4 ps, hold 6.5 ps (extracted, 196 cells swapped, wires unchanged)

and the final netlist was proved equal to the patched synthesis at all
7,910 cone ends. The final step and GDS took 13 min 45 s.

================================ ============== ==============
Figure                           eco-gain-4     eco-gain-5
================================ ============== ==============
new clock leaf buffers           none           43
worst register clock pin slew,   116.3 ps       38.0 ps
slow corner, before routing      (placement)    (global routes)
nets held, freed, routed         49,747,        49,612,
                                 16,225, 26,015 16,388, 26,133
held nets moved by the router    none           319
router violations                27             1
router time, peak                1 h 24 min,    2 h 10 min,
                                 18.1 GB        19.6 GB
setup on global routes           -16.2 ps       -19.3 ps
setup, hold after the swaps      +2.7, +4.7 ps  +2.4, +6.5 ps
cells swapped                    163            196
================================ ============== ==============

The first final step of this run stopped in its extraction session with
``invalid command name "t_summary"``, because ``flow/scripts/eco_gain.tcl``
was edited while it ran. It was run again unchanged.

Sign-off
--------

The partial sign-off so-lane-eco-r10 ran from the patched copy as the
Makefile's ``signoff-spe_lane_eco`` rule runs it, with
``--only routing,clocks -j 3`` (23 min 25 s):

::

   FAIL  routing      5 of 7 items passed, 1144 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _47990_ and net7598 at 37.971 10.665 um
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net6810 at 60.833 51.840 um
   PASS  clocks       10 of 10 items passed, 1402 s

======================================= ================ ================
Item                                    so-lane-eco-r9   so-lane-eco-r10
======================================= ================ ================
clock pin slew, typical corner          134.3 ps, 193    29.5 ps, none
                                        pins over        over
port skew, slow corner (at most 50.85)  38.8 ps          32.3 ps
routing rule markers                    553              2
opens, shorts                           0, 10            0, 0
======================================= ================ ================

The worst clock pin is now an old register, ``u_writeback.held_slot[1]``,
as on the signed-off lane (28.9 ps, so-lane-r12b), and ``u_registers.gains``
no longer shows. Of the two routing markers, one is the router's own
violation left above. The other is a corner-spacing marker between the held
net ``_47990_`` and ``net7598``, a kept net that was routed again, which the
router's last count did not include. ``u_update.x_row_q[1]/SI`` is
connected, since no net is open. The verdict is SIGNOFF FAIL, on routing.

What failed or was not checked
------------------------------

- Sign-off's ``routing`` fails on two markers (above). The repair rounds
  were not run on this route: round 1 was stopped as it started, to leave
  time for the final step and sign-off, so the router's one violation
  (``net6810`` against VSS on M3) stays in the layout.
- The corner-spacing marker at (37.971, 10.665) um between ``_47990_`` and
  ``net7598`` was not in the router's count. Why the router missed it (for
  example at the edge of a window in its last iterations) was not traced.
- Iteration 2 of the router stopped on ``DRT-1231`` at
  ``u_update.x_row_q[1]/SI`` and the stage took the route as finished. The
  route step now fails or retries on such a log; that path has not run in
  the stage, only its condition on this run's and eco-gain-4's logs.
- The router moved 319 held nets at violations. Their timing is in the
  extracted figures above, but which of them were port or clock nets was
  not counted.
- The clock pin slew check reads the global routes. It was seen to fail on
  the first edit of this run (56.0 ps on the placement estimate) and, in a probe with the same
  commands, on eco-gain-4's edit (116.3 ps on the placement estimate).
  The port registers' clock arrival was not measured in the stage; only
  sign-off's port skew below reads it.
- The probes of the router's checks used its own checker on one
  12 x 22 um window and a small block of the platform's flow, not the
  lane's whole route.
- Only ``routing`` and ``clocks`` of sign-off ran on this layout. Its other
  checks (equiv, slack, drc, lvs, frozen and the rest), ``make eco-test``
  and the scan shift simulation of the changed chains were not run.

Second part of sign-off (run so-lane-eco-r10b)
----------------------------------------------

A further ``signoff run signoff/spe_lane_eco.toml -j 4 --only
drc,lvs,ir,antenna,grid,macros,rtl,crossings,corners,sdc,constrained,exceptions,power``
on the same layout, from ``build/eco``, took 27 min and passed every check
that it ran (antenna does not apply to the kit). The deck ran on 50 of the
die's 247 windows, and the RTL check proved all compare points but one,
which rests on 20,000 random cycles:

::

   PASS  lvs          7 of 7 items passed, 264 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  rtl          7 of 7 items passed, 1292 s
           note: not a full proof: 1 of 22166 compare points rest on 20000 random cycles (u_project.u_unit0.u_m1.low[26])
   PASS  drc          3 of 3 items passed, 1639 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   SIGNOFF PARTIAL spe_lane_eco (not signed off): 12 passed; not applicable: antenna

Not run on this layout: lock, design, bench, coverage, mutants, gatesim,
size, equiv, structure, frozen, placement, parasitics, slack and
electrical.
