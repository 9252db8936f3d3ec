Second routing of the partitions: SRAM clocks and the clock-gate balancing
=========================================================================

Runs lane-r2, lane-r3 and eigen-r3 took the partitions from the floorplan
with the SRAMs on the M4 grid (``runs/route-1.rst``) through the clock tree
and global routing at 7 threads each.

SRAM clock pins
---------------

Run lane-r2 still took the SRAM clock pins off the clock net before the tree
was built and joined each to the nearest leaf of the finished tree. All
three SRAMs went to one leaf (``clkbuf_leaf_6_clk``), 61 to 126 um away: the
lane's free-clock registers sit by its pins on the south edge, and the SRAMs
stand at the north edge. The clock-tree stage then reported setup -130.5 ps
and hold -252.4 ps. An OpenSTA session on that database (clock wires on M5,
placement parasitics) gave:

::

  Endpoint: u_eigen_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
  Corner: fast
   5  121.2   16.9   25.2   87.2 ^ clkbuf_leaf_6_clk/Y (BUFx8_ASAP7_75t_L)
             947.2  419.5  506.7 ^ u_eigen_sram.u_macro/clk (fakeram_256x128)
                    50.0  556.4   library hold time
                         -220.3   slack (VIOLATED)

The flow now puts a BUFx4 of its own in front of each SRAM clock pin, 4 um
beside the pin outside the macro, before the tree is built
(``flow/scripts/cts.tcl``); the tree builder balances that buffer's input
with the registers' clock pins.

Clock-gate balancing
--------------------

With the SRAM buffers, runs lane-r3 and eigen-r3 built their trees. The
lane's global routing ended at -63.3 ps; the worst path, read in an OpenSTA
session on the global-route database at the slow corner, is launched by a
free-clock register 110 ps after the gated register that captures it:

::

  Startpoint: u_update.step[5]$_SDFF_PP0_
  Endpoint: u_update.g_entry[3].difference_re[15]$_DFF_P_
   ... ^ delaybuf_109_clk/Y .. delaybuf_108_clk/Y (13 BUFx16f, 20.5 to 28.2 ps each)
                23.2    4.2  370.2 ^ u_update.step[5]$_SDFF_PP0_/CLK
   ...
     7    4.4   15.4   28.2 1275.7 ^ clkbuf_leaf_39_u_update.datapath_clk/Y
                15.4    0.4 1276.1 ^ u_update.g_entry[3].difference_re[15]$_DFF_P_/CLK
                            -63.3   slack (VIOLATED)

The tree builder balances the free branch against the trees below the clock
gates (``CTS-0033 Balancing latency for clock clk``, 152 delay buffers in
the lane), and puts the free registers at 370 ps where the gated registers
of the update engine see 259 ps. Two probe runs of the lane's clock tree
(cts-probe-1 and cts-probe-2, the stage's script without its repair, from
the lane-r2 placement) with ``-delay_buffer_derate`` 0.5 and 1.0 inserted
the same 152 delay buffers and gave the same slack (setup -124.9 ps, hold
-96.9 ps before repair): that option does not reach this balancing. The
skew stays in both partitions and is listed in ``signoff/pending``
(clock_gate_skew).

================ =========== =========== =========== ===========
Figure           lane-r3 CTS lane-r3 GRT eigen-r3 CTS eigen-r3 GRT
================ =========== =========== =========== ===========
setup WNS        -58.7 ps    -63.3 ps    -41.0 ps    -13.1 ps
setup TNS        -0.577 ns   -1.022 ns   -0.425 ns   -0.123 ns
hold WNS (fast)  -25.2 ps    +2.9 ps     -38.0 ps    -2.6 ps
overflow                     0                       0
================ =========== =========== =========== ===========

Figures from each stage's ``reports/*.json``, with parasitics estimated from placement or global routes.
