Repair rounds after the coefficient-gain ECO route on lane-r12b (run eco-gain-3)
================================================================================

The ECO's route on the signed-off lane-r12b ended for the first time, after
router iteration 5, but with 51 violations. The route ran as

::

   make -o final-spe_lane -o synth-spe_lane gds-spe_lane_eco NUM_THREADS=4

It held 49,775 nets, freed 16,231 from changed cells and routed 25,990. The
router took 1 h 31 min with a peak of 17.8 GB. Pin access took 12:38, and
the iterations read

========== ======== ======== ======== ======== ======== ========
Iteration  0        1        2        3        4        5
========== ======== ======== ======== ======== ======== ========
violations 11,097   1,935    1,751    162      70       51
========== ======== ======== ======== ======== ======== ========

Of the 51 in ``reports/eco_drc.rpt``, 38 lie between a held net and a routed
one, 9 between two routed nets and 4 between a routed net and a supply rail.
About half involve the routed clock net
``clknet_0_g_vector[0].u_gate.gated_clk`` around (40, 7) um near the lane's
south edge, and most of the others are M2 and M3 shorts and spacing
markers around (27 to 29, 3 to 5) um:

::

   violation type: Short
           srcs: net:clknet_0_g_vector\[0\].u_gate.gated_clk net:clknet_0_g_vector\[2\].u_gate.gated_clk
           bbox = (39.3370, 7.4400) - (40.7390, 7.4640) on Layer M4
   violation type: Short
           srcs: net:net8118 net:net9711
           bbox = (27.7830, 3.6540) - (27.8510, 3.6720) on Layer M2

The router cannot move a held wire, so more iterations do not clear a
violation against one. On lane-r11 the same route kept 12 through
iterations 4 and 5 (run eco-gain-2).

Repair rounds
-------------

After the route step, ``flow/eco_repair.py`` now runs up to
``ECO_REPAIR_ROUNDS`` repair rounds (3 by default) while violations remain.
A round is another ``flow/eco_route.py`` session on ``routed.def``. It frees
every signal net named in the last violation report and every net with a
wire shape on any layer within 1 um (``ECO_REPAIR_REACH_UM``) of a
violation box, and holds every other net as fixed special wires, those
routed in the first round included, so that the router does not check the
whole die again. The freed nets are routed from the edit's guides with the
same router settings as the first round. Their entries in the round's DEF
then replace theirs in ``routed.def`` (``flow/eco_splice.py``), and
``routed.odb`` is written again from it. A round that does not lower the
count is dropped, and the stage fails if the router stops in a round or
if its violation report does not match the router's count. As tested it
also failed when violations were left after the last round; the merged
stage leaves those to sign-off instead, as the lane's own route stage does,
so that the changed layout still reaches extraction and its GDS. ``reports/eco_route.json`` gains
``repair_rounds``, ``repair_nets_freed``, ``repair_violations`` (after each
round) and ``violations_left``.

The first round's session also destroys the wire of a net taken off the
kept list after a ``DRT-1231`` before routing it, which it did not do
before. Neither route here met a ``DRT-1231``.

The test
--------

The repair ran alone on copies of the route's outputs (``routed.def``,
``reports/eco_drc.rpt``, ``reports/eco_route.json``, the edit's guides and
lists), with the environment that the Makefile's route rule gives it, at
4 threads and under a memory watch at 12 GB:

::

   env $(eco_lane_env) ECO_REPAIR_ROUNDS=3 python3 flow/eco_repair.py

The first round freed 1,072 nets and cut the count from 51 to 23, and its
routes were spliced in. The second, on those 23, made it 46 and was
dropped, so the repair ended with 23 violations and failed the stage, as
it should (exit status 1). ``reports/eco_route.json`` then read

::

   "repair_rounds": 1, "repair_nets_freed": [1072, 624], "repair_violations": [23, 46], "violations_left": 23

