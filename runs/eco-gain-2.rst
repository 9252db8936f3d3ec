Coefficient gains as an ECO on the lane-r11 and lane-r12 layouts (run eco-gain-2)
=================================================================================

Run eco-gain-1 left the ECO stage with three faults: the copied cones were
chosen by random patterns and differed from the patched RTL at 450
registers, the patched sequencer missed setup by 243.5 ps, and the router
was stopped in its first iteration. This run mends the first two at their
cause and changes how the route runs. It took the stage through the lane-r11
layout, and then through lane-r12 (same RTL and synthesis netlist, new
floorplan), at 4 threads (the lane-r12 edit at 2), each from a clone whose
build folder holds the lane's final database, SPEF, netlists and views. The steps ran as

::

   make synth-spe_lane_eco
   make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco eco-gain-spe_lane
   make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco -o eco-gain-spe_lane route-spe_lane_eco

Synthesis of the patched lane took 4 min.

Cones by proof
--------------

``flow/eco_cones.py`` no longer compares random responses. It writes both
netlists into one AIG whose inputs are the register, clock gate and macro
outputs and the input ports, named alike in both, and whose outputs are the
cone ends of both netlists and every combinational net. ABC's SAT sweeping
(``&fraig -x``) merges each pair of nodes that it proves equal. A cone end
is kept only where the old and the new end sit on the same literal, so an
end that the sweep refutes or cannot decide is copied. A net of the copy is
taken from the layout only where it was proved equal to an old net in the
same way. The proof of the patched lane against lane-r11's synthesis took
44 s:

=============================== ============ ============
Cone ends                       eco-gain-1   eco-gain-2
=============================== ============ ============
in the patched netlist          7,810        7,914
proved equal, kept              none         7,027
changed, copied                 844          887
registers added                 503          543
gates copied                    7,793        7,435
old nets reused                 358          344
=============================== ============ ============

The 887 changed ends are 428 in ``u_project``, 422 in ``u_registers``, 14
in ``u_output``, 10 in ``u_eigen_sram``, 7 read-data ports and 6 in
``u_writeback``. The 543 registers are the 536 that the patch adds and seven
read-data registers that Yosys names afresh (``cfg_rdata[5]`` to ``[11]``),
whose old copies are removed.

The same proof now checks a netlist against the patched synthesis
(``--check``). Every cone end of the synthesized netlist must sit on the
same literal as its namesake, every register must be there with the same
clock edge, and every clock pin must come from the same clock gate or port.
Scan inputs and ``scan_out`` are left out. The edit step runs the check on
the edited database before placement and stops on any difference, and
``final-spe_lane_eco`` runs it again on the final netlist. Before placement
it read, on both layouts,

::

   eco_cones: 7910 of 7910 cone ends proved equal, 0 not, 0 missing; registers: 0 missing, 0 extra, 0 of another kind, 0 on another clock

To see it fail, one copied gate of the lane-r11 netlist
(``eco_cell__076984_``, AND2x2) was made an OR2x2 in a copy, and the check
was run on the copy by hand (35 s):

::

   eco_cones: 7908 of 7910 cone ends proved equal, 2 not, 0 missing; registers: 0 missing, 0 extra, 0 of another kind, 0 on another clock
     cone end u_project.u_gain_im.high[22]$_DFF_P_/D
     cone end u_project.u_gain_im.high[23]$_DFF_P_/D
   exit status 1

The check also proved lane-r11's own final netlist equal to its synthesis
netlist at all 7,374 cone ends (27 s), and failed at 8 ends when one of its
gates was swapped in the same way.

The patch's select, and a second one behind it
----------------------------------------------

In eco-gain-1 the worst path ran from ``u_project.step[2]`` through ten
levels of the step decode of ``late ? z_step : step`` into the element mux
and the pre-adder of MAC unit 0. ``eco/lane.patch`` now registers unit 0's
element select, the half of ``c`` that ``z`` takes and the rounding flag of
the pair sums from ``step_next``, one step ahead, as ``x_index`` already is.
They hold the same value in every step as before, so the schedule, the
latency and the arithmetic do not change.

With that, the first edit of this run put the gain multiplier first. Its
operand was a select of ``c0`` to ``c3`` by ``gain_index_first``, and setup
repair left that path at -115.6 ps (``u_project.gain_index_first[0]`` to
``u_project.u_gain_re.low[24]``). The patch now keeps a copy of each
coefficient, registered in the same cycle as the coefficient itself from
``coefficient0_next`` or ``coefficient1_next``, and the multiplier reads the
copy. The copy holds the coefficient that the select picked in both steps
in which it is used, so again nothing else changes. The two fixes add 40
flops (36 for the copy, 4 for the selects).

``make eco-test`` passed on the final patch (run eco-test-3, 26 min at 3
jobs). The case files match their generators, the lane unit bench passes
all its cases with a latency of 114 cycles as before, and the four-state
check passes. On the patched copy sign-off's ``design``, ``bench``,
``coverage`` and ``mutants`` pass for the top (latency 135 cycles), and
``design``, ``bench`` and ``mutants`` for the lane. The survivors that it
printed (top 0, 9 and 16, lane 16, 21 and 28) are within the bars and were
not examined here. The latency is unchanged, so ``doc/interface.rst`` is
too.

