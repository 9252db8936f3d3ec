Second rebuild, partitions and the late change's lane judged at this RTL, and delay buffers at the partitions' clock pins (runs lane-r14, eigen-r9, so-lane-r14, so-eigen-r9, pin-clock-1, pin-clock-2, top-r13, clock-r13, flat-r13, eco-gain-10, so-lane-eco-r13, so-eigen-eco-r2, top-eco-4)
===============================================================================================================================================================================================================================================================================================

The build machine was new again and ``build/`` empty, so every level is
built again from the committed files with ``make``. The partitions' RTL and
flow are those of b9f1b47 but for the timing ECO script (``port_registers``
moved to ``flow/scripts/clock_swap.tcl``, no change in behaviour, and the
counts of d262edb and 7c51503, which lane-r13 and eigen-r8 predate) and the
clock-tree and global-route scripts, whose new steps act only at the top.
This machine ran the stages faster than the last one: the lane's route
took 30 min at 8 threads, the eigen partition's 1 h 6 min at 6 threads
(2 h 33 min for eigen-r8).

Partitions rebuilt (lane-r14, eigen-r9)
---------------------------------------

``make views-spe_lane gds-spe_lane`` and ``make views-spe_eigen
gds-spe_eigen``, side by side:

=============== ===================== ===================== ===================== =====================
Stage           lane-r13              lane-r14              eigen-r8              eigen-r9
=============== ===================== ===================== ===================== =====================
placement       -30.3 ps, hold +1.8   -30.3 ps, hold +1.8   -30.6 ps, hold -4.1   -30.6 ps, hold -4.1
clock tree      -0.3 ps, hold +8.2    -0.3 ps, hold +8.2    -7.1 ps, hold -12.0   -7.1 ps, hold -12.0
global route    -30.5 ps, hold +6.2   -30.5 ps, hold +6.2   -22.7 ps, hold +16.4  -22.7 ps, hold +16.4
route           clean after 7         clean after 7         clean after 7         clean after 7
timing ECO      441 cells swapped     24 clock and 439      11 cells swapped      11 data cells
                                      data cells swapped                          swapped
=============== ===================== ===================== ===================== =====================

The route counts repeat figure for figure (lane 13,122, 1,464, 1,040, 26,
11, 3 and 0 violations; eigen 15,748, 1,774, 1,145, 35, 3, 3 and 0). The
lane's timing ECO now counts its late port registers from the mean that
the port budgets use and counts the scan ports' registers too (d262edb,
7c51503): 139 port registers lay more than 45 ps after the mean of
326.2 ps, and 24 clock cells above them went faster, before 439 data cells
took setup from -24.8 to +3.1 ps with hold +12.5 ps on the stage's own
extraction. The eigen partition's swaps are eigen-r8's (setup +4.5 ps,
hold +6.7 ps).

Partitions judged at this RTL (so-lane-r14, so-eigen-r9)
--------------------------------------------------------

``signoff run signoff/spe_lane.toml -j 4 --record`` and ``signoff run
signoff/spe_eigen.toml -j 3 --record`` on the rebuilt layouts, with the top
bench and top RTL of this commit:

============================== ====================== ======================
Figure                         so-lane-r14            so-eigen-r9
============================== ====================== ======================
verdict                        SIGNOFF PASS, 28       SIGNOFF PASS, 28
setup, func, slow              +3.2 ps                +4.5 ps
hold, worst of all             +11.9 ps (shift, fast) +6.7 ps (fast)
port-register skew, func, slow 27.8 ps                38.7 ps
shift setup, slow              +3,862.1 ps            +3,953.1 ps
IR drop                        0.345%                 0.453%
power                          37.4 mW                35.3 mW
============================== ====================== ======================

The lane's port-register skew fell from 34.2 ps (so-lane-r13) with the
ECO's new count. Both runs wrote their figures to ``runs/signoff.csv``.

Partitions' clock pins at the top (pin-clock-1, pin-clock-2)
------------------------------------------------------------

On the routed top of top-r12 the partitions' registers lay from 10.7 ps
before to 65.6 ps after the top's register mean (run clock-r12), because
the tree builder takes the partitions' clock pins for plain sinks and the
tree reaches them 72.9 ps apart. ``flow/scripts/partition_clocks.tcl`` now
puts chains of BUFx4 in front of the clock pins of the early partitions, at
the clock-tree stage before the common delay, and again on the global
routes, where it then adds common delay while the top's mean is early.