============================ ===================== =====================
Repair round                 1                     2 (dropped)
============================ ===================== =====================
violations before            51                    23
nets held                    74,675                75,123
nets freed near violations   1,072                 624
nets routed                  1,090                 642
pin access                   10:54                 8:25
iterations 0 to 5            1,554, 351, 376, 57,  1,064, 334, 391, 118,
                             28, 23                50, 46
router peak (DRT-0267)       7,557 MB              5,582 MB
wall time of the round       31 min                23 min
============================ ===================== =====================

The repair's whole test took 54 min, of which 8 s went to the new
``routed.odb``. The memory watch read at most 7,739,380 kB resident. Pin
access over every cell is about a third of each round, and iteration 0 routes the freed
nets from their guides among held wires, which starts each round at
1,000 to 1,500 violations.

Of the 23 left after round 1, 18 lie at (33.8 to 43.1, 2.6 to 7.9) um near
the south edge, east of the first report's M2 and M3 cluster, and 5 at (31.5, 147.8) um, where the freed clock net
``clknet_0_u_update.u_gate_write.gated_clk`` was routed again past
``u_update.new_im[36]``, far from any violation of the first report. Round
2 freed ``clknet_0_beat_clk``, which round 1's report names, and put 45 of
its 46 violations back at x = 28 to 33 um and y = 4 to 8 um, where round 1
had cleared the M2 and M3 cluster. Twelve of them name a net of the
``beat_clk`` tree.

A second round with a reach of 0.5 um was then tried by hand on round 1's
result and report (``ECO_REPAIR_REACH_UM=0.5``, an ``eco_route.py``
session alone, 19 min, router peak 5,401 MB). It freed 378 nets, routed
396 and ended at 67 (766, 346, 344, 124, 85 and 67 after iterations 0 to
5), worse than the 46 at 1 um. Twenty of its 67 name clock tree nets of
``g_vector[0]``, ``g_vector[2]``, ``g_vector[3]`` and ``beat_clk``, so a
smaller reach does not keep the long clock nets out.

The ``routed.odb`` that the repair wrote after round 1 was read beside the
route's own (``openroad -python``, 23 s). Both hold 75,767 nets and 77,858
instances with the same names, 75,747 signal nets have wires before and
after, no net lost its wires, no signal net is left special, and 980 nets
have other wires than before, against the 1,090 that round 1 routed.

Given a report with violations and ``ECO_REPAIR_ROUNDS=0``, the repair
changes nothing, writes ``violations_left`` 51 and fails:

::

   eco_repair: no repair round left; 51 violations left after 0 repair rounds
   exit status 1

What failed or was not checked
------------------------------

- The repair did not reach zero. As tested, the stage failed on
  lane-r12b's route with 23 violations left, and its ``routed.odb`` held
  the first repair round's routes. The 0-round test above and the two
  failing runs were made with that version; the merged one exits 0 with
  violations left and was not run again.
- Freeing a whole net that a violation names routes it again over its full
  length, so a long clock net brings new violations elsewhere (the 5 at
  (31.5, 147.8) um after round 1) and can undo an earlier round (round 2).
  Which nets to free, and how far from a violation, is not settled.
- The route stage with the change was not run as a whole. Only the
  repair's command of the route rule ran, on copies of the route's
  outputs, with the environment taken from ``make -n``. The first round's
  session, whose freeing code now serves both modes, did not run after the
  change.
- The splice's printed line was reworded after the test, and its command
  line was run once afterwards on the same DEFs (642 nets).
- Round 1's list of routed nets was overwritten by round 2, so the 980
  nets with other wires were counted against it but not matched by name.
- The router checks routed wires against held ones, but not held wires
  against each other. No DRC, LVS, extraction or timing was run on the
  repaired layout, and ``final-spe_lane_eco`` and ``gds-spe_lane_eco``
  were not run after it.
- A repair round that meets a pin without an access point (``DRT-1231``)
  stops and fails the stage, since only the first round retries on it.
  None was met.

The scan stitch, and a changed layout through the final step (run eco-gain-4)
-----------------------------------------------------------------------------

The first final step on lane-r12b's route stopped at the final netlist's
proof against the patched synthesis:

