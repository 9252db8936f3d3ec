Own target checks, clock trees and flat timing before routing
==============================================================

The sign-off command does not measure the SLVT share, the starting
utilization, the top's channels, the clock trees across the levels or the
timing of the flat design, so the flow has its own scripts for them
(``make targets-LEVEL``, ``make clock-report`` and ``make flat-timing``,
with the variables in ``flow/checks_layout.mk``). No level is routed yet.
We ran the scripts on what the flow had built from the RTL of commit
3816c83: the floorplans and placements of all three levels (the lane and
eigen placements have 55,095 and 45,577 cells, as in runs lane-6 and
eigen-6) and their clock trees. Later changes to the RTL and the floorplan
scripts are not in these figures. Every parasitic below is the placement estimate, so the
figures are first estimates and judge the scripts more than the design.

SLVT share and floorplan targets
--------------------------------

Run targets-1 counted every standard cell, with taps, fillers, decaps and
macros left out. The starting utilization is taken on the floorplan
database. The floorplan check's outline part holds the flow's setting and
the aspect, and ``check_targets.py`` adds a band of half a percent around
the target. The top's channels come from the floorplan check's macro part,
which measures the gaps between neighbouring lanes (the strips at the die
edges are not channels).

========== =================== ========================================
Level      Database, cells     Figure
========== =================== ========================================
lane       floorplan           starting utilization 53.67% (54%)
lane       placed, 55,095      SLVT share 14.06%
lane       clock tree, 60,037  SLVT share 13.23%
eigen      floorplan           starting utilization 51.63% (52%)
eigen      placed, 45,577      SLVT share 11.79%
eigen      clock tree, 50,074  SLVT share 11.00%
top        floorplan           channels between lanes 10.0 um
top        placed, 21,030      SLVT share 2.56%
top        clock tree, 28,478  SLVT share 2.39%
========== =================== ========================================

Every figure meets its target. The final databases do not exist yet, so
the share is not yet counted after routing and fill.

Clock trees
-----------

Run clock-cts-1 read each level's clock-tree database with the committed
functional SDC, propagated clocks and the clock tree stage's wire estimate
(``estimate_parasitics -placement`` with clock wires on M5). A latency is
the midpoint of the early and late rising arrival at a pin, so the 5% OCV
spread is not in the skew. ``root`` is the arrival at the first cells behind
the clock port, which includes the SDC's driving cell.

========= ====== ==== ========================== ===== =========
Level     Corner Root Registers min / mean / max Skew  SRAM mean
========= ====== ==== ========================== ===== =========
lane      slow   34.7 296.6 / 325.2 / 358.4      61.8  274.3
lane      fast   17.8 171.1 / 188.3 / 219.0      47.9  202.4
eigen     slow   48.4 360.0 / 391.7 / 411.7      51.8  238.2
eigen     fast   25.9 212.9 / 229.2 / 246.8      33.8  155.0
top, clk  slow   41.0 644.0 / 714.7 / 823.3      179.2
top, clk  fast   23.7 395.0 / 438.7 / 526.4      131.5
top, hclk slow   25.5 166.4 / 174.3 / 195.0      28.6
top, hclk fast   12.8 93.7 / 100.9 / 118.6       24.9
========= ====== ==== ========================== ===== =========

All figures are in ps. On a tree that we built on a copy of the lane for this
purpose, the pins with the earliest and the latest arrival matched
OpenROAD's own ``report_clock_latency`` (early 271.66 ps and late
382.81 ps).

Across the levels, a partition's registers see the top's arrival at the
partition's clock pin plus the partition's insertion from its root. The
top's report holds the mean of that sum to within 30 ps of the mean of its
own ``clk`` registers, because the partition budgets count from the mean
arrival on both sides and 30 ps is the spread allowed to the port registers.

=========== ============== ============== ============== ==============
Partition   Pin, slow      Offset, slow   Pin, fast      Offset, fast
=========== ============== ============== ============== ==============
u_lane0     362.7          -61.5          238.1          -30.1
u_lane1     355.2          -69.1          219.3          -49.0
u_lane2     371.9          -52.3          236.7          -31.5
u_lane3     323.1          -101.2         204.6          -63.7
u_eigen     247.4          -124.0         165.7          -69.8
=========== ============== ============== ============== ==============

