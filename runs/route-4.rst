Lane sign-off with the clock balancing, a timing ECO stage, and the top's router
================================================================================

Lane-r4: whole sign-off run
---------------------------

The lane routed with the clock-tree balancing (run lane-r4, 579572c, routed at
12 threads, ``runs/clock-balance.rst``) was finished to GDS in a build folder
of its own and taken into the main build folder with its stage stamps, which
matched. Its four timing views were written from the final database, each
corner in a session of its own (``make views-spe_lane``), and the sign-off
command judged it whole: ``signoff run signoff/spe_lane.toml -j 4 --record``
(run so-lane-2, 57 min; ``runs/signoff.csv`` carries its figures).

=================================== ================ ================
Figure                              so-lane-1        so-lane-2
                                    (lane-r3)        (lane-r4)
=================================== ================ ================
verdict                             FAIL             FAIL
setup, slow corner, func            -57.2 ps (39)    -22.7 ps (17)
output setup, slow corner           -2.5 ps          passes
hold, fast corner                   +1.6 ps          -5.7 ps (2)
hold, typical corner                                 -0.2 ps (1)
port-register skew, slow (50.85)    95.1 ps          29.7 ps
clock-pin slew, typical (60)        132.5 ps         43.3 ps
static drop, VDD / VSS (0.5%)                        0.415% / 0.414%
power, typical                      37.9 mW          37.6 mW
cell area                           8,424 um2        8,352 um2
=================================== ================ ================

Endpoint counts that miss in brackets. Only ``slack`` fails: setup in the
projection unit's multipliers (worst ``u_project.u_unit0.d_q[5]`` to
``u_m2.low[25]``) and hold from the input ``evw_data[102]`` into
``u_writeback.sram_write_data[102]``, in both modes. ``clocks``, ``drc``,
``lvs``, ``routing``, ``ir``, ``power`` and the other checks pass; the
pending rows for the lane's output setup, port skew and clock slew, under
which nothing failed any more, were taken out.

The scan shift simulation passes on the lane-r4 netlist
(``make scan-sim-spe_lane``: 4 chains, 29 clock gates, 1,890 shift cycles).

Timing ECO stage
----------------

A stage between detailed routing and fill repairs hold on the routed database
(``flow/scripts/eco.tcl``): it extracts the routed wires as the final stage
does, holds every instance on a clock net in place and the tree's own cells
unchanged, runs ``repair_timing -hold`` with a 5 ps margin, legalizes, takes
the wires off every net whose connections, cells or instance places changed,
global-routes for guides, and routes again around the wires that stay.

Probes on the lane-r4 routed database (one thread, a build folder of its own,
each stopped before detailed routing):

============ ======================================= =============================
Probe        repair                                  result
============ ======================================= =============================
eco-probe-1  setup and hold on the global-route      setup -46.8 to -44.0 ps on the
             estimate, 2 threads                     estimate; hold read -45 ps
                                                     after legalization, with the
                                                     tree's cells free to move
eco-probe-2  on extracted wires, after a global      stopped with RSZ-0074 (no
             route                                   tree from the global routes)
eco-probe-3  setup on extracted wires                first pass over 17 endpoints
                                                     not ended after 20 min;
                                                     stopped
eco-probe-4  hold only, extracted, clock tree held   hold -7.4 to +5.0 ps with 3
                                                     buffers; 258 nets to route
                                                     again; setup -22.7 ps as before
============ ======================================= =============================

Extraction in the stage gave the sign-off run's setup figure exactly
(-22.7 ps) and hold 1.7 ps worse (-7.4 ps against -5.7 ps). The stage was
then run whole on the lane-r4 database (4 threads): its detailed routing of
the 258 nets went over the whole die in its first iteration and grew to
21 GB, and the machine's out-of-memory killer then stopped the top's router
(below). That ECO run was stopped with it. Run again alone on the same database
(run lane-eco-2, 8 threads), the repair gave the same 3 buffers and 258 nets,
but its detailed routing read 556,899 violations at 30% of its first
iteration (4 min, 21 GB), against none at 20%: the router, given the kept
wires and fresh guides for every net, did not route only the nets without
wires. It was stopped; why the kept wires were not taken as they stand was
not found. The stage is in the flow, off for every level (``spe_*_ECO`` in
``flow/physical.mk``), and the partitions' figures here are without it.

