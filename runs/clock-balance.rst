Clock latency balancing and clock-wire repair in the partitions
===============================================================

The routed partitions of runs lane-r3 and eigen-r3 failed the sign-off
command's clock check on port-register skew (95 and 144 ps against 50.85 ps)
and clock-pin slew (132.5 ps at 9 lane pins, 66.8 ps at 13 eigen pins,
against 60 ps at the typical corner), and the lane's worst setup path is a
free-clock register clocked 110 ps after the gated register that it feeds
(runs so-lane-1 and so-eigen-1, ``runs/signoff-1.rst``).

Where the arrivals go
---------------------

An OpenROAD session on the lane's final database (lane-r3, extracted SPEF,
slow corner) walked each register clock pin back to the clock port and
counted the tree builder's delay buffers (``delaybuf_*``, inserted by its
clock-gate balancing, CTS-0033) on the way:

================================ ======== ========= ===========
Registers below                  count    delaybufs mean (ps)
================================ ======== ========= ===========
``u_update.u_gate_write``        128      0         263.5
``u_update.u_gate``              1,208    0         283.4
``u_project.u_gate``             2,041    2         326.7
``u_output.g_beat[*].u_gate``    4 x 128  6         334 to 335
``g_vector[*].u_gate``           4 x 128  12        395 to 396
``u_gate_beat``                  138      12        400.2
free clock, SRAMs included       362      1 to 20   248 to 441
================================ ======== ========= ===========

The builder judged the update engine's gated trees the slowest and padded
every other branch towards them, but after the tree those trees are the
fastest: the arrivals spread from 248 to 441 ps over all 6,539 clock pins.

The same session found the lane's slew misses: ``u_writeback``'s gated clock
reaches nine registers at the south edge (y = 2 to 14 um) from a BUFx12f
leaf buffer at y = 98 um, over a 90 um wire.

Probes
------

Each probe ran the clock-tree stage's script up to the tree on the lane-r3
(or eigen-r3) placement, then the step named, in one OpenROAD session with
the stage's parasitic estimate (clock wires on M5), 1 thread. Latencies are
the late rising arrivals at every register and SRAM clock pin at the slow
corner; slack is before any timing repair.

=========== ========= ================================ ===== ===== ====== ===== ===== ===== ====== ======
Run         Level     Step after the tree              min   p5    median p95   max   slew  setup  hold
=========== ========= ================================ ===== ===== ====== ===== ===== ===== ====== ======
cts-probe-3 spe_lane  none (the stage as at 736dbe1)   263.3 293.7 334.8  395.1 435.4 111.9 -124.9 -96.9
cts-probe-3 spe_lane  clock gates swapped to ICGx4 LVT 264.8 287.7 304.1  389.2 421.4 113.7 -109.8 -137.9
cts-probe-4 spe_lane  balancing                        302.5 325.5 339.3  353.3 358.5 113.3 -86.5  -41.0
cts-probe-4 spe_eigen balancing                        353.4 358.5 380.9  394.8 407.0 66.4  -58.8  -45.5
cts-probe-5 spe_lane  clock-wire repair, balancing     303.3 336.7 353.7  363.0 366.7 66.1  -99.0  -43.6
=========== ========= ================================ ===== ===== ====== ===== ===== ===== ====== ======

All figures in ps; slew is the worst at any register or SRAM clock pin. The
eigen partition's arrivals before balancing spread from 335.9 to 517.2 ps
(p5 339.0, p95 453.2). The balancing removed 25 of the lane's 152 delay
buffers and added 13 BUFx4 (10 after the clock-wire repair) in front of 8
tree cells; in the eigen partition it removed 75 and added 2. In cts-probe-5
the worst register clock pin read 39.9 ps (the 66.1 ps are the SRAMs' own
clock pins behind their BUFx4), after ``repair_clock_nets -max_wire_length
40`` put 11 buffers on 7 clock wires. Setup TNS before repair: -7.45 ns
(cts-probe-3), -4.23 ns (cts-probe-4), -3.88 ns (cts-probe-5).

Swapping the clock gates for a stronger cell changed neither the spread nor
the slew and was not taken. The clock-tree stage now runs the clock-wire
repair and the balancing in each partition
(``flow/scripts/clock_balance.tcl``, called from ``flow/scripts/cts.tcl``).
The routed partitions of lane-r3 and eigen-r3 predate it.

