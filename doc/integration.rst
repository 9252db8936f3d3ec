Integration notes
=================

These notes are for the team that places the estimator in the radio unit's
digital die. The ports, registers and timing of the block are in the
interface specification, and the floorplan, budgets and power grid in the
physical design chapter.

Placement in the die
--------------------

The block is a rectangle of about 1.6:1 with its ingress pins on the west
edge, facing the beamformer that forms the 16 fixed beams, and its egress
pins on the east edge, towards the weight calculator. The AHB, clock, reset
and test pins are on the south edge. The ingress budget of 410 ps assumes
that the beamformer's output registers sit next to the west edge. The egress
budget of 560 ps leaves the rest of the cycle for the route across the die to
the weight calculator.

The block routes up to M7. Straps on M8 and M9 belong to the die's grid and
are fed from the bumps above the block. The static drop inside the block is
held to 1.5% at the top level and 0.5% in each partition, which leaves the
die's own share of the 2% per rail outside.

Clocks and resets
-----------------

``clk`` (983.04 MHz) must be the radio unit's sample clock multiplied by
eight, and ``hclk`` (245.76 MHz) the fabric clock of the AHB interconnect.
Nothing in the block assumes a phase relation between them. Both resets may
be asserted asynchronously. They are released inside the block in their own
domains, and each must stay asserted for its minimum length (32 ``clk`` and
8 ``hclk`` cycles) with both clocks running. A core reset alone leaves the
AHB slave answering with ERROR until the core is back, and an AHB reset alone
leaves the core running on its last configuration.

Bring-up sequence
-----------------

After both resets every user is steered to lane ``u[4:3]``, slot ``u[2:0]``,
paired with itself, and disabled, and the scheduler is stopped. Software then:

1. writes ``STEER`` and ``PAIR`` for each user that will be served,
2. writes ``FORGET`` in each lane if the default forgetting shift of 6 does
   not suit the SRS period,
3. sets the users' bits in ``USER_ENABLE``,
4. sets ``CTRL.SCHED_ENABLE``.

Vectors of a user give zero output vectors until the user's first
decomposition has written its eigenvectors, which takes one refresh round
(at most 1.45 ms with 32 users). A later change of ``STEER`` or ``PAIR``
clears the slots it concerns and takes effect on the next refresh of the
users involved.

Hand-off views
--------------

The views are built from the repository and the installed tools, and none
of them is committed. ``make handoff-before`` writes every level as the
flow builds it, and ``make handoff-after`` every level after the late
change's ECO (``make handoff`` does both). Each level gets a folder of its
own under ``build/handoff/before/`` or ``build/handoff/after/``, and each half
gets a ``MANIFEST`` that lists every file with its size, its SHA-256, the
build file it was copied from and the script that wrote it. The RTL, the
reference model (``model/spe``) and the commented constraints stay in the
repository itself.

============================= ================================================
File                          Content
============================= ================================================
``LEVEL.gds``                 layout of the routed and filled level, streamed
                              from its DEF, with the partitions' own GDS
                              merged in at the top
``LEVEL.lef``                 abstract: outline, pins, supply pins and
                              obstructions
``LEVEL_slow.lib``,           timing model of the level's ports at the slow
``LEVEL_fast.lib``            and fast corners, from the final layout with
                              its extracted parasitics
``LEVEL_typical.lib``         the same at the typical corner, for power
``LEVEL.v``                   final netlist without tap, filler and decap
                              cells
``LEVEL.spef``                parasitics of the final layout
``LEVEL_func.sdc``,           constraints of functional and scan shift mode,
``LEVEL_shift.sdc``           as read on the final layout
============================= ================================================

The SDC files are the committed ones (``constraints/LEVEL_func.sdc`` and
``constraints/LEVEL_shift.sdc``) read on the final layout at all three
corners and written out again by OpenSTA. Every port budget then names the
register clock pin whose arrival is nearest the level's mean, so the file
needs nothing but an STA tool, but it keeps none of the comments. The
reasons for each exception are in the committed files. Note that the
sign-off command reads the committed SDC once for each corner and picks
that corner's pin, while the written file names one pin for all three
corners. On the lane-r8 layout in functional mode at the slow corner, the
written file gave the same setup slack (-8.3 ps) and a hold slack of
-12.8 ps against -13.3 ps from the committed file, because the worst hold
path is an input path whose budget counts from that pin.

The ECO changes the lane and keeps its outline, pins and M6 reservation.
After it, ``spe_lane`` is the changed lane, ``spe_eigen`` is the same
partition as before, and ``spe_top`` is the top with its four lanes
changed. The changed lane's LEF and Liberty are written from its own
final database in the same way as the frozen lane's, and the changed top's
Liberty reads the changed lane's views. ``make handoff-after`` stops with
an error when the ECO's layouts are missing.