::

   eco_cones: 7909 of 7910 cone ends proved equal, 1 not, 0 missing; ...
     cone end u_project.delay_re_high[62]$_DFF_P_/D

The scan stitch had put chain 3's new registers behind
``u_project.delay_re_high[45]`` by moving the first load on the path to the
next scan input, the hold buffer ``hold18579``. Timing repair had shared
that buffer chain with the inverter that drives
``u_project.delay_re_high[62]``, so the move took that register's data
along. The stitch now moves the first load behind which every net feeds only
the path (here the next register's SI pin itself), and the edit proves its
netlist again once the chains are joined and the timing repaired (a1a82e8).
The edit was run again (4 threads, 25 min), with the same cells as before
(543 registers and 7,435 gates added, 8,483 cells added and 136 resized,
no old cell moved, four chains of 1,784) and both proofs at 7,910 of 7,910.
The edit's own check was not given a bad input separately; the final check
above is the same script on the stitched netlist, and it failed on the
defect as it should.

The route (flow of a1a82e8, before the repair rounds were merged, 4
threads) held 49,747 nets, freed 16,225 and routed 26,015 in 1 h 24 min
with a peak of 18.1 GB:

========== ======== ======== ======== ======== ======== ========
Iteration  0        1        2        3        4        5
========== ======== ======== ======== ======== ======== ========
violations 10,669   1,980    1,659    130      48       27
========== ======== ======== ======== ======== ======== ========

No repair round was run on this route. The final step now swaps threshold
voltages on the extracted routed layout before it writes the hand-off files
(``flow/scripts/eco_gain_swap.tcl``, b7380d4), as the timing ECO's mode 3
does on the lane's own layout, and ran as
``make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco -o eco-gain-spe_lane -o route-spe_lane_eco gds-spe_lane_eco NUM_THREADS=6``:

::

   eco_swap: before, setup -28.1 ps, hold -3.0 ps (extracted)
   eco_swap: after, setup 2.7 ps, hold 4.7 ps (extracted, 163 cells swapped, wires unchanged)
   eco_cones: 7910 of 7910 cone ends proved equal, 0 not, 0 missing; registers: 0 missing,
              0 extra, 0 of another kind, 0 on another clock

================================ ============== ==============
Figure                           edit, global   final, after
                                 routes         swaps
================================ ============== ==============
setup WNS (flow, two corners)    -16.2 ps       +2.7 ps
hold WNS                         +9.4 ps        +4.7 ps
router violations                                27
instances                                        147,458
================================ ============== ==============

The changed layout's GDS was written. Before this, the swap script was run
once on a copy of lane-r12b's final layout with an 8 ps setup margin (146
cells, setup 3.2 to 8.1 ps, wires unchanged), to see its write and
re-extraction work.

A part of sign-off ran on the changed layout, from the patched copy as the
Makefile's ``signoff-spe_lane_eco`` rule runs it (run so-lane-eco-r9,
``--only slack,clocks,electrical,equiv,frozen,routing,placement,structure,parasitics``,
4 cores, 21 min). Placement, structure, frozen (outline and pins as the
signed-off lane), equiv, electrical, parasitics and slack pass (setup
+2.7 ps, hold +4.7 ps). Two checks fail:

::

   FAIL  routing      4 of 22 items passed
        fail rules/Corner_Spacing/M2: 166 ... fail rules/Corner_Spacing/M3: 287
        fail rules/Corner_Spacing/M4: 15 ... (end-of-line and spacing markers on M2 to M5)
   FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 134.3 ps (at most 60), u_registers.gains[273]$_SDFFE_PP0P_/CLK;
             193 of 7136 pins over

Sign-off counts many more markers than the router's 27, mostly corner
spacing between a held wire and a new one: the router takes the held wires
as special wires and did not hold its new wires to the corner rule against
them. The new registers join the nearest old clock leaves without a clock
buffer of their own, and those leaves now drive too much. Neither is fixed
yet. The other checks (bench, mutants, gatesim, rtl, crossings, drc, lvs,
ir and the rest) were not run on this layout.
