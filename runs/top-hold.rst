Top-level hold buffers and clock tree
=====================================

Cause
-----

Run top-r6 inserted 9,150 hold buffers in the top's clock-tree stage
(``RSZ-0032``; global routing then added 54). We read its ``cts.odb`` again
with those buffers taken out in the session (``remove_buffers``, nothing
written back), placement parasitics, propagated clocks and the partitions'
present views, and split the misses:

========================================== ======== ============ ==========
Kind                                       Clock    Below 0 ps   Worst
========================================== ======== ============ ==========
top register to top register (D)           clk      1,170        -113.4 ps
partition output to top register           clk      1,115        -96.7 ps
top register to top register (SI, shift)   clk      692          -149.3 ps
input port to top register                 clk      136          -22.1 ps
scan paths                                 hclk     4            -5.2 ps
========================================== ======== ============ ==========

No partition input, path between partitions or output port missed hold.
The tree builder had padded every branch with its own chain of delay buffers
(168, ``CTS-0036``) that split off right after the root, so each top register
sat behind 15 to 26 of them and launch and capture shared only the port and
one buffer. The worst path at the slow corner::

    25.4  227.4 ^ delaybuf_7_clk/Y (BUFx16f_ASAP7_75t_L)
    42.7  541.3 ^ u_scheduler.u_buffer_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     0.2  633.4 ^ u_scheduler.buffer[0][501]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

    25.2  114.5 ^ delaybuf_145_clk/Y (BUFx16f_ASAP7_75t_L)
    20.1  556.8 ^ delaybuf_167_clk/Y (BUFx16f_ASAP7_75t_L)
     0.6  840.2 ^ u_writeback_bus.u_end.spare_data[126]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The branches came out unequal (gated registers 385 to 468 ps, free ones 441
to 481 ps, the lanes' registers about 350 to 420 ps at the fast corner), and
the 5% clock derates acted on 550 to 750 ps of separate path. With the clock
derates set to 1.0 in the same session the count fell from 3,115 to 1,418 at
the fast corner, so about half of the misses came from the derates and the
rest from the skew.

Loading both corners in one session was not the cause. With the fast corner
alone the count was the same (3,115 below 0 ps, 4,068 below the 10 ps
margin), the clock latencies at the 20 endpoints compared agreed to 0.1 ps,
and a hold repair in memory inserted 10,463 buffers against 10,470 with both
corners. Sign-off's func mode sees the same misses, the scan shift paths
included, since the SI pin of SDFHx1 has a hold arc that does not depend on
scan_en.

Change
------

The top's clock-tree stage (``flow/scripts/cts.tcl``) now

- puts every ``clk`` pin but the partitions' behind one BUFx12
  (``clock_common``) at their centroid before the tree is built, and moves
  its input to the root net of the partitions' tree afterwards (the builder
  had fed it from a leaf, 366 ps after the port against 145 ps at the root);
- takes out all of the builder's delay buffers, and the tree buffers below
  the 64 table gates of ``u_registers`` (five registers each), which sat in
  the crowded patch of the band;
- buffers clock wires over 40 um and balances ``clk`` and ``hclk`` with
  ``flow/scripts/clock_balance.tcl``, which now counts a partition clock pin
  as a register late by its view's insertion delay (lane 280.1 ps, eigen
  318.3 ps, the midpoint of the slow view's minimum and maximum clock tree
  path);
- sizes a chain of BUFx4 in front of ``clock_common`` that brings the top's
  register mean to the partitions'. It came out at zero buffers in run
  top-cts-2 (591.8 against 593.1 ps), so that code has not run.

The partitions take the same commands in the same order as before. That was
checked by reading the scripts only, not by a run.

Results
-------

Run top-cts-2: floorplan to clock tree on the partitions' final views
(lane-r4, eigen-r4), 2 threads. The top-r6 column was measured again on its
``cts.odb`` with the same views, so its hold differs from its own log.

=============================================== ================ ================
Figure                                          top-r6           top-cts-2
=============================================== ================ ================
hold buffers, clock-tree stage                  9,150            3,373
hold endpoints under 10 ps before repair        3,787, -148.1 ps 1,836, -114.5 ps
hold buffers, placement stage                   122              496
instances after the stage                       45,677           40,111
setup, slow (endpoints below 0)                 -59.5 ps (270)   +0.2 ps (0)
hold, slow                                      -22.3 ps (78)    +9.7 ps (0)
hold, fast                                      -28.7 ps (696)   +7.3 ps (0)
register arrivals, slow, late                   564 to 875 ps    539 to 705 ps
density in x 225 to 250, y 125 to 150 um        69.1%            60.0%
=============================================== ================ ================

The same run went on through global routing (19 minutes at 2 threads, no
overflow), which repaired setup and then hold on the global-route parasitics:

=============================================== ==================== ====================
After global routing                            top-r6               top-cts-2
=============================================== ==================== ====================
setup WNS (TNS)                                 -94.6 ps (-8.08 ns)  -17.7 ps (-0.04 ns)
hold WNS                                        -13.8 ps             +7.0 ps
hold buffers inserted at global routing         54                   1,287
instances                                       51,324               42,165
cell area                                       4,942 um2            4,188 um2
=============================================== ==================== ====================

Lines from the clock-tree stage's log::

    cts: removed 101 delay buffers of the tree builder
    cts: removed 192 tree buffers below clock gates of at most eight registers
    clock_balance: clk, after adding 105 buffers in front of 57 cells: 4810 clock pins, min 538.3 mean 612.6 max 704.7 ps
    [INFO RSZ-0046] Found 1836 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3373 hold buffers.

Open and unchecked
------------------

- The gated registers still arrive about 50 ps after the free ones (means
  629.5 and 577.0 ps at the slow corner). The balancing delays early cones
  but cannot speed up late ones.
- The crowded window is at 60.0% against the placer's 55%. No padding was
  tried.
- The placement stage inserted 496 hold buffers against 122 in top-r6. That
  was not looked into.
- The clock-pin slew below the table gates, which now drive their five
  registers themselves, was not measured.
- In shift mode (scan_en at 1) OpenSTA passes no clock through the ICGx1
  gates, so the flow leaves the scan shift paths of 3,296 gated ``clk``
  registers and 76 of 105 ``hclk`` registers untimed in that mode. Sign-off
  times them. Whether its shift-mode figures agree was not checked.
- Run top-cts-2 has not been routed in detail. The top that was routed and
  signed off in this pass is still top-r6's layout, built with the old stage.
