Top with four changed lanes, on stand-in layouts (run top-eco-1)
=================================================================

The top's ECO stage (``eco-gain-spe_top``, ``final-spe_top_eco``,
``gds-spe_top_eco``) and its sign-off configuration ran here for the first
time, at 2 threads. Neither a changed lane nor a top built on the final
partition views exists yet, so every input was a stand-in, copied into the
clone's build folder. None of the stand-in lanes has the coefficient gains,
so the run shows that the rules, the stage and the configuration work, and
nothing about the late change itself.

=========================== ================================ ==================
Folder                      Stand-in                         Stands for
=========================== ================================ ==================
``build/spe_top``           top-r6d final layout and         the signed-off top
                            ``synth.v``
``build/spe_lane_eco``      lane-r11 final layout and views, the changed lane
                            then lane-r4 (below)
``build/spe_eigen``         eigen-r7 views and GDS           the eigen partition
=========================== ================================ ==================

The commands were ``make eco-gain-spe_top``, ``final-spe_top_eco`` and
``gds-spe_top_eco`` with ``NUM_THREADS=2 BLOCK_VIEWS_READY=1
LAYOUTS_READY=1``, then, from the patched copy,

::

   signoff run signoff/spe_top_eco.toml --only frozen,macros,levels -j 2

The patched copy was written by the steps of ``make eco-rtl`` run by hand
with ``gen_cases.py --jobs 2`` in place of 3, to keep to two threads.

The abstract check
------------------

With lane-r11 as the changed lane the stage stopped after 6 s, before it
changed anything, as it must. In the run of 90e5b02 the lane-r11 views
stood in a folder of their own, named by ``ECO_TOP_BLOCK_DIRS`` and
``ECO_TOP_VIEWS`` on make's command line:

::

   eco: the changed lane's abstract build/standin/lane-r11/views/spe_lane.lef is not the one that the top was built on:
   outline 121.536 x 181.440 um, the top was built on 120.960 x 180.480 um
   pin cfg_addr[0]: INPUT {{M5 68.736 0.000 68.760 0.084}}, the top was built on INPUT {{M5 63.600 0.000 63.624 0.084}}
   ...
   638 of 639 pins differ in direction or shape
   obstructions differ: 956 shapes, the top was built on 951

Lane-r11's core was sized from its grown cell area, which is the lane's
open outline item, and its pins were placed again on that edge. The top-r6d
layout was built on a lane abstract of the frozen outline. Lane-r8's
abstract has that outline and the same obstructions, but 636 pins
elsewhere. An abstract written from lane-r4's
final database (``flow/scripts/views.tcl`` with ``LEVEL_DIR`` on a copy)
matches top-r6d's lanes in outline, every pin shape and all 951
obstructions, so lane-r4 stood in for the changed lane in the rest of the
run, with its Liberty written the same way (46 to 57 s a corner). Its
``clk`` pin is a signal pin in the abstract and a clock pin in top-r6d's
database, as in the abstracts of lane-r4, lane-r8 and lane-r11. The stage
reports that and does not count it as a difference.

Timing and threshold-voltage swaps
----------------------------------

The stage read top-r6d's own SPEF at both corners with the stand-in lane's
Liberty. Sign-off had read -163.5 ps and -39.3 ps on the same layout with
the views that it was built on (run so-top-1).

