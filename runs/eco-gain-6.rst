Repair rounds from a whole-layout check after the coefficient-gain ECO (run eco-gain-6)
=======================================================================================

Run eco-gain-5 (``runs/eco-gain-4.rst``) left the changed lane with two
sign-off routing markers (so-lane-eco-r10): the router's own last
violation, ``net6810`` against VSS on M3 at (60.833, 51.840) um, and a
corner-spacing marker between the held net ``_47990_`` and the routed net
``net7598`` at (37.971, 10.665) um that the router's last count did not
include. Its repair rounds had not run. This run starts from eco-gain-5's
route (``routed.def``, the same edit and route) and runs the repair rounds
as a stage of their own, then the final step and the GDS, as

::

   make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco \
     -o eco-gain-spe_lane -o route-spe_lane_eco gds-spe_lane_eco NUM_THREADS=4

A whole-layout check
--------------------

The router counts violations only inside the windows that its last
iterations work on, so a marker outside them is never counted and never
repaired. The router's checker (``drt::check_drc``) was run on eco-gain-5's
final layout: on a 15 x 12 um box round the missed marker it listed the
marker, and on the whole lane at once it was stopped by the kernel at
35.6 GB. In tiles of 30 um it takes about 4.5 GB and 30 s a tile, so
``flow/eco_route.py`` now has a check mode that runs it over the lane in
35 tiles that overlap by 1 um and lists each violation once.

On eco-gain-5's route the check lists 743 violations where sign-off counts
two. On lane-r12b's signed-off layout (SIGNOFF PASS, no routing marker,
so-lane-r12b) the same checker listed 9, 10 and 44 violations in its first
three tiles (x 0 to 30 um, y 0 to 90 um), and on the ECO's layout it lists
9, 9 and 44 in the same three 30 um squares, so most of what it lists is not a sign-off marker. Of the
743, 691 name one net only (505 end-of-line keep-out markers), and many of
the two-net ones sit exactly on the edges of its 7-gcell windows (x =
51.858, 55.854, 79.794, 99.738 um, multiples of 3.99 um). The repair rounds
therefore take the violations between two nets of which the ECO routed at
least one: 35 of the 743, both of sign-off's markers among them
(``reports/eco_check0.rpt``, with the whole list in
``reports/eco_check0.rpt.all``). A first version of the stage that took
all 743 was stopped in its first round (2,000 and more nets near them) once
this comparison was made.

Each round frees the nets at those violations and those with a shape
within 1 um of them, routes them again with every other net held, splices
them back into a copy of the layout and runs the whole check again; the
round is kept only if the count of such violations falls. The stage writes
``repaired.def``, ``repaired.odb`` and ``reports/eco_repair.json`` and
leaves the route step's files as they were; the final step starts from
``repaired.odb``.

Round 1, first attempt
----------------------