Every partition misses, so ``make clock-report`` fails::

  clk   u_lane3    pin   323.1  registers min   585.0  mean   613.6  max   646.8  offset -101.2
  clk   u_eigen    pin   247.4  registers min   559.0  mean   590.7  max   610.7  offset -124.0
  FAIL spe_top: u_eigen registers see clk -124.0 ps from the top's mean, over 30

The partitions' registers see the clock 52 to 124 ps before the top's at
the slow corner. The top's own tree is deep (715 ps mean, 179 ps skew), and
the clock tree stage, as we read it, sets no target arrival at the
partition pins. The
eigen partition's SRAM clock pins are 154 ps ahead of its registers at the
slow corner and 74 ps at the fast one, so they do not sit on the register
tree as the plan has it.

Flat timing
-----------

``flat_timing.tcl`` links the top's netlist with the lane and eigen
netlists in OpenSTA, reads one corner's cell Liberty and the SRAMs' view,
reads each level's SPEF (the lanes' and the eigen partition's under their
instance paths), then the top's SDC of the mode, and reports setup and hold
on the whole design. The SRAM derate of 10% is set by the script, because
the top's SDC has no SRAMs. The final netlists and SPEF files do not exist
yet, so two trials ran instead.

Run flat-placed-1 used netlists written from the placed databases, without
parasitics and with ideal clocks. Run flat-cts-1 used netlists written from
the clock-tree databases, with SPEF files written by
``estimate_parasitics -placement -spef_file`` on the same databases and
with propagated clocks. All figures are in ps.

============== ====== ================ ================ =============== ================
Run            Mode   Setup, slow      Hold, slow       Setup, fast     Hold, fast
============== ====== ================ ================ =============== ================
flat-placed-1  func   +71.6            +7.2             +295.0          -16.7
flat-placed-1  shift  +778.8           +7.2             +882.1          -14.1
flat-cts-1     func   -73.8            -28.4            +120.8          -69.7
flat-cts-1     shift  +624.7           +1.6             +801.1          -30.0
============== ====== ================ ================ =============== ================

In flat-placed-1 no wire counts, so the hold misses at the eigen
partition's SRAM data inputs say nothing about the layout. In flat-cts-1
the worst setup path is ``egr_valid`` from ``u_resets.core_released``, a
fault already named in the placement records. The worst paths across the
levels show the clock offset above::

  Startpoint: u_lane1/u_output.vout_data[78]$_DFF_P_
  Endpoint: u_egress.g_stage[1].beat[78]$_DFF_P_
                        609.2  609.2   clock network delay (propagated)
                        788.9  788.9   clock network delay (propagated)
                             -28.4   slack (VIOLATED)

  Startpoint: u_egress.u_port.space$_SDFF_PN1_
  Endpoint: u_lane0/u_output.u_gate_port.u_icg
               875.4  875.4   clock network delay (propagated)
               535.7 1552.7   clock network delay (propagated)
                       -8.8   slack (VIOLATED)

The fast-corner hold miss of flat-cts-1 (-69.7 ps) is inside the top, on
the scan inputs of its egress port registers, and matches the hold figure
that the top's clock tree stage reports for itself (-68.0 ps).

Every flat-cts-1 session also failed on two faults that the trial found:

* 24 drivers have parasitics for some of their loads only. They drive
  ``scan_out`` of the top's own chains and of each partition. The scan
  stitching leaves the old tie-low net of each ``scan_out`` port in the
  database, with its buffer and the port's name, and ``write_verilog``
  then writes that buffer and the port's new driver onto the same name
  (``_96292_ (.Y(scan_out[0]))`` beside
  ``assign scan_out[0] = \scan_out[0]6374``). Every netlist written from
  these databases, ``final.v`` included, shorts a dead tie-low buffer to
  each of these ports.
* In shift mode 60,026 endpoints are unconstrained, 44,308 of them in the
  lanes and 9,077 in the eigen partition. With ``scan_en`` held at 1, OpenSTA
  disables the clock gates' ``CLK`` to ``GCLK`` arc
  (``report_disabled_edges``: ``CLK GCLK constant SE=1``), so no flop
  behind a clock gate is clocked in shift mode. The lane's netlist alone
  shows 11,067 unconstrained endpoints in shift mode, so the shift-mode
  timing of every level leaves the gated flops out.

The trials showed that reading a partition's SPEF under its instance path
joins the boundary nets. On a small two-level netlist written for the
purpose, a boundary net's wire capacitance came out as the sum of its top
and block parts, and OpenSTA reported no unannotated driver.

Checks on bad inputs
--------------------