Through global routing
----------------------

Run lane-r4 took the lane-r3 placement through the clock-tree and
global-route stages of 579572c (the clock-wire repair and the balancing in
the tree stage) at 3 threads, in a build folder of its own:

================= =========== =========== =========== ===========
Figure            lane-r3 CTS lane-r4 CTS lane-r3 GRT lane-r4 GRT
================= =========== =========== =========== ===========
setup WNS         -58.7 ps    -42.4 ps    -63.3 ps    -47.2 ps
setup TNS         -0.577 ns   -0.290 ns   -1.022 ns   -0.524 ns
hold WNS (fast)   -25.2 ps    +7.4 ps     +2.9 ps     +9.5 ps
hold buffers      4,256       3,616       4,602       3,780
instances         66,289      65,632                  66,277
overflow                                  0           0
================= =========== =========== =========== ===========

Figures from each stage's ``reports/*.json``; hold buffers are the
instances named ``hold*`` in each stage's database, counted by an OpenROAD
session (the resizer's own RSZ-0032 message gives far fewer: 95 and 349 for
lane-r3). The balancing removed 26 delay buffers and added 10. The worst path at lane-r4's global
route (an OpenROAD session on its database, slow corner) is no longer a
skewed one: launch and capture sit on the same gated tree of the projection
unit, whose leaves reach the launching register at 366 ps and the capturing
one at 300 ps (38 ps of it credited back as common-path pessimism), through
a 16x16 multiplier's carry chain of 985 ps, and the clock gates'
enables of ``u_output`` and ``u_readout`` follow at -35.0 and -24.8 ps.

Run eigen-r4 took the eigen-r3 placement through the same two stages at
579572c, 3 threads. The balancing removed 68 delay buffers and added 4
(arrivals 336 to 517 ps before it, 351 to 406 ps after, mean 377 and 370 ps):

================= ============ ============ ============ ============
Figure            eigen-r3 CTS eigen-r4 CTS eigen-r3 GRT eigen-r4 GRT
================= ============ ============ ============ ============
setup WNS         -41.0 ps     -9.9 ps      -13.1 ps     -3.3 ps
setup TNS         -0.425 ns    -0.010 ns    -0.123 ns    -0.004 ns
hold WNS (fast)   -38.0 ps     +9.9 ps      -2.6 ps      +9.5 ps
hold buffers                                5,343        4,092
instances         53,073       52,176                    52,384
overflow                                    0            0
================= ============ ============ ============ ============

Lane routed with the balancing
------------------------------

Run lane-r4 then went on from its global-route database through detailed
routing (12 threads: 8,354 / 1,122 / 756 / 16 / 0 violations over five
iterations) and the final stage, and the sign-off command judged it with
``signoff run signoff/spe_lane.toml --only slack,clocks -j 8`` (run
so-lane-r4-sc; a partial run, so no sign-off verdict):

===================================== ================ ================
Figure                                so-lane-1        so-lane-r4-sc
                                      (lane-r3)        (lane-r4)
===================================== ================ ================
setup, slow corner, func              -57.2 ps (39)    -22.7 ps (17)
output setup, slow corner             -2.5 ps          +6.5 ps
hold, fast corner                     +1.6 ps          -5.7 ps (2)
hold, typical corner                                   -0.2 ps (1)
port-register skew, slow (50.85)      95.1 ps          29.7 ps
clock-pin slew, typical (60)          132.5 ps         43.3 ps
register clock skew, slow                              75.4 ps
mean register clock arrival, slow     299.2 ps         314.3 ps
``clocks`` check                      FAIL             PASS
===================================== ================ ================

Endpoint counts that miss in brackets. The worst setup path is now inside
the projection unit's multipliers (``u_project.u_unit0.d_q[5]`` to
``u_m2.low[25]``), and the hold misses are at ``evw_data[102]``, an input
port, into ``u_writeback.sram_write_data[102]``. The lane-r4 database lives
in a build folder of its own; the committed flow rebuilds it with ``make``
from the clock tree on. Its views, GDS and a whole sign-off run, the eigen
partition's routing with the balancing, and the top on the new views, are
still to come.