==================================== ============= ========== =============
Top-r6d with the stand-in lanes      setup WNS     setup TNS  hold WNS
==================================== ============= ========== =============
before the swaps (top's SPEF)        -163.5 ps                -39.4 ps
after six rounds of swaps            -68.5 ps      -0.310 ns  -39.4 ps
final, extracted again               -68.5 ps      -0.310 ns  -39.4 ps
==================================== ============= ========== =============

Six rounds moved 540 cells to a faster and 70 to a slower threshold
voltage, and sign-off's frozen check counts 575 cells with another cell.
The last round still swapped two cells, so the limit of six rounds ended
it. The egress merge and readout paths, the worst before, gained most,
and the worst after end at a lane's input pin and at a clock gate:

::

   before  u_egress.grant[0]                  -> u_egress.g_stage[1].beat[60]   -163.52
           u_scheduler.job_lane[0]            -> u_readout.west_word[57]        -141.53
   after   u_writeback_bus.u_end.out_data[124] -> u_lane0 (pin)                  -68.54
           g_config[0].u_config.gathered_full[3] -> u_scheduler.u_buffer_gate.u_icg  -63.07
           u_egress.grant[0]                  -> u_egress.g_stage[1].beat[61]    -41.91

Hold did not move. The worst hold paths run from the eigen partition's
``evo_data`` pins into ``u_writeback_bus.stage_data`` through six hold
buffers that are already RVT, the slowest flavour. The top's tree reaches
``u_eigen/clk`` at 140.2 ps and the capturing register at 544.2 ps, and the
eigen-r7 view's clock-to-output of 270.0 ps does not fill that gap, since
top-r6d was balanced to an earlier eigen view. Swaps cannot mend that, and
the stage adds no buffers, since it keeps every wire.

The final step wrote the database, DEF, netlist and SPEF, and the new
extraction matched the start's SPEF line for line, apart from the date and
the driving cells (``*D``) of the swapped cells (``eco: parasitics equal to
the start's: yes``). The first version of that comparison also compared the
``*D`` lines and reported a difference at the first swapped cell, so they
are skipped now. The comparison was seen to fail on a copy of the SPEF
with one capacitance doubled. The GDS merged lane-r4's and eigen-r7's GDS
by cell name with no orphan cell.

=============================== =========== ============
Step                            time        peak memory
=============================== =========== ============
``eco-gain-spe_top``            6 min 53 s  2.2 GB
``final-spe_top_eco``           6 min 30 s  4.2 GB
``gds-spe_top_eco``             38 s        1.1 GB
sign-off, three checks          4 min 11 s  2.7 GB
=============================== =========== ============

The stage and final times are from the first runs, before the reports
were sorted by slack. Run again on 90e5b02, the two took 13 min 1 s
together with the same figures, and ``gds-spe_top_eco`` stayed up to date
because the DEF came out the same.

Sign-off
--------

=========== ======= ===========================================================
Check       verdict note
=========== ======= ===========================================================
frozen      PASS    23 of 23 items: ports, pins, outline, placement, logic,
                    clock tree, and the wires of M1 to M9 and V1 to V8 with 0
                    changes; 0 cells added, removed or moved, 575 resized, 0
                    nets rerouted
macros      FAIL    10 of 11 items; the lane's LEF, Liberty and model agree,
                    but ``lef/spe_eigen`` has 298 differences, since top-r6d
                    was built on an earlier eigen abstract than eigen-r7's
levels      ERROR   there is no ``../signoff/spe_lane_eco/report.json``, since
                    no changed lane has been judged
=========== ======= ===========================================================

The verdict is SIGNOFF FAIL, on three checks of a stand-in.

What failed or was not checked
------------------------------

- Every input was a stand-in, and none of them has the coefficient gains.
  The figures above say nothing about the top with the changed lanes.
- ``macros`` fails on the eigen partition's abstract of the stand-in. The
  stage checks only the lanes' abstract against the top's database, not the
  eigen partition's, which sign-off's ``macros`` judges.
- ``levels`` cannot pass until the changed lane has a whole sign-off run,
  and the eigen partition's report path was not reached.
- No whole sign-off run was made. Timing, routing, DRC, LVS, the bench on
  the patched copy and the other checks were not run, and the stand-in top
  is known to fail timing and routing (run so-top-1).
- Setup still misses by 68.5 ps and hold by 39.4 ps after the swaps.
- ``make signoff-spe_top_eco`` and ``make eco-rtl`` were not run as
  targets, and ``make signoff`` does not yet include the ECO's levels.
- The stage's abstract check was seen to fail on lane-r11 and to pass on
  lane-r4. Its comparison leaves out the use of a pin (clock or signal).