Trials on a top placed in a separate tree on views written from the
partitions' clock-tree databases (``VIEW_SOURCE=cts``; these views carry
more clock latency than the routed partitions', so the trials show the
tree's structure, not final figures), clock-tree estimate at the slow
corner:

- Before the step the partitions sat +59.4 (u_lane2) to +141.6 ps (u_eigen)
  after the top's register mean, 82 ps apart, with the same order as on
  the routed top-r12.
- pin-clock-1, the target taken again at each pass: 7, 2 and 2 buffers,
  and the partitions rose to +149.6 to +174.4 ps. A trace of the tree
  showed the cause: the first buffer of a chain, fed over up to 56 um,
  costs about 30 ps against the 24 ps of the next, so a chain overshot the
  latest partition, which then set the next pass's target.
- pin-clock-2, the target fixed before the first pass and no chain passing
  it by more than 10 ps: 7 buffers left the partitions 18.7 ps apart, and
  after 5 buffers of common delay and the balancing they lay from -8.6 to
  +10.1 ps off the top's mean. On its global routes the top's mean moved
  to 706.7 ps with the partitions 16.4 to 36.9 ps before it, and 6 more
  buffers brought them to -11.1 to +9.6 ps. That trial's global route read
  setup -44.7 ps at ``u_egress.u_port.spare_beat[40]``.

The top of this RTL on the final views (top-r13)
------------------------------------------------

``make views-spe_top gds-spe_top BLOCK_VIEWS_READY=1`` on the lane-r14 and
eigen-r9 views. With the final views the partitions start nearer the top:

=============== ============================================================= ================
Stage           partitions from the top's register mean (slow, estimate)      timing
=============== ============================================================= ================
clock tree,     u_eigen +109.3, u_lane0 +75.2, u_lane1 +29.4, u_lane2 +22.4,  
before the pins u_lane3 +94.3 ps (top mean 511.9 ps)
clock tree,     9 buffers at the pins, 4 of common delay, balancing: u_eigen  setup +0.5 ps,
after           -6.0, u_lane0 +4.0, u_lane1 -2.9, u_lane2 -14.9, u_lane3      hold +19.2 ps
                +8.0 ps (top mean 627.2 ps)
global route    before: -33.9 to -8.2 ps (top mean 668.4 ps); 3 buffers:      setup -12.8 ps,
                u_eigen +13.7, u_lane0 -8.2, u_lane1 -0.8, u_lane2 -8.1,      hold +10.1 ps,
                u_lane3 -14.1 ps                                              no overflow
=============== ============================================================= ================

At global route the worst setup path (-12.8 ps, 18 endpoints) runs from
the input ``egr_ready`` into ``u_egress.u_port.spare_beat[65]``, whose clock
arrives 566 ps after the edge while the port's budget counts from a
register at 672 ps; top-r12 read -6.5 ps there at the same stage.

The route (11 threads, 1 h 35 min, with the late change's repair running
beside it at 8 threads for part of the time) went 22,580, 2,499, 1,905,
309 and 82 violations in its optimization iterations (top-r12: 23,753,
2,439, 1,813, 232, 54) and 43, 35, 33, 27 and 26 in its guide-tile
iterations, and stopped at its iteration limit with 26: M2 and M3 spacing
(14), end-of-line keep-out (9), end-of-line (2) and one M2 short, all in a
35 x 13 um patch (x 205 to 240 um, y 118 to 132 um) among the clock gates
and registers of the steering and pairing table (``g_table[*].steer_clk``,
``pair_clk``). The top's placement differs from top-r12's (setup -4.8 ps
and hold -6.9 ps against +0.9 and -1.4 ps), since lane-r14's timing ECO,
and so its Liberty view, differs from lane-r13's. make went on through the
timing ECO (setup -62.2 to +5.8 ps, hold -11.0 to -0.7 ps on its own
extraction; 33 clock cells of 137 late port registers, 564 data cells and
4 clock buffers swapped; the top's mean moved from 556.7 to 551.9 ps), the
final step and the GDS. SLVT share 3.51% (1,199 of 34,124 cells). With the
route unclean and hold at -0.7 ps the top was not judged whole.

Own checks on top-r13 (clock-r13, flat-r13)
-------------------------------------------

``make clock-report CLOCK_STAGE=final`` (own extraction), slow corner:
partitions' clock pins from 235.2 ps (u_eigen) to 286.1 ps (u_lane1); their
registers u_lane3 +42.6, u_lane2 +46.9, u_eigen +52.7, u_lane0 +54.7 and
u_lane1 +55.5 ps after the top's register mean of 551.9 ps (FAIL against
30 ps); fast corner +16.1 to +30.8 ps (FAIL at u_lane0). The partitions now
lie within 12.9 ps of one another, against 76.3 ps on top-r12 (clock-r12),
but the global route's estimate, on which the second step placed its
buffers, gave the top's register mean as 668.4 ps and the partitions'
pins 251.6 to 335.0 ps: the extraction reads the top's registers 116.5 ps
earlier and the pins about 50 ps earlier, so the step saw the partitions
before the top's mean and added no common delay.

