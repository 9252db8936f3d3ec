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
