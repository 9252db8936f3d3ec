Top placement from the partitions' abstracts
============================================

Run top-r1 placed the top (RTL snapshot 2, 17,391 cells at synthesis,
4,902 scan flops) from the abstracts of the placed lane (run lane-3) and of
the eigen partition with ``ROT_PIPES`` = 1 (run eigen-r1, a what-if). The
top's own chain limit was raised to 2,500 flops for this run only: its core
domain has 4,801 scan flops, which two chains of 1,800 cannot hold, and the
floorplan stage stops there otherwise. The figures are therefore a what-if
and rest on abstract views written before any clock tree.

The outline came out 537.792 x 336.192 um (1.6:1), with the four lanes
along the north edge, 10 um channels, a logic band of 34.4 um and the eigen
partition in the south-east corner. The grid from M1 to M9 passed
``check_power_grid`` on both nets, with M7 landing on every partition's M6
supply straps.

=============================== =============== ===============
Figure                          global place    placed
=============================== =============== ===============
setup WNS, func (slow)          -27 ps          +5.2 ps
setup TNS, func                 -0.027 ns       0
hold WNS, func (fast)           -9.7 ps         +4.1 ps
setup WNS, shift                                +685 ps
hold WNS, shift                                 +14.2 ps
instances                       31,850          32,349
cell area                                       3,002 um2
chains 20, 21, 22               2,401, 2,400, 101
=============================== =============== ===============

Repair added 195 input and 193 output buffers and 85 hold buffers.

The worst paths at placement:

=============================== ======= ==========================================
Endpoint                        Slack   Path
=============================== ======= ==========================================
``egr_valid`` (output)          +5 ps   from ``u_resets.core_released``, an
                                        asynchronously reset flag, through a NOR
                                        gate to the port, so the egress port is not
                                        a register output
``u_egress.u_port.space``       +11 ps  egress flow control
``u_lane3/vout_ready``          +17 ps  the lane abstract asks for ``vout_ready``
                                        by 371 ps, because inside the lane it feeds
                                        the ``vector_count`` carry chain
``u_lane0/evw_data[60]``        +72 ps  write-back bus to the farthest lane
=============================== ======= ==========================================

The floorplan check passes this placement on outline, keep-outs, channels
(10 um), pin sides, partition grid and supply pins, and fails it on chains
20 and 21 (2,401 and 2,400 flops, over 1,800).

Not run: clock tree, routing, flat timing across both levels. The
partitions' abstracts count no clock insertion, so the top's boundary
figures will move once the trees exist.

Second placement
----------------

Run top-r2 repeated top-r1 on the abstracts of lane-6 and eigen-6, in
which ``vout_ready`` no longer feeds the lane's counter, again with the
chain limit raised to 2,500 flops. The die came out 536.256 x 335.232 um
with a band of 34.0 um.

=============================== =============== ===============
Figure                          global place    placed
=============================== =============== ===============
setup WNS, func (slow)          -31 ps          +34.6 ps
setup TNS, func                 -0.031 ns       0
hold WNS, func (fast)           -9.6 ps         +3.8 ps
setup WNS, shift                                +761 ps
hold WNS, shift                                 +5.5 ps
placed cells, taps out                          19,175
cell area                                       3,002 um2
=============================== =============== ===============

The worst path is still ``egr_valid`` from ``u_resets.core_released``
(+34.6 ps), then ``u_egress.u_port.space`` (+59 ps) and the write-back bus
into ``u_lane0/evw_data[42]`` (+77 ps). The floorplan check fails it on
chains 20 and 21 only.

Third scan chain and a wire-length bound
----------------------------------------

The top's core domain now has three chains (20 to 22, 1,601, 1,601 and
1,599 flops) and its ``hclk`` domain chain 23 (101 flops), so the floorplan
stage runs with the normal limit of 1,800 flops and no override. Run top-r3
placed it on the abstracts of lane-6 and eigen-6 and missed by one path::

  Startpoint: u_writeback_bus.u_end.out_data[103]$_DFF_P_
  Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
       2   94.3   76.1   68.9  416.6 ^ place5280/Y (BUFx5_ASAP7_75t_L)
                1533.0  509.5  926.1 ^ u_lane0/evw_data[103] (spe_lane)
                              -61.4   slack (VIOLATED)

The last buffer drove about 400 um of wire to the farthest lane with a slew
of 1.5 ns. The lane's abstract pins carry no slew limit, so repair_design saw
no fault there. Run top-r4 bounds the wire length to 100 um in the top's
repair_design, which puts repeaters into the logic band below the lanes.

=============================== =============== ===============
Figure                          top-r3 placed   top-r4 placed
=============================== =============== ===============
setup WNS, func (slow)          -61.4 ps        -1.0 ps
setup TNS, func                 -0.061 ns       -0.001 ns
hold WNS, func (fast)           +4.1 ps         +4.1 ps
setup WNS, shift                +638 ps         +639 ps
hold WNS, shift                 +4.7 ps         +4.6 ps
placed cells, taps out                          21,009
cell area                       3,001 um2       3,334 um2
=============================== =============== ===============

The worst path of top-r4 is ``egr_valid`` from the asynchronously reset flag
``u_resets.core_released`` through a NOR gate (-1.0 ps), so the egress port
is not a register output. That is for the RTL to change. The bound added
about 1,800 cells of repeaters, most of them on the ingress and write-back
buses. Not run: clock tree, routing, flat timing.
