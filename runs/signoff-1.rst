First sign-off runs of the routed partitions
============================================

Runs so-lane-1 and so-eigen-1 are whole ``signoff run ... -j 4 --record``
runs of signoff 1.6d on the lane-r3 and eigen-r3 layouts (``make gds`` of
each partition at 736dbe1; configuration at 8b51af8). Both partitions are
routed with no router violation, filled, extracted and streamed to GDS.

============================ =================== ===================
Figure                       spe_lane (so-lane-1) spe_eigen (so-eigen-1)
============================ =================== ===================
verdict                      FAIL: slack, clocks  FAIL: structure, ir,
                                                  slack, clocks
checks passed                25                   23
setup slack (func, SS)       -57.2 ps             -13.8 ps
hold slack (FF)              +1.6 ps              -3.5 ps
die area                     21,831 um2           18,930 um2
cell area                    8,424 um2            7,049 um2
power (typical)              37.9 mW              36.0 mW
synthesized cells            52,668               46,418
============================ =================== ===================

The figures are in ``runs/signoff.csv``, which ``--record`` wrote. Every
other check passed on both: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing,
drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions
and power, and the lane's ir (antenna is not applicable in the kit).

Lane (so-lane-1), failing items::

  FAIL  slack        34 of 36 items passed, 741 s
        fail setup/func/SS: -0.057182 ns (at least 0), u_update.step[5]$_SDFF_PP0_/QN to
          u_update.g_entry[3].difference_re[15]$_DFF_P_/D; 39 of 13515 endpoints miss, by 0.567 ns in all
        fail output_setup/func/SS: -0.002494 ns (at least 0), u_registers.cfg_rdata[21]$_SDFF_PN0_/QN to
          cfg_rdata[21]; 2 of 306 endpoints miss, by 0.00484 ns in all
  FAIL  clocks       5 of 10 items passed, 1282 s
        fail port_skew/func/SS/clk: 0.095124 ns (at most 0.05085), vin_ready$_SDFF_PP0_/CLK at 0.3944,
          mean 0.2992; 221 of 643 port registers over
        fail slew/func/TT: 132.54 ps (at most 60), u_writeback.held_word[4]$_DFF_P_/CLK; 9 of 6536 pins over
        (port_skew at TT and FF and slew in shift mode alike)

Eigen (so-eigen-1), failing items::

  FAIL  structure    5 of 6 items passed, 72 s
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cov_last
  FAIL  slack        32 of 36 items passed, 944 s
        fail setup/func/SS: -0.013755 ns (at least 0), cov_data[96] to cov_word[96]$_DFF_P_/D; 13 of 13080
          endpoints miss, by 0.08535 ns in all
        fail output_setup/func/SS: -0.003849 ns (at least 0), evo_data[0]$_DFF_P_/QN to evo_data[0]; 7 of 141
        fail hold/func/FF: -0.003473 ns (at least 0), operand_even[145]$_DFF_P_/QN to evo_data[17]$_DFF_P_/D;
          9 of 13080 endpoints miss, by 0.01062 ns in all   (shift mode alike)
  FAIL  clocks       5 of 10 items passed, 1594 s
        fail port_skew/func/SS/clk: 0.14413 ns (at most 0.05085), cov_word[105]$_DFF_P_/CLK at 0.4823,
          mean 0.3381; 150 of 338 port registers over
        fail slew/func/TT: 66.784 ps (at most 60), u_angle.double_angle[0]$_SDFFE_PP0P_/CLK; 13 of 6245 pins over
  FAIL  ir           1 of 2 items passed, 2308 s
        fail drop/VSS: 0.51843 % (at most 0.5), 3.63 mV at delaybuf_245_clk (73.764, 110.16)

The eigen partition's unread ``cov_last`` is by design (the partition counts
64 beats) and is now listed under ``[[allow]]``; run so-eigen-structure-1
(``--only structure``) then passed 7 of 7 items. The first lane run
(so-lane-0) had stopped on its bench, which is the top-level bench and needs
the eigen partition's SRAM model, and on the lane's unread ``vin_last`` and
``cfg_wdata[31:16]``; the configuration now names both, and so-lane-1 passed
bench, coverage, mutants, gatesim, power and ir.

The remaining misses are listed in ``signoff/pending``. The port skew and
the lane's setup miss come from the clock tree builder's clock-gate latency
balancing (``runs/route-2.rst``); the clock slews are gated nets without
leaf buffers, which the flow does not repair because the SDC sets no clock
slew limit.

Own checks on the routed partitions
-----------------------------------

``make scan-sim-spe_lane scan-sim-spe_eigen`` (the scan shift simulation on
each ``final.v``)::

  chain 0: 1634 flops, 256 bits compared, pass     (lane, chains 1 to 3 alike)
  clock gates: 29 of 29 passed every edge
  SCAN SHIFT PASS: spe_lane, 4 chains, 29 clock gates, 1890 shift cycles
  chain 3: 1559 flops, 259 bits compared, pass     (eigen; chains 0 to 2: 1562 flops)
  clock gates: 62 of 62 passed every edge
  SCAN SHIFT PASS: spe_eigen, 4 chains, 62 clock gates, 1818 shift cycles

``make targets-spe_lane targets-spe_eigen`` on the final databases::

  spe_lane: 64346 cells, SLVT 10500, LVT 15771, RVT 38075, SLVT share 0.1632   slvt: PASS
  spe_lane: core 118.8 x 178.2 um, starting utilization 0.5400, target 0.54  floorplan: PASS
  spe_eigen: 51909 cells, SLVT 5721, LVT 10397, RVT 35791, SLVT share 0.1102  slvt: PASS
  spe_eigen: core 161.6 x 113.4 um, starting utilization 0.5163, target 0.52 floorplan: PASS

Top level
---------

The top was placed (run top-r5) on partition views written from the
partitions' clock-tree databases, so that it could start while they
routed. Its clock tree stopped at the resizer's default cap of hold buffers
(RSZ-0060 after 7,307, hold still -78.1 ps at SI pins of the top's scan
chains). With the cap at 50% of the instances (run top-r6) the tree stage
met hold with 9,150 buffers (setup -27.4 ps at ``u_lane0/scan_in[1]``, a
shift path that the flow's SDC times at the core clock). Global routing
then found 2,625 hold misses down to -78.0 ps; its repair took about 80
minutes and ended without overflow at setup -94.6 ps (TNS -8.08 ns) and
hold -13.8 ps, with 54 hold buffers more (``RSZ-0064``: not every hold
check within the margin). Detailed routing at 14 threads was still in its
first pass, at 80% with 12,777 violations after 19 minutes, when it was
stopped unfinished, since it could not end in the time left; so the top has no routed layout, no GDS and no sign-off
run yet (``signoff/pending``: top_layout). The setup miss at global
routing was not read path by path.

Pictures
--------

``runs/spe_lane.png`` and ``runs/spe_eigen.png`` are drawn by
``flow/picture.py`` from each partition's ``final.def`` (M1, which shows the
cells and rails, and M6, which shows the straps and the wires outside the
reserved tracks).
