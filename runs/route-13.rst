Top-r10c: clock buffers swapped for useful skew, and the top signed off (runs top-r10c, so-top-r10c)
=====================================================================================================

Layout top-r10c is top-r10's routed database (``runs/route-12.rst``) through
the timing ECO stage again, whose mode 3 now also swaps the threshold
voltage of clock buffers (``flow/scripts/clock_swap.tcl``), then the final
step and GDS, as

::

   make -o route-spe_top gds-spe_top BLOCK_VIEWS_READY=1 NUM_THREADS=6

No cell moved and no wire changed; the stage took about 4 minutes, the
final step and GDS about 10.

Cause
-----

so-top-r10 missed setup by 20.7 ps at 139 endpoints, all from the input
``egr_ready`` into the egress port registers: the port budget counts from
the mean clock arrival (the reference register at 577.7 ps), and the
capture registers' leaf ``clkbuf_leaf_83`` delivered the clock at 455.4 ps.
The data path was seven SLVT cells already, so the data-path swaps had
nothing left. A probe on top-r10's final database with sign-off's own SPEF
(outside make) swapped the nine leaf buffers of the failing registers from
LVT to RVT: setup -23.3 to -11.2 ps, hold unchanged at -2.6 ps. The same
probe read the worst hold paths, shift paths through seven RVT hold
buffers from an RVT flop, with no data-path swap left either.

Fix
---

Where a setup or hold miss is left after the data-path swaps, the stage
now tries the clock buffers above the capture register (slower for setup,
faster for hold) and above the launching register (the opposite), from
the leaf upward, each one step of threshold voltage of the same size. A
buffer is a candidate only if everything below it is registers through
buffers alone (no clock gate, partition pin or port) and at most 1,000
of them; a swap stays only if the endpoint gains at least 0.5 ps, the
worst setup and hold into and out of the registers below do not fall
below the margins (3 ps and 5 ps) or below what they were, and a port
register stays within 45 ps of the port registers' mean (or comes closer).
A buffer tried once in a round is not tried again in it (without that, a
probe with the 1,000-register bound ran 36 minutes and was stopped; with
it, 50 s).

Stage log (the flow's own extraction of the routed layout):

::

   eco: before, setup -62.9 ps, hold -10.5 ps (extracted)
   eco: round 4, 0 cells slower and 0 faster, setup -23.3 ps, hold -2.6 ps
   eco: clock round 0, 46 clock buffers swapped, setup 3.6 ps, hold -1.1 ps
   eco: clock round 1, 1 clock buffers swapped, setup 3.6 ps, hold 0.8 ps
   eco: clock round 2, 0 clock buffers swapped, setup 3.6 ps, hold 0.8 ps
   eco: after, setup 3.6 ps, hold 0.8 ps (extracted, wires unchanged)

Against top-r10's final database, 47 clock cells changed: 44 from LVT to
RVT (20 leaf buffers and 16 ``clkport`` delay buffers above the egress
port registers, and eight branch buffers of that subtree, up to
``clkbuf_2_3_0``, 521 registers), and three from LVT to SLVT (two buffers
of ``u_readout``'s west gated clock and one of ``u_scheduler``'s buffer
clock, for the hold misses). The final step also gave 53 filler and decap
cells beside them the new flavour. The final step's own report reads
setup -10.6 ps and hold -5.2 ps (``reports/final.json``; it read -36.7 ps
and -5.2 ps on top-r10, when sign-off read -20.7 ps and -2.6 ps).

Sign-off (run so-top-r10c)
--------------------------

``signoff run signoff/spe_top.toml -j 7 --record`` on the final layout
(2 h 1 min, DRC the longest item): **SIGNOFF PASS**, 29 checks passed.
A first attempt on the same layout was stopped after 18 minutes: its slack
check passed all 44 items and failed only on the two pending slack rows
("nothing fails under the pending row: remove the row"), which were then
removed.

================ ================================ ================================
Check            so-top-r10                       so-top-r10c
================ ================================ ================================
slack, setup     -20.7 ps at 139 endpoints        +3.2 ps (egr_ready to
                                                  ``u_egress.u_port.spare_beat[62]``)
slack, hold      -2.6 ps at 9 endpoints (fast)    +0.8 ps (fast, func and shift;
                                                  ``spare_data[131]`` to
                                                  ``west_word[10]/SI``)
port skew        50.1 ps                          46.6 ps (at most 50.85 ps; port
                                                  mean 541.7 ps)
clock slew (TT)  47.9 ps                          47.9 ps
ir               0.61%                            0.61%
power            192.0 mW                         192.0 mW
drc, lvs,        pass                             pass
routing
================ ================================ ================================

Flat timing (run flat-r10c)
---------------------------

``make flat-timing`` on the sign-off runs' netlists and parasitics of
lane-r12b (so-lane-r12b), eigen-r7 (so-eigen-r7) and top-r10c
(so-top-r10c):

====== ======= =============== ============== =============== ==============
Mode   Corner  setup WNS       hold WNS       flat-r10 setup  flat-r10 hold
====== ======= =============== ============== =============== ==============
func   slow    -6.2 ps         +16.3 ps       -21.9 ps        +16.6 ps
func   fast    +142.7 ps       -0.7 ps        +131.1 ps       -2.6 ps
shift  slow    +819.5 ps       +16.3 ps       +819.5 ps       +32.1 ps
shift  fast    +905.1 ps       -0.3 ps        +905.1 ps       -0.2 ps
====== ======= =============== ============== =============== ==============

The worst setup path starts at the lane's register ``u_lane3/vin_ready``,
clocked at 599.7 ps, and ends at the top's
``u_ingress_bus.u_end.out_data[95]``, clocked at 452.2 ps; the top's
sign-off, which times the lane by its Liberty view, reads at least +3.2 ps
there. The func hold miss is the input ``ing_data[93]`` into
``u_ingress.port_data[93]``: flat timing counts the input budget from the
mean arrival over the partitions' registers as well (317.9 ps at the fast
corner). The shift hold miss is ``u_readout.u_end.out_data[103]`` into
``u_eigen/cov_word[103]``. Both shift runs still fail on the 57,452
unconstrained gated flops (``runs/flat-timing.rst``).

