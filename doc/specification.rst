Subspace projection estimator
=============================

The estimator sits between the beamformer that forms 16 fixed beams and the
weight calculator of one 100 MHz carrier of a 64T64R radio unit. For each of
32 users it keeps an averaged 16x16 beam covariance, finds the covariance's
four dominant eigenvectors, and projects every new SRS channel estimate of the
user onto that subspace after removing the two dominant directions of a
paired interferer. The radio unit has one estimator per carrier.

It is built in ASAP7 at 983.04 MHz, eight times the 122.88 Msps sample rate,
as a top level with five hardened partitions. The ports, registers and exact
arithmetic are in the interface specification. The lane, eigen and top
chapters describe each unit, and the physical chapter derives the floorplan,
budgets, power grid and scan plan.

Levels
------

=========== =========== ========================== =====================================================
Level       Module      Instances                  Function
=========== =========== ========================== =====================================================
top         spe_top     1                          ingress and steering, pairing, refresh scheduler,
                                                   readout and write-back, egress merge, AHB registers
lane        spe_lane    ``u_lane0`` .. ``u_lane3`` covariance update and projection for 8 users each
eigen       spe_eigen   ``u_eigen``                Jacobi eigen decomposition of one covariance at a time
=========== =========== ========================== =====================================================

The size parameter is ``ROT_PIPES`` of ``spe_eigen``, the number of rotation
pipelines (1 to 3, planned 2). It is set to 1, the setting that brings the
design nearest the first estimate of about 122,000 placed cells. The design as
built is larger, about 295,000 placed cells with one pipeline, because the
lane's sixteen 16x16 multipliers and the eigen partition's CORDIC pipeline
need far more cells than that estimate allowed, and no function may be cut. A
second pipeline would add about 26,000 cells and more flops than the eigen
partition's four scan chains hold.

The table gives the first estimate, the count as built, and the cap on the
synthesized count. The cap is 1.5 times the ``cells`` figure of each level's
limits, and it is what sign-off's size check holds the synthesized netlist to
(buffers and ties aside).

================ ========== ============ ================ ============= ===============================================
Level            Estimate   Synthesized  Cap (synthesis)  Placed        Memories
================ ========== ============ ================ ============= ===============================================
spe_lane (each)  23,000     50,147       69,000           55,803        3 x fakeram_256x128 (two covariance, one
                                                                        eigenvector)
spe_eigen        19,000     42,882       57,000           46,338        2 x fakeram7_64x256 (double buffer for A and W)
spe_top          11,000     17,424       33,000           25,553        none
total            122,000                                  about 295,000 14
================ ========== ============ ================ ============= ===============================================