Each check was run once on an input made bad on purpose, and failed. The
bad inputs were scratch copies in ``build/targets/`` and are not kept.

================================= ============================================ ===============================================
Check                             Bad input                                    What it printed
================================= ============================================ ===============================================
SLVT share                        placed lane with 12,000 RVT cells swapped    ``SLVT share 0.3584 over 0.32``
                                  to their SLVT twins
SLVT share                        ``--max-slvt 0.10`` on the placed lane       ``SLVT share 0.1406 over 0.1``
starting utilization              ``--tolerance 0.001`` on the lane            ``starting utilization 0.5367 is not 0.54
                                                                               within 0.001``
level of the database             the eigen floorplan given as the lane's      ``... holds spe_eigen, not spe_lane`` and three
                                                                               more FAIL lines
top channels                      ``--max-channel 9`` on the top floorplan     ``channel between lanes is 10.0 um, over 9.0``
                                                                               (three times)
missing database                  a path that does not exist                   ``cannot read build/targets/nothing.odb``
clock tree present                the placed lane, before its tree             ``clk drives 389 pins straight from its port,
                                                                               so it has no clock tree``
clock-path slew limit             ``set_max_transition 60 -clock_path``        ``... limits the clock-path slew, which needs
                                  added to a copy of the lane SDC              the slew measurement that this flow lacks``
parasitics present                the lane's global-route database through     ``61421 drivers have no parasitics``
                                  the extraction path (no detailed routes)
level offset                      the top's clock tree (a real miss)           ``u_eigen registers see clk -124.0 ps from the
                                                                               top's mean, over 30``
flat inputs                       the default sign-off paths, not yet written  ``cannot read build/signoff/spe_lane/layout/
                                                                               final.v``
flat link                         a top netlist with an empty ``spe_lane``     ``link gave 140 warnings, first: ... instance
                                  module                                       u_lane0 port cfg_addr not found``
flat annotation                   a top SPEF with one net                      ``Found 17224 unannotated drivers``
flat constraints and slack        flat-cts-1 (real misses)                     the FAIL lines above
================================= ============================================ ===============================================

Time
----

On two threads, ``check_targets.py`` takes about 2 s on each database. The
clock report takes 25 to 35 s for each level and corner, so
``make clock-report`` took 2 min 53 s. A flat session took about 1.5 min
without parasitics and with ideal clocks, and 2.5 to 5.2 min with SPEF and
propagated clocks, so the four sessions of ``make flat-timing`` take about
15 min.

Not run
-------

* Until run flat-final-1 below, the final databases, extracted parasitics
  and sign-off netlists. The
  clock report's extraction path ran only on a database without detailed
  routes, where it failed as it should, and ``make flat-timing`` has not
  read a sign-off ``final.v`` or ``parasitics/CORNER.spef``.
* The top's SDC picks its mean-arrival register from every register that
  the clock reaches, so in the flat run the mean also counts the
  partitions' registers and SRAM clock pins. The port budgets therefore
  count from a slightly different reference than in the top's own run.
* The offset across the levels leaves out the wire from a partition's clock
  pin to its first buffer, because the partition's report counts from its
  root.
* The clock report runs in functional mode only. Shift mode has the same
  tree, but its timing loses the gated flops as described above.
* The clock-path slew check reads the level's SDC files as text, so a limit
  set through a variable or from another file is not seen.

Final layouts
-------------

Run flat-final-1 read the sign-off netlists and SPEF of so-lane-2, so-eigen-2
and so-top-1 (``make flat-timing NUM_THREADS=2``, 24.6 min for the four
sessions, 4.3 GB at most). Its figures and its worst setup path are in
``runs/route-5.rst``. The worst hold path, func at the slow corner::

    Startpoint: egr_ready (input port clocked by clk)
    Endpoint: u_egress.u_port.out_data[1]$_DFFE_PP_
                          596.1  596.1   clock network delay (propagated)
                            0.0  596.1 v input external delay
                           19.7  639.2 v _27577_/A1 (AO21x2_ASAP7_75t_SL)
                            0.1  756.7 v u_egress.u_port.out_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                          854.6  854.6   clock network delay (propagated)
                            5.9  868.5   library hold time
                                -111.7   slack (VIOLATED)

The clock report ran on the final databases as run clock-final-1 (``make
clock-report CLOCK_STAGE=final``). Its first attempt failed at every level
with "drivers have no parasitics", because an extraction reaches OpenSTA
only through a SPEF; the script now writes and reads one.

