Top clock slew, hold margin and partition sides after so-top-r9 (run top-r10)
=============================================================================

Sign-off run so-top-r9 on layout top-r9 (``runs/route-10.rst``) failed clock
slew, hold, data slew, one DRC marker and the three checks that followed
from one register on the wrong clock. The fixes below went into the flow,
and the top was built again from its floorplan on the same partition views
(lane-r12b, eigen-r7) as layout top-r10, with ``BLOCK_VIEWS_READY=1``.

Clock slew
----------

123 register clock pins read 65 to 145 ps at the typical corner, against
60 ps. The global router keeps a clock net on M4 and above only where the
net drives no register, so every leaf net routes on M2 and M3 like a signal.
The worst pin, ``g_config[3].u_config.cfg_write``, hung 100 um from its
leaf's wire repeater over 99 um of M2 (own count of the routed wire,
``openroad -python``). The others sat behind the ICGx1 gates of the steering
and pairing table, which drive their five registers themselves, or on
leaves whose clock gates lay 50 to 200 um off.

The clock-tree stage now puts a BUFx8 beside every clock pin that lies more
than 30 um from its driver (one per group of pins within 20 um), so that the
long wire drives a buffer, and it sizes a clock gate that drives registers
itself up until they read at most 40 ps at the slow corner on the placement
estimate. On top-r9's clock-tree database, the same pass took the pins over
40 ps from 376 to 1 (40 buffers, 128 size steps). In top-r10 it added 39
buffers and 130 size steps, and 6 pins were left over 40 ps on the estimate,
the worst 70.7 ps at the clock input of ``g_config[3].u_config``'s gate.

Hold margin
-----------

The worst hold path of top-r9 read +3.1 ps at global routing and -19.1 ps
at sign-off's fast corner, on shift paths into scan inputs whose capture
clock came 132 ps after the launch. A 25 ps margin at global routing made
the resizer route again after every buffer, and its first pass over 6,004
endpoints ran for more than an hour before the run was stopped. The top now
repairs hold with a 20 ps margin at the clock-tree stage, on the placement
estimate, and keeps 10 ps at global routing. A 30 ps margin took 12,456 hold
buffers where 10 ps took 3,747, for the 29 endpoints that missed.

Partition sides
---------------

The DRC marker (M2.S.6, corner-to-corner spacing, at (391.95, 152.39) um)
lies inside ``u_lane2``. The abstracts block M1 to M4 only from 1.08 um
inside the partition's sides, where the partition's M2 rails end, and a top
M2 wire started in that strip 19 nm corner to corner from a rail end. The
router does not check that rule, so the top's route stage now blocks each
partition's whole outline on M1 to M4. The partitions' pins are on M5 and M6.

Build
-----

============================ ============== =======================
Stage                        top-r9         top-r10
============================ ============== =======================
tie cells                    2              14
clock-tree hold buffers      3,310          8,022
clock-tree setup / hold      +0.2 / +8.9 ps -0.04 / +19.5 ps
global route setup           -0.3 ps        -6.1 ps (TNS -0.114 ns)
global route hold            +3.1 ps        +6.4 ps
global route overflow        0              0
instances after global route not recorded   48,076
cell area after global route 4,209 um2      4,539 um2
============================ ============== =======================

At global routing the hold repair still had 377 endpoints below its 10 ps
margin (worst ``u_readout.west_word[79]``, -10.7 ps on the routed estimate
after +19.5 ps on the placement estimate) and took 37 min for 42 buffers.
The setup repair left 40 endpoints, worst ``u_egress.u_port.egr_data[89]``.

The detailed route ran at 11 threads and was stopped after iteration 3,
before it could end. The saved global route is the start of the next route
(``make -o grt-spe_top gds-spe_top BLOCK_VIEWS_READY=1``). It followed
top-r9's course:

========== ============ ============
Iteration  top-r10      top-r9
========== ============ ============
0          24,151       13,425
1          2,358        2,254
2          1,841        1,660
3          210          170
========== ============ ============

Pin access and iterations 0 to 3 took 1 h 34 min. All 210 violations of
iteration 3 lie at y = 100 to 150 um, in the band below the lanes, 99 of
them on M2 (own count of ``reports/route_drc.rpt-3.rpt``
by layer and type: end-of-line keep-out 87, metal spacing 76, shorts 24).

Flat timing on top-r9 (run flat-r9)
-----------------------------------

``make flat-timing`` ran on the sign-off runs' netlists and parasitics of
lane-r12b, eigen-r7 and top-r9 (``FLAT_NETLIST`` and ``FLAT_SPEF`` pointed
at so-lane-r12b, so-eigen-r7 and so-top-r9, 2 threads):

====== ======= =============== ============== =============== ==============
Mode   Corner  setup WNS       hold WNS       flat-final-1    flat-final-1
                                              setup           hold
====== ======= =============== ============== =============== ==============
func   slow    -28.5 ps        +1.9 ps        -246.9 ps       -111.7 ps
func   fast    +137.3 ps       -19.1 ps       +40.6 ps        -78.8 ps
shift  slow    +447.9 ps       +19.7 ps                       -57.0 ps
shift  fast    +702.8 ps       -3.9 ps
====== ======= =============== ============== =============== ==============

The worst setup paths end at ``u_writeback_bus.u_end`` and the worst hold
paths at the scan inputs of ``u_readout.west_word``, the same endpoints
that so-top-r9 reports for the top alone, so the partitions' boundary no
longer leads. Both shift-mode runs also fail on 57,452 unconstrained
endpoints, the gated flops, as recorded in ``runs/flat-timing.rst``.

Clock report on top-r9 (run clock-r9)
-------------------------------------

``make clock-report CLOCK_STAGE=final`` on lane-r12b, eigen-r7 and top-r9
(extracted parasitics, 2 threads) passes at the fast corner and fails at
the slow one, where two partitions' registers sit more than 30 ps from the
top's register mean (518.0 ps):

::

   clk   u_lane0    pin   220.5  registers min   507.4  mean   542.7  max   605.4  offset  +24.7
   clk   u_lane1    pin   179.5  registers min   466.4  mean   501.7  max   564.4  offset  -16.3
   clk   u_lane2    pin   176.9  registers min   463.8  mean   499.1  max   561.8  offset  -18.9
   clk   u_lane3    pin   243.3  registers min   530.2  mean   565.5  max   628.2  offset  +47.5
   clk   u_eigen    pin   203.3  registers min   541.7  mean   572.7  max   654.5  offset  +54.7

The partitions' clock pins are 66 ps apart among themselves, so the top's
tree for them needs balancing on routed wires. clock-final-1 on top-r6 read
82 to 222 ps.
