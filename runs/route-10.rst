Top routed clean on the signed-off views, and its first sign-off since
======================================================================

Run top-r8 stopped after router iteration 3 with 1,182 violations, 1,016 of
them M6 spacing between top nets on the reserved tracks and the lanes'
abstracts (``runs/top-clock-1.rst``). The abstract drew each pair of blocked
M6 tracks as one 96 nm shape, which counts as a wide shape and wants 72 nm
of spacing, so a wire on the reserved track between two pairs, 32 nm away,
was always in violation. The abstract now draws one track-wide shape per
blocked track (``flow/scripts/views.tcl``, 37bc2ee), the partitions' views
were written again from their signed-off layouts (lane-r12b, eigen-r7) with
``LAYOUTS_READY=1``, and the top was built again from synthesis on them
(layout top-r9, flow of 37bc2ee, ``BLOCK_VIEWS_READY=1``). The router's cap
went from iteration 3 to 9 for the low-layer violations that were left.

Build
-----

Synthesis, placement, clock tree and global route gave the same figures as
top-r8, since none of them reads the M6 obstructions (the global route
stands on copies of the abstracts without them): clock tree setup +0.2 ps,
hold +8.9 ps, 3,310 hold buffers; global route setup -0.3 ps, hold +3.1 ps,
no overflow. The detailed router (10 threads) ended clean after iteration 7:

========== ============ ============ ===========
Iteration  Violations   top-r8       Time
========== ============ ============ ===========
0          13,425       15,113       26 min
1          2,254        3,388        32 min
2          1,660        2,794        18 min
3          170          1,182        13 min
4          28                        8 min
5          13                        13 min
6          13                        5 min
7          0                         40 min
========== ============ ============ ===========

The route took 2 h 34 min with a peak of 19.0 GB. After iteration 1 no
violation was on M6; 1,703 of the 2,254 lay in the band under the lanes'
pins, and the last 13 were M2 spacing at clock-gated register-table flops
of ``u_registers`` in it.

The buses still run in the band rather than over the lanes. On the routed
database, the top's M6 wires over the lanes add up to 1,307 um (70 nets),
against 74,608 um in the 30 um band below the lanes and 1,011 um elsewhere
(own count of wire shapes, ``openroad -python``). The band now routes
clean, so this is a difference from the plan's floorplan, not a miss.

