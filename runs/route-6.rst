Partitions rebuilt for closure, the ECO stage's router, the top's drop and band
===============================================================================

Partition flow changes (runs lane-r5 and eigen-r5)
--------------------------------------------------

Both partitions were rebuilt from their floorplans with five changes to the
flow, each at a cause read in an earlier report.

===================================== =============================================== =================
Change                                Cause                                           Report
===================================== =============================================== =================
pins spread evenly in each group      the pin placer packed each group two M5 tracks  top-r6d, so-top-1
                                      apart, and the top's router could not escape
                                      them in the band below the lanes
a buffer at every port pin, kept by   the lane's first cell behind ``evw_data[124]``  flat-final-1
the setup repair                      stood 86 um from its pin, the view gave the pin
                                      23 fF, and flat timing read 1,328 ps of slew
fanout 24 and data slew 200 ps as     one BUFx6f drove 95 inputs at 392.5 ps          so-eigen-2
repair bounds
clock leaves over 24 registers split  a leaf of 42 registers over 34 um read 82 ps of so-eigen-2
into groups of 16                     clock slew
one supply pin rectangle per VIA56    the top's drop analysis fed each partition's    so-top-1
cut                                   current in at mid-strap (below)
===================================== =============================================== =================

The lane's 637 pins now stand three or four M5 tracks apart (563 gaps of 3
tracks, 73 of 4), against two before. At placement no data net of either
partition drives more than 24 inputs. The port buffers are BUFx4f on inputs
and BUFx6f on outputs; ``buffer_ports`` gives them no dont_touch, and a first
attempt that set it stopped the repairs (RSZ-3006 on a net that an output
buffer loads, RSZ-3009 at an input port).

A clock transition bound of 50 ps at the slow corner was tried with these
changes (run eigen-r5a, stopped at detailed routing) and dropped. Its clock
tree stage gave exactly the same tree, balancing and figures as run eigen-r5
without it. Both show a longer tree in the eigen partition than eigen-r4:
the builder's repair of the root wire inserted 46 buffers (27 in eigen-r4)
and its latency balancing 533 delay buffers (290), and the registers' mean
clock arrival at the clock-tree stage is 592.6 ps against 369.5 ps. The
cause was not found. The lane's tree grew less (385.6 ps against 341.6 ps
after balancing, run lane-r5).

