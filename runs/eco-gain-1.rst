Coefficient gains as an ECO on the lane-r8 layout (run eco-gain-1)
==================================================================

The late change is brought into the lane's routed database by its own stages
(``synth-spe_lane_eco``, ``eco-gain-spe_lane``, ``route-spe_lane_eco``,
``final-spe_lane_eco``, ``gds-spe_lane_eco``, all in ``build/spe_lane_eco``).
This run took them through the lane-r8 layout, which stands in for the
signed-off lane until lane-r9 exists, at 4 threads.

How the change gets in
----------------------

The patched lane RTL (``make eco-rtl``) is synthesized with the lane's own
settings. Yosys maps the whole lane through ABC at once, so a structural
comparison of the two netlists found 3,615 changed register inputs and would
have copied 49,172 cells, most of them from the update engine that the change
does not touch. The cones are therefore compared by their response to 8,192
random patterns at the registers and inputs, which both netlists share by
name. That leaves 844 cone ends that really differ:

============================== ========
Changed cone ends              count
============================== ========
``u_registers`` (gains, reads) 422
``u_project`` (sequencer, c)   385
``u_output``                   14
``u_eigen_sram``               10
``cfg_rdata`` ports            7
``u_writeback``                6
============================== ========

Each changed cone is copied from the new netlist up to the registers and
ports, except where one of its nets equals an old net that the layout still
has (358 nets, responses that are nearly constant are never matched). The
copy adds 503 registers (the 384 gain bits, the gain pipeline, the partial
products and the reset holds) and 7,793 gates, and 971 old gates and seven
read-data registers (renamed by Yosys, ``$_SDFF_PN0_`` to a new type) are
swept. The new cells are placed by the global placer with every old cell
locked, then legalized with the old cells locked again. The new registers hang
on the leaf of the nearest old register under the same clock gate, and each
of the four scan chains takes an even share of them as one run spliced in
after its nearest member (1,758 flops in every chain, against 1,800).

Two traps were met on the way:

- The global router counts routed wires as blockages. With the lane's wires in
  place, both an incremental route of the changed nets and a full route had
  not ended after 10 minutes of overflow iterations (M2 resources 361,175
  against 615,478 without wires). The edit therefore works without wires, and
  the route step puts the kept nets' wires back from the start's DEF.
- Legalized straight from the mean place of their neighbours, the new cells
  packed around a few points and the global route's overflow iterations took
  about a minute each. The global placer with the old cells locked spreads
  them (max displacement 15.1 um at legalization).

Repair then ran with the clock tree's buffers held: ``repair_design`` (150
buffers, 7 cells sized), setup repair by sizing and buffering, and hold repair
with a 10 ps margin on global routes (194 buffers). 118 old cells changed
their cell.

Results
-------

The stage ran with ``make -o final-spe_lane -o synth-spe_lane -o
synth-spe_lane_eco eco-gain-spe_lane`` and then ``route-spe_lane_eco``, 4
threads, on the lane-r8 copy in the clone's build folder. Setup and hold
before come from lane-r8's own SPEF, read for the slow and the fast corner;
the later figures are on global routes.

======================================= ================= ================
Stage                                   setup WNS         hold WNS
======================================= ================= ================
lane-r8 as signed off (own SPEF)        -8.3 ps           -0.7 ps
after the edit, before repair           -4,102.5 ps       -71.2 ps
after repair and legalization           -243.5 ps         +0.0 ps
======================================= ================= ================

The -4,102.5 ps comes from unbuffered fanout: an old reset inverter that
the copy reuses drove 378 inputs of the gain registers at 3,024 ps of slew.
``repair_design`` mended that (150 buffers in 97 nets). Setup repair then
took the worst endpoint from -466.0 to -236.5 ps and left 253 of 620
endpoints short (116 buffers, 1,061 cells resized, 905 of them by threshold
voltage). The worst path is in the projection unit and is new with the
change:

::

   Startpoint: u_project.step[2]$_SDFF_PP0_
   Endpoint: u_project.u_unit0.c_plus_d_q[17]$_DFF_P_
   ... 10 levels of the step decode, then the copied pre-adder:
   2 ... v eco_cell__086136_/Y (MAJx2_ASAP7_75t_SL)   (13 MAJx2 in a row)

The patched sequencer selects each coefficient element by
``late ? z_step : step`` (``late`` is ``step >= 72``), so the step decode
now sits in front of the element mux and the MAC unit's pre-adder in the
same cycle. The copied adder is the ripple chain that ABC mapped, not the
repaired one of the signed-off layout. Sizing does not close 236 ps there;
it needs a register on the element select in the RTL patch or a faster
adder in the copy.

Hold repair with the 10 ps margin added 194 buffers, and the hold of
+0.0 ps is after the last legalization. With the grt stage's 25 ps margin
7,267 endpoints were short, so that run was stopped.

