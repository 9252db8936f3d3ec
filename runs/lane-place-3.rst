Lane placement on RTL snapshot 3
================================

Run lane-3 took the lane (53,509 cells at synthesis, 6,682 scan flops)
through floorplan, grid, timing-driven global placement with the chains
stitched, and placement repair at the slow and fast corners. Clocks are
ideal, SRAMs are derated 10%.

=============================== =============== ===============
Figure                          global place    placed
=============================== =============== ===============
setup WNS, func (slow)          -372 ps         -369 ps
setup TNS, func                 -23.3 ns        -6.93 ns
hold WNS, func (fast)           -11.8 ps        +0.1 ps
setup WNS, shift                                +5,814 ps
hold WNS, shift                                 +0.1 ps
instances (taps and macros in)  63,293          65,137
cells, taps and macros out                      62,305
cell area                                       8,155 um2
SLVT share                                      17.1%
=============================== =============== ===============

Repair added 204 input and 306 output buffers, 815 buffers on long paths,
509 hold buffers and 25 clones, and resized 4,982 cells (4,121 of them to a
faster threshold voltage), then gave up on the setup misses::

  [WARNING RSZ-0062] Unable to repair all setup violations.

The misses are in the RTL, and the flow cannot close them:

============================================ ========= =========================================
Endpoints                                    Worst     Path
============================================ ========= =========================================
``u_registers.vector_count[31:10]``          -369 ps   ``vout_ready`` (input, 700 ps budget)
                                                       through a 32-bit increment whose carry is
                                                       a chain of OR3 gates
``u_project.u_unit0.u_m3.low_q[26]``,        -87 ps    partial product of a 16x16 multiply in
``u_unit1.u_m2``, ``u_update.u_odd.u_m3``              one cycle
``u_update.u_even.sum_re[32]``, ``sum_im``   -58 ps    sum of the outer products
``u_update.u_even.shifted_im[*]``            -32 ps    forgetting shift after the sum
``u_project.u_unit0.product_re[34]``         -31 ps    complex MAC product
============================================ ========= =========================================

Without the counter the lane would be at -87 ps. The partition rule is that
every pin is registered before any logic, and ``vout_ready`` is not.

The floorplan check fails this run on one item: the four chains of 1,671,
1,671, 1,671 and 1,669 flops leave room for 518 more flops, under the 600
that the late change needs.

Not run: clock tree, routing, extraction. Shift-mode setup is large because
shift paths are short against 10 ns.