``make flat-timing`` on the sign-off netlists and parasitics of
so-lane-r14 and so-eigen-r9 and, for the top, of ``signoff run
signoff/spe_top.toml --only parasitics`` on top-r13 (the top's run was not
made whole):

=========== =========================================== ===========================================
Mode,       setup                                       hold
corner
=========== =========================================== ===========================================
func, slow  -21.5 ps (TNS -1,078.4 ps), input           +22.3 ps
            ``egr_ready`` into
            ``u_egress.u_port.spare_beat[69]``
func, fast  +143.5 ps                                   -6.4 ps (one endpoint), top into
                                                        ``u_eigen/cov_word[59]``
shift, slow +322.5 ps (37,816 of 37,816 enable pins     +19.7 ps
            timed from ``scan_en``)
shift, fast +870.4 ps                                   -6.4 ps, the same path
=========== =========================================== ===========================================

On top-r12 (flat-r12) hold read -18.2 ps (TNS -628.0 ps) into ``u_eigen``
and setup -13.3 ps from ``u_lane3/vout_valid``. The worst setup path now
stays inside the top: the egress port register's clock arrives at
496.8 ps, 55 ps before the top's mean, while the input's delay counts from
a clock arrival of 635.9 ps.

The late change on lane-r14 (eco-gain-10, top-eco-4)
----------------------------------------------------

``make -o final-spe_lane -o synth-spe_lane gds-spe_lane_eco``. The edit's
new rule kept new clock buffers off the 138 clock nets above the lane's 641
port registers; one of the 43 new buffers had no other feed under the
port's clock (the edit says so), and several are now fed 50 to 90 um away.
After the edit's repair the global routes read setup -18.8 ps and hold
+9.5 ps. The route (4 threads) ended its attempt with 1 violation
(15,223, 1,388, 47, 1, 1); the repair stage's checker listed 796, 751 and
then 5 violations between two nets of which the ECO routed one (44, 18 and
5 in rounds 1 to 3; round 3 was dropped with 5 against 5). The final step's
swaps (138 cells) took setup from -8.0 to +3.2 ps with hold +8.7 ps on its
own extraction, and its cone proof found 7,910 of 7,910 cone ends equal to
the patched synthesis. SLVT share 14.05% (10,550 of 75,064 cells).

The top's ECO stage for four changed lanes on top-r13 (``make
views-spe_lane_eco`` then ``make gds-spe_top_eco BLOCK_VIEWS_READY=1
LAYOUTS_READY=1``, top-eco-4) read setup -1.7 ps (``u_lane3`` into
``u_egress.u_port.spare_beat[69]``) and hold -5.2 ps (input
``ing_user[4]`` into ``u_ingress.port_user[4]``) on the top's SPEF, and its
swaps (33 cells slower, 8 faster) left both; top-eco-3 had read -20.4 ps
from ``u_lane3/vout_valid``.

Both judged from the patched copy (``build/eco``), with ``--record``, whose
figures were copied into ``runs/signoff.csv``: the changed lane
``signoff run signoff/spe_lane_eco.toml -j 5`` **SIGNOFF PASS**
(so-lane-eco-r13, 28 checks: setup +3.5 ps, hold +8.7 ps, port-register
skew 35.3 ps, clock slew 33.1 ps, drop 0.346%, 38.8 mW; its routing check
passed with the 5 checker violations above), and the eigen partition
``signoff run signoff/spe_eigen_eco.toml -j 3`` **SIGNOFF PASS**
(so-eigen-eco-r2, 27 checks: setup +4.5 ps, hold +6.7 ps). Their ``lock``
check reads no lock from the copy (N/A).

Not run
-------

The top's whole sign-off (its route is not clean), the sign-off of the top
with four changed lanes, the SLVT share of the top with four changed
lanes, flat timing, the clock report and the scan shift simulations on the
changed layouts, and the scan shift simulation on top-r13 were not run.
The top's route stops after its iteration 9 (``spe_top_ROUTE_END_ITER``),
which top-r12 did not reach; the last iterations here took the count from
33 to 26.