The top with four changed lanes is not built again from synthesis. The
patch changes only the lane's sources and the top is synthesized with its
partitions as black boxes, so the top keeps its netlist, placement and
wires. ``make gds-spe_top_eco`` starts from the top's final database and
puts the changed lane's abstract under the four lane instances. It stops
with an error unless that abstract has the outline, pin shapes and
obstructions (the M6 reservation among them) that the top was built on.
The top is then timed at the slow and fast corners with the changed lane's
Liberty on the top's own SPEF, and the cells of a path that misses move to
a faster or slower threshold voltage, which keeps every cell in place and
every wire as it was. The stage extracts the top again, writes its
database, DEF, netlist and SPEF to ``build/spe_top_eco/``, and merges the
changed lane's GDS with the top's by cell name. What changes is therefore
the lanes' abstract, Liberty and GDS and the threshold voltage of some top
cells, and ``signoff/spe_top_eco.toml`` holds everything else to the
signed-off top in its frozen table. On top-r10c with the views of the
changed lane eco-gain-7, the stage swapped 45 cells and ended at a setup
slack of +1.2 ps and a hold slack of +0.8 ps on the top's own extraction
(run top-eco-2), and the result signs off (run so-top-eco-r3).

``make handoff-after`` has written the views of the layouts after the
change (eco-gain-7, eigen-r7 and top-eco-2), 27 files with their
``MANIFEST``. ``make handoff-before`` has no recorded run on the
signed-off layouts (lane-r12b, eigen-r7 and top-r10c). Its last run, on
earlier layouts, gave partition LEF and Liberty identical to the views that
the flow had written for the top.

How the top uses the partitions
-------------------------------

The top places four copies of the lane and one eigen partition as hard
macros and reads a different view of them in each step.

=============================== ================================================
Step at the top                 Partition view
=============================== ================================================
floorplan, placement, detailed  LEF abstract with the M6 reservation
routing
global routing                  a copy of the LEF without M6 obstructions, with
                                two thirds of the M6 capacity over each
                                partition taken away
timing and repair at every      Liberty of the slow and fast corners
stage
power                           Liberty of the typical corner
GDS stream-out                  the partition's own GDS, merged by cell name
flat timing                     netlists of all three levels, the top's SPEF,
                                and each partition's SPEF read under its
                                instance
=============================== ================================================

A partition routes up to M6 and leaves every third M6 track to the top's
ingress and write-back buses. Its abstract blocks M6 everywhere except
those tracks, which sit at y = 0.016 + 0.192k um in partition coordinates.
The top must place the partitions at multiples of 0.192 um and never mirror
them, so that the reserved tracks fall on its own M6 tracks. The top routes
up to M7. Its own abstract, for the die, blocks every layer from M1 to M9
over the whole block and gives the supply pins as its M9 straps.

The Liberty views are written by ``write_timing_model``, one corner in each
session, because with several corners loaded the tool gives every view the
slow clock-to-output. The driving cell is taken out of the SDC first, since the
tool would otherwise count it into every arc. Every data input carries a
``max_transition`` of 320 ps, so that the top's repair keeps the slew at a
partition pin within the sign-off limit. Note that ``write_timing_model``
lists ``VDD`` and ``VSS`` as plain input pins without ``pg_pin`` groups,
and that they get the same limit.

The partitions' Liberty views time only the path from a pin to the first
register and from the last register to a pin. Paths inside a partition are
judged at the top only by flat timing (``make flat-timing``), which links
the three netlists and reads each partition's SPEF under each of its
instances.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's own
registers. An input delay is the part of the cycle that the outside uses
before the pin, and an output delay the part that it uses after the pin,
up to the setup of its register. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The hold budget is 0 ps at
every port (``-min 0``), so each side holds its own inputs for the hold
time of its registers. In shift mode every clock runs at 10 ns. The
partitions time ``scan_en`` in shift mode at every scan enable and clock gate
test enable. The top's shift mode holds it at 1, because its 3.0 ns would
break the 1.0 ns bound of its paths into the other clock domain, so only
flat timing times it there. A lane needs ``scan_en`` about 2.1 ns before
``clk`` at the slow corner, which the 410 ps of functional mode cannot give,
so ``scan_en`` must not switch at the core clock.

=========== ============================================ ======== =========
Level       Ports                                        Input    Output
=========== ============================================ ======== =========
spe_lane    ``vout_ready``, ``cov_rsp_ready``            500 ps
spe_lane    every other input, every output              700 ps   750 ps
spe_eigen   every input, every output                    700 ps   750 ps
spe_lane,   every port in shift mode                     3.5 ns   3.5 ns
spe_eigen
spe_top     ``ing_*`` (from the beamformer)              410 ps   410 ps
spe_top     ``egr_*`` (to the weight calculator)         560 ps   560 ps
spe_top     ``ahb_*`` (on ``hclk``)                      2.0 ns   2.0 ns
spe_top     ``scan_in``, ``scan_en``, ``scan_out``       410 ps   410 ps
spe_top     every port in shift mode                     3.0 ns   3.0 ns
=========== ============================================ ======== =========