Run lane-r5 (flow at 01ddf8d) routed without a violation in five iterations
(8,104 / 1,152 / 710 / 13 / 0, 64 min at 8 threads, 18.3 GB at its peak,
beside the eigen partition's router for its first half hour), against
8,354 / 1,122 / 756 / 16 / 0 for lane-r4. A sign-off run on the checks that
read the layout (run so-lane-r5-part, ``--only`` slack, clocks, electrical,
routing, lvs, macros, placement, grid, parasitics, corners, sdc,
constrained, exceptions, structure, crossings, size, ir and antenna; drc,
power, gatesim, equiv, rtl and the RTL checks were not run):

============ ===================================== ======================================
Check        lane-r4 (so-lane-2)                   lane-r5 (so-lane-r5-part)
============ ===================================== ======================================
slack setup  -22.7 ps, 17 endpoints, multipliers   -36.1 ps, 13 endpoints, worst
                                                   ``cov_rsp_ready`` to the clock gate
                                                   ``u_readout.u_gate_port.u_icg``
slack hold   -5.7 ps fast, at ``evw_data[102]``    -12.3 ps slow, -10.1 ps fast, at
                                                   ``evw_data[96]``
clocks       pass                                  pass
electrical   pass                                  pass
ir           0.42%                                 0.505% against 0.5%, at
                                                   ``delaybuf_248_clk`` (58.4, 1.35) um
the rest     pass                                  pass (those run)
============ ===================================== ======================================

Three causes can be read from these reports:

- ``evw_data[96]`` has no port buffer. It drives ``wire494``, a buffer that
  timing-driven global placement had put 105 um inside the lane, and
  ``buffer_ports`` skips an input that already drives a buffer. Only 86 of
  the 314 read inputs ended in a buffer of their own (227 were inserted; the
  hold repair put delay cells in front of others). The port buffers now go
  in before global placement and are held at their pins through it (flow
  change after this run). Through detailed placement on the same netlist
  (run lane-pb-1, 4 threads), 309 input and 302 output buffers went in, the
  pin-to-first-cell distance of the inputs fell from a median of 4.0 um and
  a 90th percentile of 80.5 um to 3.1 and 15.1 um, and placement setup read
  -17.2 ps against -27.8 ps.
- The worst setup paths run from an input port into a clock gate's enable
  (``cov_rsp_ready``, ``vout_ready``). The gate sees the clock about 155 ps
  before the registers' mean, from which the 700 ps input budget counts, and
  its setup time is 63 ps, so the port leaves about 70 ps for the input
  buffer and the logic. In lane-r4 the worst of them missed by 20.7 ps
  (``vout_ready``, so-lane-2), behind the multipliers. The
  budget of the pins that feed clock-gate enables is to be revised with the
  top's side of it.
- The drop is highest at the south edge of the core, below the first M6
  strap pair (which keeps 1 um from the core's end), where the port and
  clock buffers now stand.

The eigen partition (run eigen-r5) reached global routing with setup -40.6
ps, from ``cov_valid`` into ``cov_accepted[6]``, whose register sees the
clock at 540.3 ps against a mean of 629.5 ps, and hold -5.9 ps; its
clock-tree stage had left hold at -37.6 ps after 252 hold buffers (RSZ-0064).
Its router ended iteration 0 at 9,537 violations (eigen-r4: 9,688) and was
stopped in iteration 1, since it could not end before this record. No data
net of either partition drives more than 24 inputs at placement.

Timing ECO stage: the router's half a million violations
--------------------------------------------------------

The stage extracted the routed wires in the same session that later ran the
detailed router. ``extract_parasitics`` rewrites the wire of every routed net
in the database that it reads: on the lane-r4 database all 64,167 signal wires
came out reordered into trees with junctions and pin references, and the
router's 93,193 patches were gone. Two router probes on the routed lane, with
no repair and one iteration, separate the causes:

=========== =========================================== ==========================
Probe       Database                                    Iteration 0 at 10/20/30%
=========== =========================================== ==========================
eco-probe-5 routed.odb as it stands                     0 / 0 / 63
eco-probe-6 the same after ``extract_parasitics``       0 / 0 / 559,244
=========== =========================================== ==========================

Probe 6 marks the same nets as run lane-eco-4 (``net71``,
``u_readout.sram_read_data[102]``). Which part of the rewrite the router
misreads was not found. Probe 5 also shows that the router cannot keep the
routed wires: it ran pin access, track assignment on every net and a pass over
the whole die, and stopped at about 55% with DRT-1231 on an untouched pin
(``vector_data[182]$_DFF_P_/SE``).

The stage now extracts in a child OpenROAD session that reads the saved
database and writes a SPEF, which the stage reads for each corner. Unchanged
cells are LOCKED around legalization, the nets whose pins changed or moved get
new guides from an incremental global route, and every signal net is then
routed again from its guide. ``ECO`` = 2 adds ``repair_design`` and a setup
repair that only swaps threshold voltage and sizes up.

Run lane-eco-5 (the stage on lane-r4's routed database, 4 threads): before
the repair setup -22.7 ps and hold -3.8 ps (sign-off read -5.7 ps); 10 hold
buffers, 20 nets with new guides, 4.2 um of legalization moves in all. Its
router took 11 min for pin access and 32.5 min for iteration 0, which ended
at 11,747 violations (the route stage's own iteration 0 on lane-r4: 12,093),
and read 8,475 in iteration 1 when a memory watch at 20 GB stopped it after
69 minutes. So the stage has not yet ended once, and stays off. A dry run of
``ECO`` = 2 without the router (eco-dry-2) resized 190 cells and took the
lane's failing endpoints from 17 to 13, with the worst slack 0.3 ps worse on
the same multiplier path.

Static drop at the top
----------------------

The drop of so-top-1 (VDD 7.22%, VSS 6.93%, inside ``u_eigen``) lies in the
analysis' model of a partition, not in the grid. In its network (written with
``write_pg_spice`` on a copy of the so-top-1 layout, with OpenROAD's own
analysis, not sign-off's) each partition's supply terminal is one node tied
to the centre of each M6 pin rectangle. Each strap was one rectangle across
the partition, so all of the eigen partition's 50.5 mA entered at x = 441.9
um, 4.9 and 5.9 um of one-track M6 from the nearest M7 landings. Following
the largest current from that node up to M9, the I*R terms sum exactly to
the reported drop:

=============================== ============ ============
Layer on the path               u_eigen VDD  u_lane3 VDD
=============================== ============ ============
M6 strap, centre to M7 landing  37.05 mV     26.01 mV
V6 (7-cut landing)              0.64 mV      0.47 mV
M7                              7.32 mV      3.57 mV
V7                              0.25 mV      0.18 mV
M8                              5.02 mV      3.56 mV
V8                              0.23 mV      0.09 mV
total                           50.51 mV     33.88 mV
=============================== ============ ============

No VIA56 or M5 strap is missing (2,340 cuts in the eigen partition) and the
M9 feed costs 0.23 mV. Each M6 supply pin is now drawn as one rectangle per
VIA56 cut, over the same strap. On copies of the so-top-1 layout with split
abstracts, OpenROAD's analysis read 3.92 mV (0.56%) on VDD and 3.06 mV
(0.44%) on VSS at the worst terminal, and the partitions alone unchanged
(eigen 0.48%, lane 0.42%). These are not sign-off figures; sign-off has not
run on a layout with split pins yet.

The top's band under the lanes
------------------------------

On the top-cts-2 global-route database, the top cell on each lane pin's net
sits a median 3.7 um below the pin but 22 um to the side (90th percentile
112 um), so about 107,000 um of east-west wiring runs right under the pin
edge, up to 440 nets across one point. In the 10 um under the edge, M2, M4
and M6 were 73 to 87% used. Run top-band-1 (floorplan to global route on the
lane-r4 and eigen-r4 views, 3 threads, 87 min) kept a 10 um strip under each
lane free of cells and padded the register tables at global placement:

=============================================== =================== =================
Figure at global route                          top-cts-2           top-band-1
=============================================== =================== =================
setup WNS                                       -17.7 ps            +0.4 ps
hold WNS                                        +7.0 ps             +9.5 ps
instances                                       42,165              41,608
hold buffers at place / cts / grt               496 / 3,373 / 1,287 467 / 3,894 / 540
M2/M4/M6 gcells over 75%, strip rows            66.7%               59.7%
M2/M4/M6 gcells over 75%, 10 um below the strip 49.9%               56.4%
M6 guides over the lanes / in the band          18 / 91,117 um      2 / 88,234 um
=============================================== =================== =================

No gcell overflowed. The strip is now in the top's floorplan; the padding is
not yet in the flow. The same run showed why the buses stay in the band: the
global router counted every M6 gcell over a lane as full, reserved tracks
included. One sampled gcell suggested that obstructions one wire wide on the
blocked tracks would leave two of three reserved tracks open, and the views
wrote them so for run top-band-2 (the top from its floorplan to global
route on abstracts of lane-r4 and eigen-r4 written that way, with the flow
at 8d0ffbb and the top netlist from before the RTL changes below; 3 threads,
88 min). They did not help, and that views change was taken back:

======================================= =================== ================= =================
Figure at global route                  top-cts-2           top-band-1        top-band-2
======================================= =================== ================= =================
M6 guides over the lanes / in the band  18 / 91,117 um      2 / 88,234 um     11 / 78,743 um
M7 guides over the lanes / in the band  661 / 6,737 um      46 / 819 um       51 / 355 um
M6 gcells over the lanes at full usage  all                 all               all
M2/M4/M6 gcells over 75%, strip / below 66.7 / 49.9%        59.7 / 56.4%      60.6 / 55.4%
setup WNS                               -17.7 ps            +0.4 ps           -47.0 ps
hold WNS                                +7.0 ps             +9.5 ps           +8.2 ps
hold buffers at place / cts / grt       496 / 3,373 / 1,287 467 / 3,894 / 540 399 / 4,158 / 706
======================================= =================== ================= =================

The router's M6 resource count was the same in all three runs. In a small
test die with one lane abstract and 150 nets across it (probe t10b), the old
pattern, the new one and even a single one-wire obstruction per period all
left every M6 gcell over the lane full, and the nets went round it. Only an
abstract without M6 obstructions and a region adjustment of two thirds on M6
over the lane let all 150 nets cross on M6; the detailed router would then
need the blocked tracks from elsewhere, which was not tried. The lane-pin
escape spans in the band fell from 111,730 um to 80,311 um (at most 363 nets
across one line against 442), from the other flow changes since top-band-1,
whose effects were not separated; the setup at global route of -47.0 ps was
not read. With M7 as the top routing layer the router also gave M7 no
capacity over the partitions (1,723,067 resources against 2,816,111 with M8
allowed); that was not changed.

Top RTL changes
---------------

Two RTL changes at the top, each with its reason from so-top-1:

- The release flags ``core_released`` and ``ahb_released`` come from release
  chains of two flops each, set by the raw reset, which synthesis cannot
  merge with the synchronizers (``crossings``). A transfer whose address phase
  ends at the first edge after ``hresetn`` rises gets one wait state from a
  new flop ``early_transfer``, and ``ahb_hreadyout`` stays high while
  ``hresetn`` is low. The top unit bench's ``ahb_reset`` run is unchanged and
  passes, and a new run ``ahb_release`` checks the held transfer.
- ``egr_valid`` and ``egr_last`` come straight from flops in a new egress port
  buffer (``spe_top_egress_port``), cleared at once by the core release
  (``output_setup`` at ``egr_valid``), and each merge stage has its own copy of
  the grant (setup from ``u_egress.grant[0]``).

The top unit bench passes 13 of 13 runs, and sign-off's design, bench,
coverage and mutants checks pass on the new RTL (latency 136 cycles, as
before). The checks that need a layout (``crossings``, ``slack``, ``equiv``)
have not run on it.

What was not run
----------------

- drc, power, gatesim, equiv and rtl on lane-r5, and every check on
  eigen-r5, whose routing was stopped;
- the ECO stage to its end (lane-eco-5 was stopped at 20 GB);
- any top layout with the new partitions, the strip or the new abstracts'
  M6 pattern: the top's sign-off figures are still those of so-top-1;
- the ``u_registers`` placement padding of top-band-1, which is not in the
  flow;
- flat timing and the clock report on the new partition layouts.
