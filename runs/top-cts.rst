Top clock tree on the partitions' clock-tree views
=================================================

Runs top-cts-1 and top-cts-2 took the top through its clock tree and repair
before the partitions were routed, on partition views written from their
clock-tree databases (the lane and eigen runs of ``runs/route-1.rst``). The
views carry each partition's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the tree builder hangs the partition clock
pins that much earlier than the top's registers:

============== ====================== ==============================
Pin            arrival (slow, run 1)  partition registers, mean
============== ====================== ==============================
u_lane0/clk    461 ps                 about 325 ps later
u_lane1/clk    409 ps
u_lane2/clk    447 ps
u_lane3/clk    401 ps
u_eigen/clk    317 ps                 about 392 ps later
top registers  825 ps (median)
============== ====================== ==============================

The top's registers therefore see about 825 ps of insertion at the slow
corner. Run 1 missed setup by 152 ps at the egress port buffer's clock gates:

::

  Startpoint: egr_ready (input port clocked by clk)
  Endpoint: u_egress.u_port.u_spare_gate.u_icg (rising clock gating-check end-point clocked by clk)
   854.6  854.6   clock network delay (propagated)
   560.0 1414.6 v input external delay
   ...
  1017.0 1017.0   clock clk (rise edge)
   540.2 1557.2   clock network delay (propagated)
  -152.0   slack (VIOLATED)

The input budget counts from the registers' mean arrival (855 ps), while a
clock gate's clock comes 300 ps earlier, ahead of the tree below it. The
consumer's ready reached the gate's enable through the two-entry buffer's
load logic, and the same endpoints then failed hold after the repair tried
to meet setup (-68 ps).

The two-entry buffers at the end of each bus now load their data registers
on the free clock through a hold multiplexer, so no port reaches a clock
gate's enable (``spe_top_buffer``). The top unit bench and the top-level
bench pass unchanged (bench figures 147, 136 and 44,438 cycles).

================ ============ ============
Figure           top-cts-1    top-cts-2
================ ============ ============
setup WNS        -117.6 ps    -0.005 ps
setup TNS        -0.244 ns    -0.000 ns
hold WNS (fast)  -68.0 ps     +8.4 ps
instances        41,556       43,807
================ ============ ============