The synthesized counts are those of sign-off's size check in runs
so-lane-r12b, so-eigen-r7 and top-r7 (the top's present RTL), the placed
counts (taps and macros out) those of the detailed placements of layouts
lane-r12, eigen-r7 and top-r8.

Data flow
---------

A vector arrives at the west edge as four 128-bit beats. The ingress checks
its framing, looks up the user's lane and slot, and broadcasts it over the
lanes. The owning lane updates the slot's covariance and, in parallel,
projects the vector on the slot's stored eigenvectors. Its output leaves the
lane southward into a band of top logic, where a chain of merge stages
carries it to the egress port at the east edge.

In the background the refresh scheduler walks the enabled users. For each it
reads the slot's covariance out of its lane, streams it into the eigen
partition, and writes the four returned eigenvectors back into the slot and
the leading two into the slot of every user paired with it.

Rates
-----

A lane must take one vector every 256 cycles (260 ns) per user stream. The
covariance update uses 128 cycles of its SRAM for each vector (64 reads and
64 writes), which leaves time for one readout of 64 words between two
updates. One decomposition takes about 26,200 cycles with two rotation
pipelines and at most 65,536 cycles (the specification's limit), so all 32
users are refreshed in about 0.85 ms, within 2.1 ms. With one pipeline, the
setting built, a decomposition takes 44,608 cycles in the eigen unit bench,
and the refresh of 32 users 1.45 ms, within the 2.7 ms allowed for that
setting.

Latency budget
--------------

The specification's limit is 144 cycles from the last ingress beat to the
last egress beat without contention. It comes from the slot-time budget from
SRS to weights, so it cannot be bought back with pipelining, and only the bus
stages below are allowed on the path.

================================================ ======
Segment                                          Cycles
================================================ ======
ingress port register, framing, steering         3
store and forward of the vector                  4
ingress broadcast to the lane (two stages)       2
lane input register, vector complete             2
a = Vi^H x, on two complex MAC units             22
y = x - Vi a                                     20
c = V^H y                                        36
z = V c, last element                            36
lane output, three merge stages, port register   5
total (plan)                                     130
kept for a later per-coefficient gain            6
margin to 144                                    8
================================================ ======

The late change (lane version 2) uses 2 of the 6 cycles kept for it,
because its coefficient gains make every vector through an idle lane two
cycles longer. That leaves 4 of them, and the margin of 8 to the limit is
untouched (the lane chapter, section Coefficient gains). The lane and top
chapters give the latencies that the RTL achieves, and the testbench measures
the total (``FIGURE latency_cycles``).

Clocks and modes
----------------

``clk`` runs the core at 1017 ps and ``hclk`` the AHB slave at 4069 ps. The
two are asynchronous, and the only crossings are the bridge's
request/acknowledge handshake, its held address and data, and the reset
flags. In scan shift mode both clocks run at 10 ns from the tester, and
``scan_en`` is 1 while the chains shift and 0 in capture cycles. The modes
are named ``func`` and ``shift`` in the constraints and the sign-off
configuration.

Every partition pin is registered and every partition has its own clock
tree. The top's tree reaches each partition's clock pin early by the
partition's insertion delay, so flops at both levels see about the same
arrival. Port budgets count from the mean clock arrival at the port
registers, and the top keeps its ingress and egress registers within 30 ps of
their mean.

Clock gates (an ICGx1 behind ``spe_clock_gate``, test enable from
``scan_en``) stop the update engine, the projection engine and the rotation
pipelines when they are idle. A gate's enable is its functional enable OR its
level's registered reset, so that gated flops see the synchronous reset even
when the gate came up closed.

Reset
-----

Each reset is synchronized in its own domain at the top and then used as a
synchronous reset, because the kit has no scan flop with an asynchronous
reset. Two plain flops follow each synchronizer, so that the reset both
asserts and releases on a clock edge and no asynchronous edge reaches
synchronous-reset logic. The effects of each reset alone and their minimum
lengths are in the interface specification.

Test
----

Every flop except those of the reset synchronizers, the two port release
chains, the two egress port flags and the AHB slave's ``release_seen`` and
``early_transfer`` is on a scan chain: four
chains in each partition and four at the top (three on ``clk`` and one on
``hclk``), none longer than 1,800 flops. The plan had two ``clk`` chains at
the top, but the top came out with 4,801 ``clk`` flops, which two chains
cannot hold. The lane's four chains keep room for
at least 600 more flops, so that the late change's registers can join them
without new scan pins.

Targets
-------

The targets are set at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation on cells and nets, and hold is also met at the fast corner.

========================================= =====================================
Target                                    Value
========================================= =====================================
setup and hold uncertainty                30 ps and 8 ps
ingress budget (adjacent neighbor)        410 ps
egress budget (weight calculator across   560 ps
the die)
AHB ports                                 2.0 ns each way on ``hclk``
other ports                               410 ps in ``func``, 3.0 ns in ``shift``
SLVT share of cells                       at most 32% at each level
starting utilization                      lane 54%, eigen 52%
plain top channels                        at most 12 um wide
static IR drop                            2% per rail, 0.5% in each partition
                                          and 1.5% at the top
SRAM power for the drop                   3 mW per 256x128, 4 mW per 64x256
latency                                   144 cycles
decomposition                             65,536 cycles
========================================= =====================================

RTL freeze
----------

The RTL is frozen as of commit e6eb614. A later change to ``rtl/`` needs a
reason from a sign-off report, a review or a failing test, and is listed
below with it. The late change comes only as an ECO on the layouts. The
outlines that the utilization targets produced are held from here on, each
also as a goal on ``die_area_um2`` in the level's sign-off configuration:

=========== ========================= ========================= ==============
Level       Die                       Core                      Die area
=========== ========================= ========================= ==============
spe_lane    120.960 x 180.480 um      118.800 x 178.200 um      21,831 um2
spe_eigen   163.776 x 115.584 um      161.568 x 113.400 um      18,930 um2
spe_top     533.952 x 333.888 um      531.792 x 331.560 um      178,281 um2
=========== ========================= ========================= ==============

The core is 1.08 um inside the die on every side. The partitions' figures
are those of runs lane-r2 and eigen-r3 and the top's of run top-r5 (the
physical chapter, Floorplan).

====================== =======================================================
Change after freeze    Reason
====================== =======================================================
port release chains    Run so-top-1, check ``crossings``. Each domain's single
                       release flop was merged with its synchronizer's first
                       stage, which then fed the port logic. The AHB slave
                       now holds a transfer taken before its release with
                       ``early_transfer``.
lane 3 merge stage     Top unit bench. The ``always_comb`` that wrote one
                       element of ``stage_beat`` was evaluated ahead of the
                       stage registers, and 9 of 12 runs failed on
                       ``egr_last`` once the ``ahb_release`` run was added.
egress port flags      Run so-top-1, ``output_setup`` at ``egr_valid``, -10.1 ps
                       behind the release flag. ``egr_valid`` and
                       ``egr_last`` now come from flops that the release
                       clears at once.
egress grant copies    Run so-top-1, setup -163.5 ps from
                       ``u_egress.grant[0]`` to
                       ``u_egress.g_stage[1].beat[60]``. Each merge stage has
                       its own copy of the grant.
AHB reset entry        Top unit bench runs ``ahb_fall_write``,
                       ``ahb_fall_read``, ``ahb_refall``,
                       ``ahb_release_skew`` and ``ahb_power_up``. A
                       transfer on the bus as ``hresetn`` fell was
                       performed, a write with data from the reset,
                       ``ahb_hreadyout`` could be low while ``hresetn`` was
                       low, and a transfer sampled just before a late
                       ``ahb_released`` could end with OKAY unperformed.
                       ``ahb_released`` now also holds back the bridge
                       request, and ``hresetn`` clears ``early_transfer``
                       at once, as the second stage of a reset
                       synchronizer of its own that follows
                       ``ahb_released`` (sign-off's crossings rule failed
                       a single flop on the raw reset, trial on the top's
                       floorplan).
Interferer walk        Top unit bench runs ``walk_steer``, ``walk_disable``,
lookup                 ``walk_pair``, ``walk_partner_steer`` and
                       ``walk_partner_disable``. A burst decided before a
                       table write was sent after its clears, leaving an
                       interferer-valid bit set. A burst that meets a clear
                       before its first word now looks its partner up again.
====================== =======================================================

The top chapter gives each change with its checks.

Late change
-----------

After first sign-off each of the four projection coefficients gets a 12-bit
real gain per user, applied before back-projection and loaded through the
lane's configuration window. The lane keeps what the change needs: free
configuration words (0x10 to 0xFF), 6 cycles of latency (of which it uses
2), room on its scan chains and in its utilization. It is made as an ECO on
the signed-off lane that keeps its outline, pins and M6 reservation.