Eigen-r4: routing and whole sign-off run
----------------------------------------

The eigen partition's global-route database with the clock balancing (run
eigen-r4, ``runs/clock-balance.rst``) was routed at 4 threads, beside the
top's router: 16,021 / 1,881 / 1,282 / 29 / 3 / 1 / 1 / 0 violations over
its passes, in 3 h 20 min (16.9 GB at most). The ECO stage copied the routed
database (off), and fill, GDS and the four timing views (one corner a
session) followed. ``make scan-sim-spe_eigen`` passes on its netlist (4
chains, 62 clock gates, 1,818 shift cycles); ``make targets-spe_eigen``:
SLVT 11.1%, starting utilization 51.6%. The sign-off command judged it whole,
``signoff run signoff/spe_eigen.toml -j 3 --record`` (run so-eigen-2):

=================================== ================ ================
Figure                              so-eigen-1       so-eigen-2
                                    (eigen-r3)       (eigen-r4)
=================================== ================ ================
verdict                             FAIL             FAIL
setup, slow corner, func            -13.8 ps (13)    -16.1 ps (24)
output setup, slow corner           -3.8 ps (7)      passes
hold, fast corner                   -3.5 ps (9)      +3.0 ps
port-register skew, slow (50.85)    144 ps           passes
clock-pin slew, typical (60)        66.8 ps (13)     82.2 ps (22)
data-pin slew, slow (320)           passes           392.5 ps (58)
VSS drop (0.5%)                     0.518%           passes
power, typical                      36.0 mW          35.3 mW
=================================== ================ ================

It fails ``slack``, ``clocks`` and ``electrical``; ``ir`` failed only on its
pending row, under which nothing failed any more, and the rows for the
eigen partition's output setup, hold, port skew and drop were taken out.
The worst setup path now runs inside the eigenvector selection
(``u_select.index[1]`` to ``u_select.best_value[15]``). The clock-slew
misses are again at ``u_angle``'s registers (worst
``u_angle.double_angle[0]``). The worst data-slew pin hangs on ``net3032``,
on which one BUFx6f inserted at placement drives 95 gate inputs.

The top's detailed routing
--------------------------

The router now writes its violation report after every iteration. Run
top-r6b routed the top-r6 global-route database again (11 threads, up to
four iterations): 19,130 / 6,070 / 5,288 violations after iterations 0 to 2
(41.7, 66.0 and 46.7 min), and in its fourth iteration, at 90% with 1,852
violations, it was killed by the out-of-memory killer (17.5 GB resident)
while the lane's ECO run and the eigen partition's routing shared the
machine's 47 GB.

Where the violations lie, from the report after iteration 1 (6,070):

- types: end-of-line keep-out 2,758, metal spacing 1,085, shorts 984, end-of-line
  spacing 640, cut spacing 325; VSS or VDD is named as a source 794 times;
- layers: M2 2,256, M3 1,721, M4 1,429, M5 233, vias 349, M6 59;
- place: all but a few hundred in the logic band between the lanes and the
  eigen partition (y = 125 to 150 um), and 2,474 in one 25 x 25 um window at
  x = 225 to 250 um.

That window holds 451 um2 of cells on its 625 um2 (72%, against the placer's
target density of 55%): 216 cells of ``u_registers``, the top's
configuration registers, and about 150 clock buffers of their gated clocks.
So the top's router is held up by one crowded patch of the band, not by the
partitions' pins or the M6 tracks over them. The next top placement needs
that logic spread (padding or a lower density in the band) before routing.

Run top-r6c routed the same database again with ``ROUTE_END_ITER=1`` given
on make's command line, meant as iteration 0 alone: 19,130 violations after
it (31.6 min at 11 threads), but the router went on into iteration 1, since
it ends after the iteration that the setting names, and it was stopped there,
as that iteration could not end in time for fill, GDS and a sign-off run in
this pass. The top's setting is now 3 for iterations 0 to 3.
