Top clock tree: gates by their registers, longer trunk repeaters
=================================================================

The top's registers saw the clock over a wide spread at global routing in
run top-r7 (slow corner, global-route parasitics): the mean was 706 ps, the
write-back stage registers came at 820 ps and the scheduler's 1,024 buffer
registers at 788 ps, while the egress port registers came at 634 to 679 ps
and the write-back end registers from 580 ps. The egress port registers
were thus up to 72 ps before the mean, where sign-off allows 50.85 ps, and
the worst setup paths of that run ended at the early end registers.

Two causes were read from the clock paths of the latest registers:

::

   u_writeback_bus.u_stage_gate.u_icg  ICGx1  (245.5, 135.0)  535.2 ps
   wire16478 ... wire16473  six wire repeaters to x = 395 um    708.0 ps
   clkbuf_0_u_writeback_bus.stage_clk  BUFx16f (413.5, 132.0)  735.8 ps
   ... u_writeback_bus.stage_data[136]/CLK                     887.8 ps

- The placer leaves a clock gate by its enable logic. The write-back gate
  stood 220 um from the centroid of its 139 registers and the scheduler's
  gate 156 um from its 1,024 (placed database of top-r7).
- The clock wire repair put a repeater every 40 um or less, mostly small
  BUFx3 and BUFx4 cells about 25 um apart, which cost about 1 ps a micron
  on the trunks. The port's own trunk to the common buffer took 216 ps.

Runs
----

Each run took the placed database of top-r7 (lane-r8 and eigen-r6 views)
through the clock-tree stage in a scratch build, 4 threads. The balancing
figures are the stage's own (slow corner, placement estimate with the
clock wires on M5). The setup figures are the stage's final report.

============ ======================================= ================= ================= ==========
Run          Change                                  Before balancing  After balancing   Setup WNS
============ ======================================= ================= ================= ==========
top-r7       committed flow                          471 / 644 / 816   555 / 662 / 809   -6.3 ps
top-gates-1  gates moved to their registers          549 / 682 / 887   604 / 705 / 886   -16.7 ps
top-wire-1   repeaters every 100 um at the top       412 / 581 / 718   533 / 604 / 711   -28.2 ps
top-gates-2  both                                    472 / 572 / 739   530 / 585 / 737   -1.4 ps
top-gates-3  and each gate beside its tree's root    497 / 590 / 677   543 / 601 / 676   -6.4 ps
top-gates-4  and early port registers delayed        497 / 590 / 677   543 / 601 / 676   -0.1 ps
============ ======================================= ================= ================= ==========

Arrivals are min / mean / max over the 4,816 clock pins of ``clk`` in ps,
with each partition's clock pin counted at its view's mean insertion delay.

Moving the gates alone made things worse (top-gates-1): the builder then
fed the write-back gate from a leaf, and the gate's weak output drove its
tree's root 50 um away, which cost 100 ps (top-gates-2, with the longer
repeaters). Moving the gate once more, beside that root buffer after the
tree is built, brought the latest register from 737 to 676 ps
(top-gates-3). The egress port registers then sat 45 ps before the mean,
since the balancing only delays a cone that is early as a whole. A buffer
in front of each leaf's early port registers (31 buffers) brought them to
-21 to +1 ps of the mean at the clock-tree stage (top-gates-4):

=================================== ============== ==============
Port and interface registers        top-gates-3    top-gates-4
=================================== ============== ==============
``u_ingress.port_data`` (128)       +26 to +32 ps  +25 to +30 ps
``u_egress.u_port.egr_data`` (128)  -45 to -6 ps   -16 to +0 ps
``u_egress.u_port.spare_beat``      -49 to -6 ps   -21 to +1 ps
top registers' mean                 601.8 ps       603.3 ps
partitions' registers' mean         583.4 ps       583.4 ps
=================================== ============== ==============

The partitions' registers stay within 20 ps of the top's mean at this
stage, against 30 ps. The write-back end registers still sit 22 to 53 ps
before the mean and the scheduler's buffer registers 43 to 49 ps after it;
neither group is on a port path.

What landed
-----------

