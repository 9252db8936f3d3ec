The coefficient-gain ECO through its repair stage under make, signed off (runs eco-gain-7, so-lane-eco-r12, top-eco-2)
======================================================================================================================

Run eco-gain-6 (``runs/eco-gain-6.rst``) ran one repair round and was
taken on to the final step by hand, so ``repair-spe_lane_eco`` had not
ended under make, and its sign-off (so-lane-eco-r11) failed routing on two
markers and the record item. This run starts again from eco-gain-5's route
(``routed.def``, the same edit and route, whose stamps stand) and runs the
repair stage, the final step and the GDS under make, at 8 threads:

::

   make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco \
     -o eco-gain-spe_lane -o route-spe_lane_eco gds-spe_lane_eco NUM_THREADS=8

The record item failed because ``make eco-rtl`` copied no ``runs/`` into
the patched copy; ``runs`` is now among the copied sources.

Repair rounds
-------------

``reports/eco_repair.json`` of the stage (3 rounds allowed, 2 h 47 min in
all, each round about 1 h with its whole-layout check of about 8 min):

====== ============ ================= =================== =================
Round  nets freed   router, last      held nets moved     two-net ECO
                    iteration                             violations left
====== ============ ================= =================== =================
start                                                     35 (743 in all)
1      2,642        1                 217                 15 (674)
2      1,186        1                 149                 5 (681)
3      383          0                 93                  3 (685)
====== ============ ================= =================== =================

Round 1 at 8 threads gave the same counts as eco-gain-6's round 1 at 4
threads (15 left, router 3,812 / 412 / 26 / 1 / 1). Round 2 removed both
of so-lane-eco-r11's markers (``net6810`` against VSS, and the corner
spacing between ``eco_net__001329_`` and ``eco_net__051435_``) and left a
short between VDD and ``net14670`` on M3 at (33.93, 4.57) um, which round
3 removed. The three left sit on the checker's 7-gcell window edges
(x = 35.92 and 79.79 um, y = 139.64 um, against multiples of 3.99 um).

Final step (``logs/final.log``): the threshold-voltage swaps on the
extracted routed layout read setup +2.6 ps and hold +5.6 ps after 209
swaps, and the final netlist is proved equal to the patched synthesis
(``eco_cones: 7910 of 7910 cone ends proved equal``).

Sign-off of the changed lane (run so-lane-eco-r12)
--------------------------------------------------

``cd build/eco && signoff run signoff/spe_lane_eco.toml -j 8 --record``
(about 25 minutes): **SIGNOFF PASS**, 28 checks passed; not applicable:
lock (the copy has no lock folder beside it to compare; the main
configuration's runs compare it), antenna, rebuilt, levels, faults,
record (17 figures written to the copy's ``runs/signoff.csv``, taken into
the committed one).

=================== ============================================
Figure              so-lane-eco-r12
=================== ============================================
setup               +2.6 ps (``u_project.u_gain_re.low[10]`` to
                    ``u_project.c1[27]``)
hold                +5.6 ps (fast)
routing             0 shorts, 0 opens, 0 violations (so-lane-eco-r11:
                    2 markers)
frozen              0 changes of ports, pins and outline against
                    lane-r12b
port skew           33.4 ps
clock slew (TT)     29.6 ps
IR drop             0.35%
power               38.7 mW
latency (bench)     135 cycles
=================== ============================================

The top with four changed lanes (run top-eco-2)
-----------------------------------------------

The changed lane's views (``make views-spe_lane_eco``, 10 minutes), then
the top's ECO on top-r10c's final database (``runs/route-13.rst``):

::

   make gds-spe_top_eco BLOCK_VIEWS_READY=1 LAYOUTS_READY=1 NUM_THREADS=4

The stage found the changed abstract's outline, 639 pins and 1,891
obstructions equal to those the top was built on, and timed the top on
its own SPEF with the changed lanes' Liberty:

::

   eco: with the changed lanes, setup -9.3 ps, hold 0.8 ps (top's SPEF)
   eco: after the swaps, setup 1.2 ps, hold 0.8 ps (top's SPEF, wires unchanged)
   eco: final, setup 1.2 ps, hold 0.8 ps (extracted)

with 45 cells swapped faster in two rounds.

Its whole sign-off run from the patched copy (run so-top-eco-r1,
``cd build/eco && signoff run signoff/spe_top_eco.toml -j 8 --record``,
1 h 48 min) passes 28 checks and says SIGNOFF FAIL on one:

::

   FAIL  levels  1 of 2 items passed
         fail spe_eigen: ../signoff/spe_eigen/report.json says PASS, but changed since:
         rtl/lane/spe_lane.sv, rtl/lane/spe_lane_project.sv, rtl/lane/spe_lane_registers.sv
   SIGNOFF FAIL spe_top_eco (not signed off): 28 passed; failed: levels

Every level is judged with the top bench, which reads the lane's RTL, so
the eigen partition's report of so-eigen-r7 (made on the frozen lane RTL)
is out of date in the patched copy. The eigen partition needs a whole run
of its own from the copy, and ``signoff/spe_top_eco.toml`` must name that
report; neither was done in this run. The other figures: setup +3.3 ps,
hold +0.8 ps (fast), port skew 46.6 ps, clock slew 47.9 ps, drop 0.61%,
power 197.4 mW (192.0 mW with the frozen lanes), DRC (368 of 1,836
windows), LVS and routing clean, frozen ports, pins, outline, placement,
logic and clock tree unchanged against top-r10c.

Own checks on the changed layouts
---------------------------------

Scan shift simulation. The ECO joins its 543 new registers to the lane's
four chains (``eco: chain N takes ... new registers ..., 1784 in all`` in
the edit log), so the placement stage's chain report (1,650 each) no longer
gives the lengths: run on the changed lane's netlist with it, the
simulation failed on all four chains (outputs still unknown where it
compared). ``tests/scan/chain_report.tcl`` now reads the lengths from a
final database (on lane-r12b it writes the placement stage's report line
for line; asked for a chain that does not exist, it stops), and
``scan_sim.py --chains`` takes it:

::

   make scan-sim-spe_lane_eco   SCAN SHIFT PASS: spe_lane, 4 chains, 29 clock gates, 2040 shift cycles
   make scan-sim-spe_top_eco    SCAN SHIFT PASS: spe_top, 24 chains, 267 clock gates, 2040 shift cycles

Four-state check on the patched lane RTL (``make xcheck`` with the three
patched lane files in place of the frozen ones): ``XCHECK PASS``, 20
vectors.

Flat timing (run flat-eco1) on the netlists and parasitics of
so-lane-eco-r12, so-eigen-r7 and so-top-eco-r1 (the top's from its run in
progress, written by its ``parasitics`` check):

====== ======= =============== ==============
Mode   Corner  setup WNS       hold WNS
====== ======= =============== ==============
func   slow    -7.0 ps         +16.3 ps
func   fast    +136.3 ps       -0.3 ps
shift  slow    +819.5 ps       +16.3 ps
shift  fast    +905.1 ps       -0.3 ps
====== ======= =============== ==============

The setup misses (TNS -54.3 ps) are the paths of flat-r10c, from
``u_lane3/vin_ready`` into ``u_ingress_bus.u_end.out_data``; the hold miss
is ``u_readout.u_end.out_data[103]`` into ``u_eigen/cov_word[103]``. In
shift mode 58,512 gated flops are unconstrained (57,452 before the change).

Hand-off views after the change: ``make handoff-after LAYOUTS_READY=1
BLOCK_VIEWS_READY=1`` wrote 27 files to ``build/handoff/after`` with their
manifest.
