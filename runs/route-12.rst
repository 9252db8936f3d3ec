Top-r10 routed and judged by a whole sign-off run (runs top-r10, so-top-r10)
============================================================================

Layout top-r10 (flow 1f72f21 on the lane-r12b and eigen-r7 views, with
``BLOCK_VIEWS_READY=1``; its clock-tree and global-route stages are in
``runs/route-11.rst``) was routed from its saved global route, repaired by
the timing ECO stage's mode 3, extracted and streamed, as

::

   make -o grt-spe_top gds-spe_top BLOCK_VIEWS_READY=1 NUM_THREADS=11

It then had a whole sign-off run, flat timing across both levels, the clock
report and the top's scan shift simulation.

Route
-----

The detailed router ran at 11 threads with its iterations capped at 9 and
ended clean after iteration 8, in 2 h 41 min at a peak of 20.4 GB:

========== ============ ============
Iteration  top-r10      top-r9
========== ============ ============
0          24,151       13,425
1          2,358        2,254
2          1,841        1,660
3          210          170
4          58
5          6
6          4
7          4
8          0
========== ============ ============

Timing ECO and final step
-------------------------

The timing ECO stage's mode 3 (threshold-voltage swaps on the routed
database, wires unchanged) read its own extraction of the routed layout:

::

   eco: before, setup -62.9 ps, hold -10.5 ps (extracted)
   eco: after, setup -23.3 ps, hold -2.6 ps (extracted, wires unchanged)

and swapped 636 cells in five rounds. The final step's report at the slow
and fast corners (``reports/final.json``) reads setup -36.7 ps (TNS
-4.47 ns) and hold -5.2 ps.

Sign-off (run so-top-r10)
-------------------------

``signoff run signoff/spe_top.toml -j 10 --record`` on the final layout:

================ ============== ==========================================
Check            so-top-r9      so-top-r10
================ ============== ==========================================
equiv            fail           pass (the pending row is to go)
electrical       fail (slew)    pass (the pending row is to go)
crossings        fail           pass (the three pending rows are to go)
clocks           fail (slew)    pass (the pending row is to go)
rtl              fail           pass (the two pending rows are to go)
drc              1 marker       pass on 368 of 1,836 windows (the pending
                                row is to go)
lvs, routing     pass           pass
ir               0.62% (VDD)    0.61% (VDD), 0.55% (VSS)
port skew        35.1 ps        50.1 ps (at most 50.85 ps)
clock slew (TT)  145.1 ps       47.9 ps (at most 60 ps)
slack, setup     -18.3 ps, 184  -20.7 ps at 139 of 11,300 endpoints
slack, hold      -19.1 ps, 29   -2.6 ps at 9 of 11,221 endpoints (fast)
================ ============== ==========================================

A check that passes under a pending row fails with "nothing fails under the
pending row: remove the row", so these rows were taken out of
``signoff/pending`` after this run.

The worst setup path starts at the input port ``egr_ready`` and ends at
``u_egress.u_port.egr_data[74]``: the port's budget puts its arrival 560 ps
after the reference register's clock (577.7 ps), and it reaches 138 port
registers over seven SLVT cells (295 ps, two fanout buffers of 17 and 8).
The capture registers' leaf ``clkbuf_leaf_83`` delivers the clock at
455.4 ps, 122 ps before the reference pin, so the port's register bank
loses that much of the cycle. The worst hold path is a shift path,
``u_ingress_bus.u_end.spare_data[131]`` to ``u_readout.west_word[10]/SI``.

Flat timing (run flat-r10)
--------------------------

``make flat-timing`` on the sign-off runs' netlists and parasitics of
lane-r12b (so-lane-r12b), eigen-r7 (so-eigen-r7) and top-r10 (so-top-r10):