Final stage (extracted, the flow's two-corner session): setup -18.3 ps
(TNS -1.39 ns), hold -31.0 ps (TNS -1.30 ns), 252,208 instances. The timing
ECO stage was off at the top (``ECO`` = 0).

Sign-off run so-top-r9
----------------------

A whole ``signoff run signoff/spe_top.toml -j 11 --record`` on top-r9, with
the partitions' passing runs so-lane-r12b and so-eigen-r7 in place for the
``levels`` check. Against so-top-1 (the top-r6 layout):

====================== ================================ ============================================
Check                  so-top-1                         so-top-r9
====================== ================================ ============================================
routing                1,167 violations                 pass
ir                     VDD 7.22%, VSS 6.93%             pass
clocks, port skew      97.5 ps                          pass
slack, output setup    -10.1 ps at egr_valid            pass
crossings, reset       release flags on raw resets      pass
macros                 eigen LEF against eigen-r4       pass
levels                 partitions FAIL                  pass
lvs                    71 shorts                        pass
drc                    118 markers in seven rules       1 marker (M2.S.6)
slack, setup           -163.5 ps, 228 endpoints         -18.3 ps, 184 endpoints (func, slow)
slack, hold            -39.3 ps, 295 endpoints          -19.1 ps, 29 endpoints (fast, both modes)
clocks, slew (typical) 193.2 ps, 34 pins                145.1 ps, 123 pins
electrical, data slew  576.5 ps, 165 pins               777 to 813 ps, 10 pins
equiv                  pass                             clocks: u_request_sync.data_out
rtl                    pass                             259 next states, 1 clock
crossings              reset only                       unlisted hclk-clk pair,
                                                        synchronizer of u_ahb.request
====================== ================================ ============================================

The new misses have three causes, each found in the report and fixed in the
flow (7ed27d5, c68b115), not yet through a top layout:

- The clock-tree stage moves a register more than 30 um from its leaf to a
  nearer leaf of the same tree. It named a tree by the root cell it reached
  through buffers, or "port" when it reached a port, so at the top the trees
  of ``clk`` and ``hclk`` counted as one, and ``u_request_sync.data_out``
  (``clk``) went to an ``hclk`` leaf: its clock pin is on ``clk`` in
  ``floorplan.odb`` and ``placed.odb`` and on an ``hclk`` leaf from
  ``cts.odb`` on (own probe of each stage's database). This gives
  the ``equiv`` clock miss and the unlisted ``hclk``-to-``clk`` crossings.
  The ``rtl`` check's 259 next-state misses (``u_scheduler.buffer``, and
  three ``u_registers`` flops without a partner by name) were not traced;
  whether they follow from the same register's clock is to be seen on the
  next layout. A tree rooted at a port is now named by its net.
- Scan chain 20 ended on ``u_request_sync.stage1``, the first stage of a
  synchronizer, which then fed ``scan_out[20]`` as well. The stitch looked
  for a flop of another clock on the last flop's D net, but a QN-only flop
  reaches it through an inverter. The check now walks through inverters and
  buffers (it finds ``u_request_sync.stage1`` on top-r9's floorplan and
  placement, own probe).
- One ``TIEHIx1`` drove 13 set and reset pins across the top (the 10 data
  pins over 320 ps, 0.78 to 0.81 ns). The place stage now gives each tie
  load its own tie cell (``repair_tie_fanout``; 2 ties became 14 on
  top-r9's global placement, own probe).

Setup misses at 184 endpoints, worst from ``u_lane0/evw_ready`` (547.8 ps
from the lane's clock in its Liberty view) over eight top cells into
``u_writeback_bus.u_end``. Hold misses are on shift paths into scan inputs
(``u_ingress_bus.u_end.out_data[42]`` to ``u_readout.west_word[64]/SI``, the
capture clock 132 ps later than the launch at the fast corner). The timing
ECO's mode 3 was tried on top-r9's routed database outside make (trial
top-eco3-1, 2 threads, the stage's own script with ``ECO=3``):

::

   eco: before, setup -18.3 ps, hold -19.1 ps (extracted)
   eco: round 0, 126 cells slower and 360 faster, setup 0.0 ps, hold -6.3 ps
   eco: round 1, 1 cells slower and 76 faster, setup 2.9 ps, hold -4.5 ps
   eco: after, setup 3.1 ps, hold -4.5 ps (extracted, wires unchanged)

so the top's stage is now on in mode 3. The hold paths that it leaves end in
hold buffers that are RVT already. The top's clock slew (123 register clock
pins over 60 ps at the typical corner, worst behind the repeater
``wire17256``, a BUFx12f that drives nine ``g_config[3]`` registers) has not
been read further.

What failed or was not checked
------------------------------

- so-top-r9 says FAIL (1 h 25 min at 11 cores, ``--record``): setup, hold,
  clock slew, data slew, equiv, rtl and crossings as above, and one DRC
  marker (M2.S.6 at (391.95, 152.39) um, not read yet). Port-register skew
  is 35.1 ps at the slow corner, the static drop 0.62% (VDD) and 0.52%
  (VSS), power 191.8 mW. The three fixes and mode 3 need a top rebuilt from
  placement (about 3 h 30 min to a routed database at 10 threads).
- The flat timing, the clock report and the top's scan shift simulation were
  not run on top-r9.
- The trial top-eco3-1 ran on a copy outside make; its swaps are not in
  top-r9.
- The buses' use of the band instead of the reserved tracks over the lanes
  was not changed.
