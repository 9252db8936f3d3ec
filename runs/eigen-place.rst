Eigen partition: chain capacity and one rotation pipeline
=========================================================

Run eigen-fp-2 stopped at the floorplan, right after the scan swap::

  scan: swapped 8929 flops, kept 0 reset synchronizer flops off the chains
  scan: 8929 flops on clk, chains hold 7200
  Error: floorplan.tcl, 20 scan: 8929 flops on clk need chains of 2233, over 1800

With ``ROT_PIPES`` = 2 the eigen partition (RTL snapshot 2, 72,750 cells) has
more flops than its four scan pins can chain at 1,800 flops a chain. The
first attempt (eigen-gp-1) would have found it only at stitching, after
global placement, and was stopped after 15 minutes of it, so the capacity
check moved to the floorplan stage. Nothing in
the flow can fix it: either the flop count drops by about 1,730, or the
partition gets more scan pins, which changes its ports.

To size the partition anyway, run eigen-r1 took it through placement with
``ROT_PIPES`` = 1, set for that scratch run only (synth-r1, 46,823 cells,
6,245 flops). These figures are a what-if and not the committed design.

=============================== ==================== ====================
Figure (slow corner for setup,  eigen-r1 global      eigen-r1 placed
fast for hold, clocks ideal)    placement
=============================== ==================== ====================
die                             163.776 x 115.584 um
utilization at the floorplan    52%
scan chains                     1,562 / 1,562 / 1,562 / 1,559
setup WNS, func                 -63 ps               -15.5 ps
setup TNS, func                 -2.47 ns             -0.151 ns
hold WNS, func                  -9.8 ps              -0.7 ps
setup WNS, shift                                     +6,184 ps
hold WNS, shift                                      +4.5 ps
instances                       47,437               47,925
cell area                                            6,424 um2
=============================== ==================== ====================

Repair after placement resized 56 cells and added 199 hold buffers. The
remaining setup misses are the rotation pipeline's output registers
(``g_pipe[0].u_rotator.y_im[0][103]``, -15 ps, and neighbours) and the pair
registers (``pair_re[118]``, -15.5 ps), both within reach of the tree stage,
and ``scan_out[1]`` at -3.6 ps against its 237 ps. The worst hold path is a
write-data register into ``u_sram0.u_macro/wd_in[43]``, whose 50 ps hold is
met by 49.3 ps before any clock tree.

In shift mode (``scan_en`` held at 1, so every clock gate's test enable is
1), ``check_setup -no_clock`` on the placed partition found no unclocked
register.

Placement of the RTL's own setting
----------------------------------

From RTL snapshot 6 the eigen partition sets ``ROT_PIPES`` = 1 itself
(46,420 cells, 6,245 flops). Run eigen-6 took it through the committed
flow:

=============================== ==================== ====================
Figure                          eigen-6 global       eigen-6 placed
                                placement
=============================== ==================== ====================
setup WNS, func (slow)          -62 ps               -28.1 ps
setup TNS, func                 -1.0 ns              -0.095 ns
hold WNS, func (fast)           -11.0 ps             -2.5 ps
setup WNS, shift                                     +6,188 ps
hold WNS, shift                                      +0.9 ps
placed cells, taps out                               45,577
cell area                                            6,379 um2
SLVT share                                           11.8%
=============================== ==================== ====================

The worst setup paths end in the rotation pipeline
(``g_pipe[0].u_rotator.y_im[0][82]``, -28.1 ps), the trace accumulator
(``trace[15]``, -10.3 ps) and the pair registers (``g_pair[2].value_im[16]``,
-6.4 ps). The hold miss is a write-data register straight into
``u_sram0.u_macro``, whose 50 ps hold the repair at ideal clocks left 2.5 ps
short. The floorplan check passes this placement.