====== ======= =============== ============== =============== ==============
Mode   Corner  setup WNS       hold WNS       flat-r9 setup   flat-r9 hold
====== ======= =============== ============== =============== ==============
func   slow    -21.9 ps        +16.6 ps       -28.5 ps        +1.9 ps
func   fast    +131.1 ps       -2.6 ps        +137.3 ps       -19.1 ps
shift  slow    +819.5 ps       +32.1 ps       +447.9 ps       +19.7 ps
shift  fast    +905.1 ps       -0.2 ps        +702.8 ps       -3.9 ps
====== ======= =============== ============== =============== ==============

The worst setup endpoints are ``u_egress.u_port.egr_data[74]``, ``[89]``
and ``[38]``, the same as sign-off's for the top alone. Both shift-mode
runs also fail on 57,452 unconstrained endpoints, the gated flops, as
recorded in ``runs/flat-timing.rst``.

Clock report (run clock-r10)
----------------------------

``make clock-report CLOCK_STAGE=final`` on lane-r12b, eigen-r7 and top-r10
(extracted parasitics, 2 threads):

::

   slow corner: clk registers 4811  min 466.4  mean 538.2  max 632.2
   clk   u_lane0    pin   218.1  registers mean   540.3  offset   +2.1
   clk   u_lane1    pin   180.0  registers mean   502.2  offset  -36.1
   clk   u_lane2    pin   177.0  registers mean   499.2  offset  -39.0
   clk   u_lane3    pin   239.6  registers mean   561.8  offset  +23.5
   clk   u_eigen    pin   198.8  registers mean   568.2  offset  +29.9

   fast corner: clk registers 4811  min 301.0  mean 347.3  max 407.4
   clk   u_lane1    pin   120.7  registers mean   314.5  offset  -32.8
   clk   u_lane2    pin   120.2  registers mean   314.0  offset  -33.3

The report fails at both corners (clock-r9 on top-r9 failed at the slow
corner only, on u_lane3 +47.5 ps and u_eigen +54.7 ps). The partitions'
clock pins stayed where they were (177.0 to 239.6 ps at the slow corner,
against 176.9 to 243.3 ps), while the top's register mean rose by 20.2 ps
(518.0 to 538.2 ps) with the buffers that the clock-tree stage now puts
beside far clock pins, so u_lane1 and u_lane2 fall out of the 30 ps window
on the early side. The partitions' pins still spread over 62.6 ps, so the
top's tree for them needs balancing on routed wires.

Scan shift simulation
---------------------

``make scan-sim-spe_top`` on the top-r10 final netlist with the lane-r12b
and eigen-r7 netlists: SCAN SHIFT PASS, 24 chains, 267 clock gates, 1,906
shift cycles.

What failed or was not checked
------------------------------

- Setup at the top, -20.7 ps at 139 endpoints (sign-off) and -21.9 ps
  (flat), all behind ``egr_ready``. The cause read in the path is the
  capture clock of the egress port registers, 122 ps before the reference
  register of the port budgets. Why the tree delivers that bank early was
  not traced, and it is not yet fixed. A probe on top-r10's final database
  with the flow's own extraction (outside make) found the 273 registers
  of ``u_egress.u_port`` on 29 clock leaves, 19 of them the clock-tree
  stage's ``clkport`` delay buffers, with at least +77.6 ps of setup slack
  on the paths that they launch (to ``u_lane0/vout_ready`` and the
  ``egr_data`` outputs) but only +11.5 ps of hold slack at their scan
  inputs at the fast corner, so a later clock at that bank beyond about
  10 ps needs hold buffers there, which only the ECO stage's modes that
  add cells (not yet working at this size) or a new clock tree can give.
- Hold at the top, -2.6 ps at 9 shift-path endpoints at the fast corner,
  after the timing ECO's swaps. Not yet fixed.
- The clock report fails at both corners on u_lane1 and u_lane2 (above).
- Shift mode in flat timing still leaves the 57,452 gated flops
  unconstrained.
- so-top-r10's verdict is SIGNOFF FAIL: beside slack, the six checks
  whose pending rows nothing fails under any more (equiv, rtl, crossings,
  clocks, electrical, drc). The rows were removed after the run; no run
  has yet shown the verdict without them.
- DRC ran on 368 of the die's 1,836 windows, as sign-off draws them.