The top's place stage runs ``flow/scripts/clock_gates.tcl`` after
``place.tcl`` (``spe_top_CLOCK_GATES := beside``), and ``cts.tcl`` moves
each top gate beside its tree's root, repairs the top's clock wires at
100 um and delays early port registers. The partitions' commands are
unchanged and their branches of ``cts.tcl`` are not taken, but the file's
content is an input of every clock-tree stage, so make now counts the
lane's and the eigen partition's clock-tree stages as out of date. Their
signed-off layouts (lane-r12, eigen-r7) were built before the change;
``BLOCK_VIEWS_READY=1`` builds the top on their views as they are.

The top on the signed-off views (top-r8)
----------------------------------------

The top was then built from its floorplan to global routing on the
signed-off views (lane-r12b, eigen-r7) by the flow of 51044cc, 8 threads
(``make grt-spe_top BLOCK_VIEWS_READY=1``):

=================== ================ ================ ========= ===============
Stage (top-r8)      Setup WNS        Setup TNS        Hold WNS  Hold buffers
=================== ================ ================ ========= ===============
detailed placement  -8.7 ps          -0.009 ns        -2.7 ps
clock tree          +0.2 ps          0                +8.9 ps   3,310
global route        -0.3 ps          -0.001 ns        +3.1 ps   847 more
=================== ================ ================ ========= ===============

The balancing read 534 / 584 / 651 ps (min / mean / max) with the
partitions' registers at 578 ps, and put 8 buffers in front of early port
registers. On the global routes (own analysis, slow corner) the top's
registers read 556 / 624 / 719 ps and the partitions' registers 598 ps,
26 ps before the top's mean against the 30 ps that the clock report
allows. The port registers sit within -28 to +11 ps of the mean:

=================================== ==============
Register group                      top-r8, grt
=================================== ==============
``u_ingress.port_data`` (128)       -12 to -5 ps
``u_egress.u_port.egr_data`` (128)  -28 to +10 ps
``u_egress.u_port.spare_beat``      -28 to +10 ps
``u_resets.core_closed``            +11 ps
=================================== ==============

Global routing had no overflow (M6 at 9.0% of its resources, M7 at
0.04%), and its setup repair took the worst endpoint from -101.7 ps
(``egr_ready`` into the egress port's spare beat) to +0.5 ps before the
hold repair. The buses still run in the band under the lanes, not over
them: M6 guides run 1,484 um over the lanes and 74,293 um in the 30 um
below them (top-r7: 1,316 and 69,070 um). The placed count is 25,553
cells (taps and macros out).

Detailed route of top-r8
------------------------

The route stage ran on top-r8 at 10 threads (1 h 33 min of detailed
routing, peak 18.1 GB) and stopped after its iteration 3, as set, with
1,182 violations:

========== ============ ==================== ====================
Iteration  Violations   In the band          Over the lanes
                        (y = 125 to 150 um)  (y = 150 to 200 um)
========== ============ ==================== ====================
0          15,113
1          3,388        1,704                1,224
2          2,794        1,325                1,153
3          1,182        80                   1,035
========== ============ ==================== ====================

The band under the lanes' pin edge, which held 1,254 of top-r6d's 1,260
violations, ends with 80. Of the rest, 1,019 are on M6 and 1,016 of those
are Metal Spacing between 53 top nets on the reserved tracks and a lane's
abstract (786 at ``u_lane3``, 172 at ``u_lane2``, 52 at ``u_lane1``):

::

   Metal Spacing  inst:u_lane1 net:cov_rsp_data[190]  (142.069, 153.184) - (142.571, 153.216) on M6
   Metal Spacing  inst:u_lane1 net:cov_rsp_data[190]  (142.069, 153.248) - (142.571, 153.280) on M6

The wire sits on a reserved track between two of the abstract's M6
obstructions with 32 nm on each side, and the router flags both sides. The
abstract draws the two blocked tracks of every three as one 96 nm wide
rectangle, so the router applies the spacing of a wide shape to it. The
lane's own wires there are 32 nm wide. The abstract should draw each
blocked track as a wire of its own width (or give the obstructions a design
rule width), which changes the partitions' views and so needs the top built
again from its floorplan; that is the next step, not yet run.

Not checked here: extraction and sign-off of top-r8, the clock slew on the
longer trunks once routed, and the clock report and flat timing, which need
the routed top.