Clock report (run clock-r10c)
-----------------------------

``make clock-report CLOCK_STAGE=final`` on lane-r12b, eigen-r7 and
top-r10c (extracted parasitics, 2 threads):

::

   slow corner: clk registers 4811  min 466.7  mean 541.7  max 631.6
   clk   u_lane0    pin   218.1  registers mean   540.3  offset   -1.4
   clk   u_lane1    pin   180.0  registers mean   502.2  offset  -39.6
   clk   u_lane2    pin   177.0  registers mean   499.2  offset  -42.5
   clk   u_lane3    pin   239.6  registers mean   561.8  offset  +20.0
   clk   u_eigen    pin   198.8  registers mean   568.2  offset  +26.4

   fast corner: clk registers 4811  min 301.0  mean 348.6  max 406.7
   clk   u_lane1    pin   120.7  registers mean   314.5  offset  -34.1
   clk   u_lane2    pin   120.2  registers mean   314.0  offset  -34.7

The swaps raised the top's register mean by 3.5 ps (538.2 to 541.7 ps), so
u_lane1 and u_lane2 moved further out (clock-r10: -36.1 and -39.0 ps) and
u_eigen further in (+29.9 ps).

Scan shift simulation
---------------------

``make scan-sim-spe_top`` on the top-r10c final netlist with the lane-r12b
and eigen-r7 netlists: SCAN SHIFT PASS, 24 chains, 267 clock gates, 1,906
shift cycles.

What failed or was not checked
------------------------------

- The hold margin at the top is thin: +0.8 ps at the fast corner on one
  shift path. The clock-buffer swaps stop at misses; they do not build
  a margin.
- The clock-buffer swaps can only move whole subtrees without clock gates
  or partition pins, so they cannot balance the partitions' clock pins:
  ``u_lane1``'s pin hangs on the same buffer as ``u_lane0``'s, and
  ``u_lane2``'s on the one that feeds ``u_lane3`` and ``u_eigen``
  (probe on top-r10c). The clock report's offsets stay a clock-tree matter.
- Flat timing still misses (above), and the clock report fails on
  u_lane1 and u_lane2 at both corners.
- Shift mode in flat timing still leaves the 57,452 gated flops
  unconstrained.
- DRC ran on 368 of the die's 1,836 windows, as sign-off draws them.