=============================== ==================================
Edit                            eco-gain-1
=============================== ==================================
registers added                 503 (7 removed)
gates copied                    7,793
old gates swept                 971
cells added, with repair        8,757
old cells with another cell     118
nets routed again               10,180 (62,211 keep their wires)
cell area (taps, macros out)    9,211 um2 in 71,695 cells
legalization, max displacement  15.1 um (new cells), 2.5 um after repair
scan chains                     1,758 flops each
global route overflow           0
edit stage                      14 min, 2.9 GB
=============================== ==================================

The netlist of the edited database answered 8,192 uniform random patterns
exactly as the patched lane's synthesized netlist did at all 7,810 cone ends
(``eco_cones.py --check``, scan outputs left out), and the same check on
lane-r8's own netlist failed at 844 cone ends and 503 missing registers. That
check was too weak. Sign-off's ``equiv`` found 450 of 7,032 registers whose
next state differs from the synthesized netlist (``u_project.step[1]`` to
``[6]``, ``u_project.c0`` to ``c3``, the MAC unit's ``c_plus_d_q``,
``u_output.beat_full``, ``u_eigen_sram.enable_q`` among them). Patterns with
ones in one of 8 or 32, zeros in one of 8 or 32, and blocks of all zeros and
all ones then found 21 differing cone ends in the same final netlist. The
likely cause is the reuse of old nets and the choice of unchanged cones, both
judged by patterns: a carry or a wide decode that differs only in rare
input combinations passes them. The patterns are now biased as above, so the
stage's own check fails on this layout, but patterns remain no proof: the
reused nets and the unchanged cones must be proved equal (for example by a
cone-by-cone equivalence check) before they are trusted.

The router read the edited lane with the kept wires put back (62,211 nets
from the start's DEF) and new guides for every net. Pin access took 14 min
54 s and track assignment 26 s. Iteration 0 then read

::

   Completing 10% with 0 violations.      elapsed time = 00:03:13, memory = 7906.96 (MB).
   Completing 30% with 5448 violations.   elapsed time = 00:11:03, memory = 17021.30 (MB).
   Completing 60% with 9641 violations.   elapsed time = 00:23:44, memory = 17317.27 (MB).
   Completing 90% with 13532 violations.  elapsed time = 00:41:04, memory = 17798.89 (MB).

and at 06:31:49 UTC, 59 min after the stage started, the router was ended
by a SIGTERM that came from outside the stage (the 20 GB memory watch had
read 18.76 GB at its peak and did not fire). No routed database, violation
report or after-route timing exists. With the kept wires the router still
made a pass over the whole die at the route stage's memory, and its
violations by 90% of iteration 0 were as many as a full route's (lane-r8:
12,158 after iteration 0), so keeping the wires saved little here.

Sign-off
--------

Because the router was stopped, the sign-off configuration was run on a
layout made from the edited database with the kept wires put back and the
changed nets without wires (the route step's database before the router,
through the final step and the GDS rule), from the patched copy:

::

   cd build/eco && signoff run signoff/spe_lane_eco.toml --out .../signoff-eco -j 3

It judges the edit, not a finished layout. The checks that do not depend on
the changed nets' wires read:

======================= ======= ==========================================
Check                   verdict  note
======================= ======= ==========================================
frozen (ports, pins,    PASS    the ECO keeps the lane's ports, pin shapes
outline)                        and outline
design, size, structure PASS
crossings, placement,   PASS
grid, macros, corners
bench, coverage, power, PASS    the patched RTL and its bench
ir
equiv, rtl              FAIL    450 registers differ (above)
gatesim                 FAIL    the final netlist fails the runs latency,
                                decomposition, weak_user and reconfig
                                from every start
slack                   FAIL    setup -85.8 ps at ``c_plus_d_q[17]``
                                (changed nets without parasitics), hold
                                -14.4 ps at FF from ``evw_data[83]`` as in
                                lane-r8
electrical              FAIL    ``scan_out[1]`` unbuffered, as in lane-r8
parasitics, routing,    FAIL    10,180 open nets and 430 shorts where the
lvs                             new cells' pins meet kept wires
======================= ======= ==========================================

The sign-off's router check (``routing``, rules) and its timing audit
(``sdc``, ``exceptions``, ``constrained``, ``clocks``) ended in ERROR with
``openroad exited with -15``, the same outside signal that stopped the
stage's router, while two other detailed routers ran beside it and the
machine had 6 GB left. ``drc`` and ``mutants`` had not reported when this
record was written; the verdict cannot be better than SIGNOFF FAIL.

What failed or was not checked
------------------------------

- The detailed route did not end, so the changed nets have no wires, and no
  after-route timing, violation count or routed GDS exists.
- Setup misses by 243.5 ps on global routes at 253 endpoints in the
  projection unit, a path that the RTL patch lengthens; not mended here.
- Hold is +0.0 ps on global routes only; the lane-r8 layout read -14.0 ps
  at sign-off where the flow read +10.0, so the 10 ps margin may be short.
- The ECO netlist is not equivalent to the patched lane (sign-off's
  ``equiv``: 450 registers), see above; the edit has to be made again with
  proved reuse before any layout of it means anything.
- The scan shift simulation was not run on the changed chains.
- ``make signoff`` does not yet run ``signoff-spe_lane_eco``, and
  ``signoff/pending`` has no rows for the ECO configuration.