Repair and clock leaves
-----------------------

Right after the edit the lane reads about -900 ps, most of it from an old
reset inverter that the copy reuses and that then drives 244 inputs, which
``repair_design`` buffers. What setup repair could not close after that
came from two things that the stage did:

- One round of setup repair, capped at 400 iterations, stopped with the
  copied ripple adders and multipliers of the gains short. A second round
  now runs on the global routes of the legal places, without the cap.
- A new register joined the clock leaf of the nearest old register under
  its clock gate. The partial product registers of the gain multiplier then
  took their clock 118 ps after the coefficient registers that they feed
  (427.6 against 309.2 ps). A new register now joins, of the 16 nearest old
  registers under the same gate, the leaf with the earliest clock arrival in
  the signed-off lane's extraction, at most four new registers a leaf.

The edit also reads the SDC again on its estimated wires before it repairs,
as the lane's own stages do since the port budgets moved with the wires
(``runs/route-8.rst``), and estimates clock wires on M5.

The edits read, after repair on global routes:

============================================ ============ ============
Edit (on lane-r11 unless named)              setup WNS    hold WNS
============================================ ============ ============
lane-r11 as signed off (so-lane-r11)         +4.9 ps      +7.3 ps
eco-gain-1 on lane-r8                        -243.5 ps    +0.0 ps
operand select, one round                    -120.0 ps    +1.4 ps
operand copy, one round, nearest leaf        -75.7 ps     +9.9 ps
two rounds, nearest leaf                     -44.5 ps     -7.6 ps
two rounds, earliest leaf                    -9.4 ps      +9.7 ps
the same, SDC read on the wires              -9.0 ps      +10.2 ps
the same on lane-r12                         -10.7 ps     +6.8 ps
============================================ ============ ============

Lane-r12 itself read +3.2 ps and +12.1 ps in the same session before the
edit.

The edit with the operand select ended with exit status 2 after it had
written its outputs, because its script was changed while it ran. One more
edit took the clock arrivals from a placement estimate and stopped at
``EST-0104`` (inconsistent parasitics state) once the global routes were
estimated, so the arrivals now come from the start's SPEF. The worst paths
left after the last edit on lane-r11 run from ``u_project.u_gain_re.low[6]``
into ``u_project.c0`` (-7.6 ps before the final global route), the rounding
and saturation of the scaled coefficient, with the launching register still
63 ps later than the capturing one.

The first edit on lane-r12 found a fault in the scan stitching. The walk
along each chain followed buffers 16 deep, and on lane-r12 chain 0 passes
through 27 repair buffers (``rebuffer8546`` to ``rebuffer8571``) after its
1,478th register. The walk stopped there, so the stage took chain 0 for
1,478 registers long and spliced 263 new ones into it, which made it 1,913
against the 1,800 allowed. The walk now goes 64 deep and stops the stage
unless it ends at the chain's ``scan_out``. Run by hand on lane-r12's start
with the old depth, the new check stops at chain 0 and passes the others:

::

   limit 16: eco: the walk of chain 0 stops after 1478 registers, short of its scan output
   limit 64: chain 0 has 1650 registers and reaches its scan output

The second edit on lane-r12 read 1,650, 1,643, 1,650 and 1,650 registers
(after the seven removed ones) and gave every chain 1,784, as on lane-r11.

================================= ============ ============ ============
Edit                              eco-gain-1   lane-r11     lane-r12
================================= ============ ============ ============
registers added (removed)         503 (7)      543 (7)      543 (7)
gates copied                      7,793        7,435        7,435
old gates swept                   971          1,034        1,010
cells added, with repair          8,757        8,428        8,491
old cells with another cell       118          116          107
old cells moved                   not read     0            0
nets with changed connections     10,180       9,672        9,706
global route overflow             0            0            0
scan chains                       1,758        1,784 each   1,784 each
cells, taps and macros out        71,695       75,059       not read
cell area                         9,211 um2    9,468 um2    not read
edit stage (threads)              14 min (4)   13.5 min (4) 17 min (2)
peak memory                       2.9 GB       3.6 GB       3.6 GB
================================= ============ ============ ============

How the route runs
------------------

Routing every signal net again from its guide costs as much as the lane's
own route. Lane-r11's took 91 min at 8 threads with a peak of 19.0 GB (pin
access 9:40, iterations 0 to 4 of 25, 34, 14, 7 and 0.5 min), so about
twice that at 4 threads. With the kept wires put back as plain wires
(eco-gain-1), the router still ripped up and checked the whole die in its
first iteration. The route step now holds them instead.
``flow/eco_route.py``, an ``openroad -python`` session, reads the edited
lane with the kept wires and turns every kept net into a special net whose
routed shapes become special wires of the same geometry. Each copied shape
is compared with its source, and a difference stops the step. The router
takes special wires as fixed and routes the other nets from the edit's
guides. A kept net whose M1, V1 or M2 shapes lie within 0.2 um of a new or
resized cell is routed again as well, because a held wire there could block
the cell's pins. The routed nets are then spliced back into the edited DEF,
whose kept nets still carry their own wires (``flow/eco_splice.py``), and
that DEF becomes ``routed.odb``. A pin without an access point
(``DRT-1231``) frees the held nets within 1 um of its cell for another
attempt. No attempt here met one.