``vout_ready`` and ``cov_rsp_ready`` enable the clock gates of the lane's
output registers, which see the clock ahead of the registers' mean, so
they have 100 ps less than the other inputs. At the top, ``rst_n`` and
``hresetn`` are asynchronous. Their delay to the reset synchronizers is
bounded to 1.0 ns without clock latency and they have no hold check.
``scan_in[23]`` and ``scan_out[23]`` (chain 23) are timed on ``hclk`` alone,
and ``scan_en`` has its budget on both ``clk`` and ``hclk``.

Clock arrival
-------------

A partition builds its own clock tree, and its budgets count from the mean
arrival at its registers. The user of a partition must therefore drive its
``clk`` pin early by the partition's insertion delay, so that the
partition's registers see the clock together with the user's own. The mean
of the partition's registers must lie within 30 ps of the mean of the
user's registers, which ``make clock-report`` checks on the top at the slow
and fast corners. Each Liberty view carries the insertion delay as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, and
the top's clock-tree stage aims at their midpoint.

On the signed-off layouts the registers of a lane see the clock on
average 322.2 ps after its ``clk`` pin at the slow corner and 193.8 ps at
the fast, and those of the eigen partition 369.4 ps after it at the slow
corner (run clock-r10c, on lane-r12b, eigen-r7 and top-r10c). The changed
lane's registers see it 13.4 ps later than those of lane-r12b at the slow
corner (run clock-eco1). These delays move with every layout of a
partition, so a top must be balanced to the views that it is timed with.

On the signed-off top (top-r10c) the partitions' registers see the clock
from 42.5 ps before (``u_lane2``) to 26.4 ps after (``u_eigen``) the top's
register mean at the slow corner, and ``u_lane1`` and ``u_lane2`` 34.1 and
34.7 ps before it at the fast (run clock-r10c). On the top with four
changed lanes (top-eco-2) they range from 29.1 ps before (``u_lane2``) to
33.5 ps after (``u_lane3``) at the slow corner, and from 25.6 ps before to
17.2 ps after at the fast (run clock-eco1). Both tops therefore miss the
30 ps, top-r10c at both corners and top-eco-2 at the slow corner, which is
listed as an open item.

The top is used in the die in the same way. Its budgets count from the
mean arrival at its own registers, and its Liberty view carries the
insertion delay of ``clk`` and ``hclk``.

Parasitics
----------

``final.spef`` is extracted once by OpenRCX with the ASAP7 platform's rules
(``flow/scripts/final.tcl``). Those rules hold a single model and no
process corners, so one extraction serves the slow, typical and fast
timing alike, and no SPEF is written per corner. The sign-off command
extracts again from the final database and writes one file per corner. On
the lane-r8 layout its three files (run so-lane-r8) were identical to each
other and to the flow's ``final.spef`` except for the date line.

Estimates
---------

Some figures rest on models that are not silicon-accurate, and should be
read as estimates:

* The SRAMs (``fakeram_256x128`` in the lane, ``fakeram7_64x256`` in the
  eigen partition) have one Liberty view, characterized at the typical
  corner (0.7 V, 25 C). The flow and sign-off use it at the slow and fast
  corners with a 10% derate each way. Every path into or out of an SRAM is
  therefore an estimate, in the partitions' own timing and in flat timing.
  The partitions' Liberty views hold no such path, since a register stands
  between every partition pin and the SRAMs.
* The SRAMs' power is taken as 3 mW per ``fakeram_256x128`` and 4 mW per
  ``fakeram7_64x256``. The power of every level and its static IR drop
  rest on these values.
* The SRAMs are abstracts with a LEF and no layout. They stay empty cells
  in the GDS, so DRC and LVS see them only through their pins and
  obstructions, and the die's own SRAM layout must replace them.
* The top is placed, routed and timed on the partitions' abstracts and
  Liberty views. Its slack leaves out the paths inside the partitions,
  which only flat timing covers.

Test
----

The block has 24 scan chains, shifted at 100 MHz with ``scan_en`` high. Chains
0 to 19 run through the partitions and 20 to 23 through the top level
(chain 23 on ``hclk``). The reset synchronizers, the port release chains,
the two egress port flags and the AHB slave's ``release_seen`` and
``early_transfer`` are left off the chains. The
die's test controller must hold ``scan_en`` low in functional mode, because
it also opens every clock gate.