Round 1 freed 2,642 nets near the 35 violations and routed 2,660 (at 4
threads beside the top's detailed route at 11):

========== ======= ==========================
Iteration  mode    violations
========== ======= ==========================
0          3, 0    3,812
1          3, -2   412
2          3, -5   412 (stopped on DRT-1231)
3          0, 0    31
4          0, -1   2
5          0, -2   2
========== ======= ==========================

with 190 held nets moved. Iteration 2 stopped at 20% on

::

   [ERROR DRT-1231] Pin u_output.beats\[92\]$_DFF_P_/D does not have access point

as iteration 2 of eco-gain-5's route had on another pin (there 1,353
before and after). The stage reads an ``[ERROR`` in the router's log as a
stopped router and failed, as it should. Since that step stopped both
times without changing the count, it is left out of the router's steps
(route and repair rounds), and the stage ran again.

Round 1, second attempt
-----------------------

The stage ran again from the start (check 8 min; round 1 from 04:54 to
06:33 UTC, pin access 14.5 min, at 4 threads, beside the top's sign-off
run). The round freed the same 2,642 nets and routed 2,660:

========== ======= ==========================
Iteration  mode    violations
========== ======= ==========================
0          3, 0    3,812
1          3, -2   412
2          0, 0    26
3          0, -1   1
4          0, -2   1
========== ======= ==========================

with 217 held nets moved, 2,877 nets spliced back, and no error in the
router's log. The whole layout's check then listed 674 violations, 15 of
them between two nets with one routed by the ECO (35 before), so the round
was kept. Of sign-off's two markers, the corner spacing between
``_47990_`` and ``net7598`` is no longer listed; ``net6810`` against VSS on
M3 at (60.825, 51.823) um stays, the router's one violation. There
``net6810`` passes beside a VDD and VSS via stack of the M5 straps
(x = 60.91 to 61.03 um) down to the M1 and M2 rails, over an ECO cell
(``eco_cell__101365_``) placed in the gap below ``place6753``. Of the other
14, 13 lie on the edges of the checker's 7-gcell windows, where the
signed-off lane shows the same kind.

Round 2 started on the 15 at 06:44 UTC and was stopped, since it could not
end before this run had to stop (a round takes 1 h 40 min at 4 threads).
``repaired.def`` at that moment held round 1's layout, and it was turned
into ``repaired.odb`` by hand with the same command that the stage ends
with (``ECO_ROUTED_DEF`` mode of ``flow/scripts/eco_gain.tcl``); the final
step and GDS then ran under make:

::

   make -o final-spe_lane -o synth-spe_lane -o synth-spe_lane_eco -o eco-gain-spe_lane \
     -o route-spe_lane_eco -o repair-spe_lane_eco gds-spe_lane_eco NUM_THREADS=4

So ``repair-spe_lane_eco`` has not ended under make, and has no stamp: the
next make runs it again from the start.

Final step and GDS
------------------

::

   eco_swap: before, setup -14.9 ps, hold 0.2 ps (extracted)
   eco_swap: after, setup 2.7 ps, hold 6.0 ps (extracted, 232 cells swapped, wires unchanged)
   eco_cones: 7910 of 7910 cone ends proved equal, 0 not, 0 missing; registers: 0 missing, 0 extra, 0 of another kind, 0 on another clock

The final step and GDS took about 14 min.

Sign-off
--------

The whole sign-off run so-lane-eco-r11 ran from the patched copy, as the
Makefile's ``signoff-spe_lane_eco`` rule runs it but at ``-j 12`` and into
its own folder (25 min):

::

   FAIL  routing      5 of 7 items passed, 1442 s
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: eco_net__001329_ and eco_net__051435_ at 55.343 36.612 um
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net6810 at 60.833 51.840 um
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for spe_lane_eco: run once with --record, and commit it
   SIGNOFF FAIL spe_lane_eco (not signed off): 27 passed; failed: routing, record; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passes: placement, grid, macros, size, structure,
design, bench (latency 135 cycles), crossings, parasitics, electrical,
slack (setup +2.7 ps, hold +6.0 ps), corners, coverage, equiv, frozen,
lvs, rtl, exceptions, constrained, clocks, sdc, power (38.7 mW), drc,
mutants, gatesim, ir and goals (die 21,831 um2). ``lock`` has nothing to
compare from the copy.

Both routing markers are among the 15 violations that the whole-layout
check listed after round 1, and they are the two of the 15 that do not
lie on an edge of the checker's 7-gcell windows. The corner-spacing marker
between ``_47990_`` and ``net7598`` of so-lane-eco-r10 is gone.

What failed or was not checked
------------------------------

- Routing fails on two markers (above); round 2 was stopped, so whether
  further rounds clear them was not seen. ``net6810`` against VSS has
  stayed through the route and round 1.
- The repair stage has not ended under make: round 1's layout was taken
  on by hand, and ``repair-spe_lane_eco`` has no stamp.
- ``record`` fails because ``make eco-rtl`` does not copy ``runs/`` into
  the patched copy, so the run has no ``runs/signoff.csv`` to compare.
- Whether leaving out the violations on the checker's window edges would
  match sign-off in general was seen on this one layout only (2 of 15).
- The top with four changed lanes has not run on this layout.