A first trial on the first edit's database held 49,681 nets, freed 16,430
and routed 26,275. Pin access took 12:07 and iteration 0 22:14, which
ended at 11,626 violations with a peak of 17.4 GB. It was stopped in
iteration 1 (8,747 at 30%), because its netlist was out of date and the
lane-r12 route had started beside it with 14 GB left on the machine.

The route of the last lane-r11 edit held 50,878 nets, freed 15,206 and
routed 24,896 (started at 10:53):

=================== ========== =========== =========== ===================
Step                time       cpu         violations  memory (router)
=================== ========== =========== =========== ===================
pin access          11:40      46:38                   1.1 GB
track assignment    0:21       0:52                    2.0 GB
iteration 0         20:25      1:19:02     10,239      15.9 GB peak
iteration 1         23:55      1:32:36     1,732       17.0 GB peak
iteration 2         18:10      1:09:52     1,290       17.0 GB peak
iteration 3         10:34      40:21       42          17.0 GB peak
iteration 4         0:49       2:09        12          17.0 GB peak
iteration 5         0:22       0:39        12          17.0 GB peak
iteration 6         7:08, 60%  not read    12 at 60%   19.6 GB, then 22.2
=================== ========== =========== =========== ===================

In iteration 6 the router grew past the 21 GB memory watch, which stopped
it at 12:28, 95 min after the step began. The router writes nothing before
it ends, so no routed database, violation report or timing after the route
exists for lane-r11. The router now ends after its iteration 5 and writes a
violation report after every iteration. The held wires slowed it in the
middle iterations against the lane's own route (1,290 against 840 after
iteration 2). Where the 12 that it kept through iterations 4 and 5 lie is
not known, since no report was written.

On lane-r12 the route of the second edit held 49,816 nets, freed 16,230 and
routed 25,954, with the router ending after iteration 5 (started at 12:30).
Pin access took about 13 min and iteration 0 26:31 (11,092 violations, peak
17.0 GB), iteration 1 32:50 (1,936, peak 17.9 GB). It was stopped at 14:00,
in iteration 2 at 80% with 1,719, to meet the time limit of this run, so it
too wrote no routed database. The report after iteration 1 reads 1,020
end-of-line keep-out, 373 metal spacing, 291 short and 135 end-of-line
spacing markers among its 1,936.

Before and after
----------------

================================ ============== ============== ==============
Figure                           eco-gain-1     eco-gain-2     eco-gain-2
                                 (lane-r8)      (lane-r11)     (lane-r12)
================================ ============== ============== ==============
cone ends unlike the synthesis   450 (equiv)    0 of 7,910     0 of 7,910
setup WNS, global routes         -243.5 ps      -9.0 ps        -10.7 ps
hold WNS, global routes          +0.0 ps        +10.2 ps       +6.8 ps
nets the router routes           all            24,896         25,954
router violations                13,532 at 90%  12 after       1,719 at 80% of iteration 2
                                 of iteration 0 iteration 5
router peak memory               18.8 GB        17.0 GB, then  17.9 GB
                                                22.2 GB
routed database                  none           none           none
================================ ============== ============== ==============

What failed or was not checked
------------------------------

- Lane-r11's route was stopped by the memory watch in iteration 6 with 12
  violations, so it has no routed database, no violation report and no
  timing after the route. Lane-r12's route was stopped at the time limit in iteration 2, with the same result.
- Setup on global routes is still short on both layouts (-9.0 and
  -10.7 ps), on the gain's rounding and saturation into ``u_project.c0``.
  Whether the route's wires close it, as they did 20 to 45 ps for the
  lane's own layouts, was not seen.
- No ECO layout went through ``final-spe_lane_eco`` (extraction, the final
  netlist's proof), ``gds-spe_lane_eco`` or sign-off, so sign-off's
  ``equiv``, ``gatesim``, ``slack``, ``drc`` and ``lvs`` were not run on
  this stage's output. The edited netlist's own proof before placement is
  the only equivalence result.
- The held-wire route checks its own wires against the held ones, but not
  held wires against each other or against the cells' pins, and nets that
  pass within 0.2 um of a changed cell are freed for that reason. Only
  sign-off's ``drc`` and ``lvs`` on a finished layout can show whether that
  is enough.
- The scan shift simulation was not run on the changed chains. The chain
  lengths come from the stage's own walk, which now has to reach each
  ``scan_out``.
- The route step's comparison of each held shape with its source was never
  seen to fail, since no bad input was given to it.
- The mutant survivors that ``make eco-test`` printed were not examined.
- The lane-r12 edit ran at 2 threads beside the lane-r11 router, and
  ``make eco-test`` at 3 jobs beside the edits.
