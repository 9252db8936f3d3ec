Physical design
===============

The estimator is built as a top level (``spe_top``) that places four copies
of the lane partition (``spe_lane``, instances ``u_lane0`` to ``u_lane3``) and
one eigen partition (``spe_eigen``, ``u_eigen``) as hardened macros. Each
partition is synthesized, placed and abstracted on its own, and the top is
synthesized with the partitions as black boxes. This chapter derives the
floorplan, the clocking, the partition port budgets, the M6 reservation, the
power grid and the scan plan. The scripts that implement it are in ``flow/``
and the constraints in ``constraints/``.

Each figure names the flow run that made it, and ``runs/runs.csv`` lists the
runs. Every timing figure rests on the SRAMs' typical-only Liberty view
(derated by 10%) and, at the top, on the partitions' abstract views, so it is
an estimate until sign-off.

Floorplan
---------

Lane partition
~~~~~~~~~~~~~~

The lane is sized from its synthesized cell area, with every flop already
swapped for its scan twin, and the three fakeram_256x128 macros
(16.72 x 84.0 um each). The core is upright at 1.5:1 and the utilization
counts cells and macros over the core, taps excluded.

=============================== ============== ==========================
Item                            Plan           Floorplan (run lane-r2)
=============================== ============== ==========================
cells at synthesis              23,000         52,668
cell area, scan flops in        3,900 um2      7,218 um2
macro area                      4,213 um2      4,213 um2
utilization                     54%            54%
core                            100 x 150 um   118.80 x 178.20 um
die (1.08 um margin)                           120.960 x 180.480 um
=============================== ============== ==========================

For example, (7,218 + 4,213) / 0.54 = 21,169 um2 gives a core width of
sqrt(21,169 / 1.5) = 118.8 um, which is rounded up to whole sites and rows.
The die is rounded to the 0.192 um grid of the M6 reservation (see below).
This outline was frozen with the RTL, and the floorplan script now sets the
core to it directly, so a later change to the lane fills the same outline.
The registered dither of the update engine (64 flops) brings the starting
utilization to 54.3%.

The three SRAMs stand upright against the north edge of the core, since
their pins are all on one vertical edge (M4). The two covariance SRAMs
(``g_covariance[0]`` and ``[1]``) face each other across a common 20 um
channel beside the update engine, the first mirrored (MY) at the west edge
and the second in R0. The eigenvector SRAM (``u_eigen_sram``) stands in R0
at the east edge with its pins facing the projection MACs. Each pin edge
therefore has about 10 um of channel for the hold buffers that the SRAM
inputs need. A 2 um keep-out without rows surrounds each SRAM.

All 637 pins of the lane are on its south edge, on M5, facing the top's logic
band. They are grouped from west to east as covariance readout, vector in,
clock, reset, test and configuration, eigenvector write-back and vector out,
each group on a stretch in proportion to its pin count, so that the
readout sits below the covariance SRAMs and the write-back below the
eigenvector SRAM. Within its stretch a group keeps the order that the pin
placer gives it and is spread evenly, on M5 tracks. The pin placer alone
packed each group two tracks apart near the logic it serves, and the top's
router then had no room for the pins' escapes in the band below (run
top-r6d). Spread, the pins stand three to four tracks apart (run lane-r5).

Eigen partition
~~~~~~~~~~~~~~~

The eigen partition holds the two fakeram7_64x256 macros
(33.25 x 46.8 um) at 52% utilization. Its core is wider than tall
(height over width 0.7), so that it fits under the logic band in the top's
south-east corner. With the plan's 19,000 cells this was about
110 x 111 um. The RTL sets ``ROT_PIPES`` = 1, and is larger:

=============================== ============== ==========================
Item                            Plan           Floorplan (run eigen-6)
=============================== ============== ==========================
cells at synthesis              19,000         46,420
flops                           about 4,750    6,245
cell area, scan flops in        3,230 um2      6,347 um2
macro area                      3,112 um2      3,112 um2
utilization                     52%            52%
core                                           161.57 x 113.40 um
die                                            163.776 x 115.584 um
=============================== ============== ==========================

With two rotation pipelines (72,750 cells) the partition could not be
stitched into its four chains and stopped at the floorplan (run eigen-fp-2).

The SRAMs stand upright in the two southern corners, pins facing the
rotation pipelines between them (the west one mirrored), as far as possible
from the pins. All pins are on the north edge, which faces the logic band:
job and test pins to the west, covariance in the middle, eigenvectors out
to the east.

Top level
~~~~~~~~~

The top is a rectangle close to 1.6:1. The lanes stand in a row along the
north edge with 10 um channels between them and a strip of the same width
at the west and east edges, so the die is
4 x 120.96 + 5 x 10 = 533.8 um wide (533.952 um on the grid). At 1.6:1 it
is 333.9 um tall (run top-r5; 335.2 um in run top-r2), which holds the lanes (180.5 um), a logic band of at least
20 um below them, the eigen partition (115.6 um) and 2 um at each edge, and
leaves a band of 33.8 um (run top-r5; 34.0 um in run top-r2). The floorplan script stops if the band comes out under 20 um, and grows the die
instead when the partitions need more height than 1.6:1 gives. The eigen
partition sits in the south-east corner, 10 um from the east edge. The plan
had 460 x 288 um for lanes of 100 x 150 um.

============================ =====================================================
Region                       Contents
============================ =====================================================
north row                    ``u_lane0`` to ``u_lane3``, west to east
logic band below the lanes   egress merge chain, covariance readout chain, bus
                             pipeline stages
west strip and south-west    ingress, AHB slave and registers, scheduler, resets
                             and test logic
south-east corner            ``u_eigen``
channels between lanes       repeaters and pipeline flops of the crossing buses
============================ =====================================================

Ingress pins are on the west edge, egress pins on the east edge above the
eigen partition, and the AHB, clock, reset and test pins on the south edge
west of the eigen partition. Plain channels are 10 um wide, inside the
specification's 12 um. The partitions are placed on the 0.192 um grid so
that their reserved M6 tracks coincide with the top's.

Clocking
--------

``clk`` (1017 ps) reaches every level, and ``hclk`` (4069 ps) only the top's
AHB side. The two are asynchronous. In shift mode both run at 10 ns. The
partitions time ``scan_en`` in shift mode against its 3.5 ns budget. At the top
it reaches both clock domains, and 3.0 ns would break the 1.0 ns bound of its
paths into the other one, so the top's shift mode holds it at 1 and flat
timing times it in shift mode instead. Functional mode cannot time it at the
top either, because the lanes' views need it about 2.1 ns before ``clk``
(their own ``scan_en`` distribution is built for 10 ns). The partitions see only ``clk`` and build their own
trees. The top's tree is to feed each partition's clock pin early by that
partition's insertion delay, so that flops at both levels see about the
same arrival, and the SRAM clock pins hang on the register tree.

Port budgets count from the mean clock arrival at the registers, through
``at_mean_arrival`` in every SDC, so clock insertion cancels out of them.
Every SDC carries 30 ps of setup and 8 ps of hold uncertainty, 5% early and
late derates on cells and nets, and 10% on the SRAMs, whose Liberty view is
typical only.

The crossings between ``clk`` and ``hclk`` are two-flop synchronizers and
registers that a synchronized request enables. Every path between the two
clocks is bounded to 1.0 ns with ``set_max_delay -ignore_clock_latency`` and
has no hold check. ``rst_n`` and ``hresetn`` are asynchronous and reach only
the reset synchronizers, whose inputs are bounded the same way. The
partitions' ``rst_n`` is a registered synchronous reset and is timed like
any other input.

Partition port budgets
----------------------

Every partition pin is registered inside the partition, so a partition path
is short: from an input pin through its buffer to a register, or from a
register through its buffer to an output pin. The top's paths to and from
partition pins are long, because they cross channels and the logic band.
The budgets therefore give the top most of the cycle.

Of the 1017 ps cycle, 30 ps go to setup uncertainty, which leaves 987 ps.

============================== ========== ========== =========================
Path                           Top        Partition  Partition budget in SDC
============================== ========== ========== =========================
top register to partition      700 ps     287 ps     input delay 700 ps
input register
top register to a lane's       500 ps     487 ps     input delay 500 ps
clock-gate enable
(``vout_ready``,
``cov_rsp_ready``)
partition output register to   750 ps     237 ps     output delay 750 ps
top register
hold, both directions          0 ps                  -min 0 ps
shift mode, every port         3.5 ns     6.5 ns     3.5 ns each way
============================== ========== ========== =========================

Two lane inputs are not registered at the pin: ``vout_ready`` and
``cov_rsp_ready`` enable the clock gates of the output port registers, and
a gate sees the clock ahead of the registers' mean by the tree below it
(144 ps behind ``cov_rsp_ready`` on the lane-r5 layout, 140 ps on lane-r10)
and takes 68 ps of setup at its enable. Of 487 ps, about 280 ps are then
left for the input buffer and the enable logic, which took 205 ps after the
clock-tree stage of lane-r10, where a 600 ps budget left -24.2 ps. They get
500 ps, and the top drives both from registers through one gate, which with
a clock-to-output of about 60 ps and 200 ps of repeated wire to the farthest
lane pin fits its side.

Inside a partition an input path is an input buffer, up to about 30 um of
wire to a register near the pin edge and the setup of an SDFH flop, about
100 to 150 ps at the slow corner. An output path is a clock-to-output of
about 60 ps, an output buffer and the wire to the pin. The top's worst case
is a broadcast bus segment from a pipeline flop in a channel to the farthest
south-edge pin of a neighbouring lane, about 240 um of repeated M6 and M7,
which takes about 0.5 ps per micron plus the register's clock-to-output,
or about 200 ps. So both sides keep margin. In shift mode the top passes
``scan_in`` and ``scan_out`` of the partitions straight to its own ports,
whose budget is 3.0 ns. The remaining 0.5 ns cover the top's wiring from
the port to the partition pin.

Each partition port is meant to have its own buffer at the pin, so that
the partition's view gives the top the load of one buffer at each pin, and
the wire from the pin into the partition is timed in the partition. Without
one the first cell behind the lane's ``evw_data[124]`` stood 86 um from the
pin, the view gave the pin 23 fF, and flat timing read 1,328 ps of slew at
that cell (run flat-final-1). The ports are therefore buffered (BUFx4f on
inputs, BUFx6f on outputs) before global placement, each buffer is held
against its pin through it, and the setup repair keeps them. Buffered after
global placement, as in run lane-r5, only 86 of the lane's 314 read inputs
ended in a buffer of their own: ``buffer_ports`` skips an input that already
drives a buffer, and timing-driven global placement had put one on many of
them, such as ``wire494`` 105 um from ``evw_data[96]``. Buffered before it
(run lane-pb-1), the first cell behind an input stands a median of 3.1 um
from its pin, and 90% within 15 um. The hold repair may still put a delay
cell in front of a port buffer, next to it. The views also give every input but the clock a transition limit of
320 ps, the sign-off figure, which the top's repair then honours.

A -min of 0 ps makes each partition hold its input pins for the hold time
of its own registers, so a top register may drive a partition pin with no
delay of its own. Flat timing across both levels checks the sum at the end.

M6 reservation
--------------

The top's ingress broadcast and eigenvector write-back buses run east-west
over the lanes on M6, on every third track. M6 has a pitch of 0.064 um, so a
lane of 181.44 um has 2,835 tracks, of which 945 are reserved. The two buses
need about 290 nets, a third of the reserved tracks. The lanes' own outputs
and readouts leave southward into the logic band and never cross a lane.

The reserved tracks sit at y = 0.016 + 0.192 k in partition coordinates.
The flow places a routing obstruction exactly one track wide on each of them
over the whole partition (``floorplan.tcl``). Because the partitions are
placed at multiples of 0.192 um and never mirrored, the reserved tracks are
the same tracks at the top. The partition's abstract LEF drops these
obstructions and instead blocks M6 everywhere except the reserved tracks,
so the top's router can use only those over a partition. Each blocked track
is drawn as a shape of its own, one track wide. Drawn as one 96 nm shape
across two tracks, the pair counted as a wide shape, which needs 72 nm of
spacing instead of 32 nm, and the top's router left 1,016 M6 spacing
violations between its wires on the reserved tracks and the lanes' abstracts
(run top-r8).

The top's global router, though, counts an M6 gcell that holds any
obstruction of a block as full, reserved tracks included, and it gave M7
over the partitions no capacity either (runs top-band-1 and top-band-2). For
global routing only, the top's stage therefore swaps each partition for a
copy of its abstract without M6 obstructions and with the same timing
views, and takes two thirds of M6's capacity over each partition away, which
leaves the reserved tracks. The real abstracts come back before the
database is saved, so that the detailed router sees every blocked track.
In a probe on the top's earlier placement this raised the router's M6
resources from 1,179,639 to 1,510,248 and its M7 resources from 1,163,043 to
2,913,564, without overflow (run top-band-3, ``runs/route-7.rst``).

Power grid
----------

============================ ==================================================
Layer                        Partition
============================ ==================================================
M1, M2                       rails, 0.018 um on every row
M5                           VDD and VSS straps, 0.12 um, a pair every 5.4 um,
                             also over the SRAMs, whose M4 pins they join
M6                           VDD on track 3k+1 and VSS on 3k+2, one track
                             (0.032 um) each, a pair every 2.88 um; these
                             straps are the partition's supply pins
============================ ==================================================

M6 straps one track wide are the only ones that keep every reserved track
and its spacing free: a wider strap (0.16 um and up) needs 0.072 um of
spacing and would cover a reserved track. The flow draws these straps and
their VIA56 cuts itself, because pdngen makes no via between a 0.12 um M5
strap and a one-track M6 strap. Each supply pin is drawn as one rectangle
per VIA56 cut, split halfway between cuts, over the same strap. The top's
drop analysis feeds a partition's current in at the centre of each pin
rectangle, so with one rectangle per strap the whole partition's current
entered at mid-length, 5 um of one-track M6 away from the nearest M7
landing. That step alone was 37 mV of the eigen partition's 50.5 mV (7.2%)
in run so-top-1. With split pins an analysis of our own on copies of the
so-top-1 layout read 0.56% on VDD and 0.44% on VSS at the top (not a
sign-off figure).

============================ ==================================================
Layer                        Top
============================ ==================================================
M1, M2                       rails on every row outside the partitions
M5, M6                       straps over the top's own logic (0.12 um every
                             5.4 um on M5, 0.288 um every 5.4 um on M6)
M7                           0.544 um straps every 10.8 um across the die,
                             landing on every partition's M6 supply straps
M8, M9                       1.6 um straps every 21.6 um, fed from the bumps
============================ ==================================================

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 0.114 um, because pdngen's default arrays break the cut spacing rules
there. The platform gives M8 and M9 no resistance, so any drop analysis in
the flow sets them to the extraction rules' values first. The specification
allows 2% of static drop on each rail. It is divided into 0.5% inside a
partition and 1.5% at the top, because the drops add. The SRAMs are taken as
3 mW per fakeram_256x128 and 4 mW per fakeram7_64x256.

Clock trees
-----------

Each partition builds its own tree (``flow/scripts/cts.tcl``) from low-Vt
buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f root), with the clock
wires estimated on M5, whose resistance is a third of the platform's
default estimate. The tree builder would put the SRAMs on a macro tree of
their own, clocked well ahead of the registers. A BUFx4 placed beside each
SRAM clock pin on the port's net before the tree was built kept them off it,
but the builder then skipped the port's net altogether (CTS-0105, "already
has clock buffer"), so the free registers and the clock gates hung on one
net that only its long-wire repair buffered, 18 to 24 buffers deep in the
eigen partition (run eigen-r5, ``runs/route-7.rst``). The SRAM clock pins
therefore come off the net before the tree is built, and afterwards each
hangs on the free clock's tree behind a BUFx4 of its own, 4 um beside the
pin, fed from the input net of the nearest free-clock leaf, so that the SRAM
sees about the registers' arrival. An earlier attempt joined the SRAM pins
straight to the nearest leaf; in the lane that leaf lay 60 to 126 um away
(the free-clock registers sit at the pins on the south edge, the SRAMs at
the north edge), and the eigenvector SRAM's clock came 420 ps late, with
950 ps of slew, and missed hold by 220 ps at its write data at the fast
corner (run lane-r2).

The builder can give a leaf buffer a register far from the rest of its
cluster. A register more than 30 um from its leaf moves to the nearest leaf
below the same clock gate when that one is at least 15 um closer (14
registers in the lane, run lane-r8).
The SDC is then read again
with ``clock_tree_built`` set, so that every port budget counts from the
registers' mean arrival, and setup and hold are repaired with propagated
clocks at both corners (hold with a 10 ps margin, kept for the flat timing
across the levels).

After the tree is built, every leaf net of more than 24 registers is split
along its longer side into groups of at most 16, each behind a BUFx8 of its
own, before the balancing. The builder's delay buffers drive up to 53
registers, and one leaf of 42 registers over 34 um read 82 ps of clock slew
at the typical corner once routed, against 60 ps (run so-eigen-2).

The repairs work with a fanout bound of 24 and a data transition bound of
200 ps at the slow corner, below sign-off's 320 ps, so that long nets are
split where they are made. A BUFx6f that global placement had put in front
of 95 inputs read 392.5 ps once routed (run so-eigen-2). A clock transition
bound of 50 ps was tried as well (run eigen-r5a) and dropped, since it left
the tree exactly as without it.

Each partition's Liberty view carries its insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The top's tree
builder reads them and feeds every partition clock pin earlier by that
delay, so that the partitions' registers and the top's see about the same
arrival. Run top-cts-1 measured the partition pins at 317 to 461 ps and the
top's registers at 825 ps (median) at the slow corner. The partitions'
registers still arrive 52 to 124 ps ahead of the top's at the slow corner
(run clock-cts-1, ``runs/flat-timing.rst``), so ``make clock-report``, which
allows 30 ps between the levels (the spread that the specification allows
at the port registers), fails on them.

A clock gate's own clock arrives ahead of the registers below it, by 200 to
300 ps at the top. A port's ready that reached a gate's enable missed setup
by 152 ps (run top-cts-1), so the two-entry buffers at the end of the top's
buses use hold multiplexers on the free clock instead (``runs/top-cts.rst``).

The tree builder balances the free branch of each tree against the trees
below its clock gates with chains of delay buffers (152 in the lane, run
lane-r3), and misjudges them: it pads every branch towards the update
engine's gated trees, which come out the fastest, so that the lane's
register clock arrivals spread from 248 to 441 ps at the slow corner and its
free registers see the clock 110 ps after the gated registers that they
feed. That is the lane's worst setup path, and it spreads the port
registers beyond the specification's 5% of the period in both partitions
(``runs/route-2.rst``, ``runs/signoff-1.rst``, ``runs/clock-balance.rst``).
The same tree left a leaf buffer of the lane 90 um from its nine registers,
whose clock pins saw 132.5 ps of slew at the typical corner.

In each partition the clock-tree stage therefore buffers every clock wire
longer than 40 um (``repair_clock_nets``) and then balances the core clock's
arrivals towards their mean (``flow/scripts/clock_balance.tcl``): it removes
each of the builder's delay buffers whose removal keeps every register below
it at or above the mean less 10 ps, and puts BUFx4 cells in front of the
highest tree cell whose whole cone arrives early, as many as keep its latest
register within 10 ps above the mean. On the lane's placement this took the
spread from 263 to 435 ps down to 303 to 367 ps and the worst register
clock-pin slew from 112 to 40 ps at the slow corner (run cts-probe-5); in
the eigen partition the balancing took 336 to 517 ps to 353 to 407 ps (run
cts-probe-4). The mean is kept, so the views' insertion delay, to which the
top's tree is balanced, moves little.

Two steps follow the balancing in the partitions. Above a port register
still more than 40 ps after the mean, a tree buffer that drives nothing but
the next buffer is removed (4 in the lane, whose write-back port registers
by the pins hung on a leaf by the SRAMs 77 ps after the mean, run lane-r8).
Then a register short of setup that is not a port register, and has time to
spare on the paths that it launches and on hold at its data input, gets up
to three BUFx4 cells in front of its clock pin, and a port register as many
as keep it within 25 ps after the mean. The lane's projection multipliers
missed setup by 22.7 ps after routing with 240 ps to spare on the paths
that start at the same registers (run so-lane-2), and an input path from
``vin_valid`` met a register that saw the clock 78 ps before the budget's
mean. In run lane-r8 the step clocked 86 registers later through 159
buffers, and the lane's setup read -0.5 ps after the clock-tree stage's
repair and -9.5 ps at global routing, against -27.9 and -43.9 ps without it
(run lane-r7).

At the top the tree builder did the same with 168 delay buffers that split
off right after the root, so that each top register sat behind 15 to 26 of
them and launch and capture shared almost no clock path. With the 5%
derates on 550 to 750 ps of separate path, and the lanes' registers 20 to
130 ps ahead of the top's, hold repair needed 9,150 buffers (run top-r6),
which crowded the logic band. The top's clock-tree stage now puts every
``clk`` pin but the partitions' behind one buffer (``clock_common``) before
the tree is built, feeds it from the root of the partitions' tree, takes
out the builder's delay buffers and the tree buffers below clock gates of
at most eight registers, buffers long clock wires, and balances ``clk`` and
``hclk`` as in the partitions, with each partition clock pin counted as a
register that sees the clock later by its view's insertion delay (the
midpoint of its minimum and maximum clock tree path). A chain in front of
``clock_common`` would bring the top's register mean to the partitions'.
On the top's placement this took the hold buffers from 9,150 to 3,373 and
the register arrivals from 564 to 875 ps down to 539 to 705 ps at the slow
corner, with setup and hold met after the stage (run top-cts-2,
``runs/top-hold.rst``). The gated registers still arrive about 50 ps after
the free ones.

The placer leaves each clock gate by its enable logic, so at the top the
write-back stages' gate stood 220 um from its registers and the scheduler's
156 um from its 1,024, and both groups came 80 to 115 ps after the mean at
global routing (run top-r7). The top's place stage therefore moves every
gate of more than eight registers to its registers' centroid
(``flow/scripts/clock_gates.tcl``), and after the tree is built each gate
moves beside the root buffer of its own tree, since a gate's weak output
drove that buffer over 50 um in one trial. The top's clock wires get
repeaters every 100 um instead of 40, which saves about 70 ps on its long
trunks. Port registers that still sit more than 20 ps before their clock's
mean after the balancing get a BUFx4 in front of them, one for each leaf
net. On the top-r7 placement this took the latest register from 809 to
676 ps and put the port registers within -21 to +30 ps of the mean at the
clock-tree stage (run top-gates-4, ``runs/top-clock-1.rst``).

Once routed, a partition's port register can still drift past the limit:
the lane's write-back port registers came 52 ps after the mean in run
so-lane-r12. The timing ECO stage (mode 3) therefore swaps the clock cells
between each port register more than 45 ps after the mean and its clock
gate to the fastest threshold voltage before its data-path swaps, which
keeps every wire.

Hold repair may use up to half of the instances in buffers.

The SDC sets no slew limit on clock paths, so the slew of the clock tree is
judged by the sign-off command's own clock check alone (60 ps at the typical
corner). ``make clock-report`` fails if such a limit appears in an SDC
without the measurement that the specification then asks for.

Routing and GDS
---------------

Global routing uses M2 to M6 in a partition and M2 to M7 at the top, with
clocks on M4 and above and a 25% capacity reduction on every layer
(``flow/scripts/grt.tcl``). The design is repaired on the global-route
parasitics, for slew and capacitance first and then for setup and hold, and
re-legalized. A partition repairs hold with a 25 ps margin and the top with
10 ps.

The port budgets count from the register whose clock arrival is nearest the
mean, and the SDC picks that register when it is read. Every stage that
repairs timing therefore reads the SDC again once its wires are estimated or
extracted. Picked on the tree alone, before any wire was estimated, the
lane's reference register sat 20 ps after the fast corner's mean on the
routed lane, so the flow read the input hold from ``evw_data`` into the
write-back port registers as +5.5 ps where sign-off read -14.0 ps (layout
lane-r8, run so-lane-r8). Read after the extraction, the flow gives -14.0 ps
as well.

Detailed routing runs up to 64 iterations (``flow/scripts/route.tcl``). A
timing ECO stage on the routed database (``flow/scripts/eco.tcl``) follows.
With ``ECO`` = 3, the setting of every level, it moves no cell and no
wire. On each path that the extracted parasitics show within 5 ps of a hold
miss, data-path cells go to the next slower threshold voltage of the same
size, whose layout differs only in the implant layers, where setup through
them keeps 30 ps. On each path within 3 ps of a setup miss, cells go to the
next faster threshold voltage where hold through them keeps 15 ps. The eigen
partition missed hold by 0.6 ps at one input (run so-eigen-r6), and the
stage moved nine cells (run eigen-r6). On the routed lane-r8 the stage took
setup from -8.3 to +3.3 ps with 101 cells made faster, and hold from -13.7
to -9.4 ps with 59 made slower, where the input paths have no slower cell
left (run eco-lane-r8b). On the top's first clean route (top-r9) it took
setup from -18.3 to +3.1 ps and hold from -19.1 to -4.5 ps in a trial
(top-eco3-1). ``ECO`` = 1 and 2 repair hold, and slew and setup
as well, with new cells, and then route every signal net again from its
guide. They stay off, since their router costs as much as the route stage.
The final stage fills every empty site with
decap and filler cells, connects the supplies, and writes the database, the
DEF, the netlist without physical cells and the extracted SPEF
(``flow/scripts/final.tcl``). The GDS is streamed by KLayout from the DEF,
with the cells' GDS and, at the top, the partitions' own GDS. The SRAMs
have no GDS and stay black boxes.

The fakeram pins are 24 nm tall and lie on the macro's own M4 grid, in the
fakeram7_64x256 on every track. Each SRAM must therefore stand on the
0.048 um M4 grid, or every pin falls between two tracks and the router
cannot reach it (``runs/route-1.rst``).

The partitions' views for the top are written from the final database with
the extracted parasitics, one corner in each session, from the SDC without
its driving cell (``flow/scripts/views.tcl``).

Scan
----

Every flop except those of the reset synchronizers is swapped for an SDFH
scan flop of the same drive at the floorplan, with SE on ``scan_en``. After
global placement the flops of each clock domain are cut into chains along a
serpentine through their placed positions (5 um bands, alternating
direction). SDFH has only QN, so each chain inverts at every stage. No chain
mixes ``clk`` and ``hclk``, and a chain never ends on the first stage of a
synchronizer. Clock gates take ``scan_en`` as their test enable.

========= ===================== ======= ============ ==========================
Level     Scan pins             Chains  Scan flops   Flops a chain
========= ===================== ======= ============ ==========================
lane      scan_in/out[3:0]      4       6,536        1,634, room for 664 more
eigen     scan_in/out[3:0]      4       6,245        1,562
top, clk  scan_in/out[22:20]     3       4,801        1,601
top, hclk scan_in/out[23]       1       101          101
========= ===================== ======= ============ ==========================

A chain holds at most 1,800 flops. The lane's four chains must keep room for
600 more flops for the later per-coefficient gains, so the lane may have at
most 6,600 scan flops. The lane (RTL snapshot 5) and the eigen partition
(snapshot 6, one rotation pipeline) meet this. The top's core domain has
4,801 flops, which would need 2,401 a chain on the plan's two chains, so the
top has a third ``clk`` chain and 24 scan pins in all. With two rotation pipelines the
eigen partition had 8,929 flops, which four chains cannot hold either. The
floorplan stage stops on a domain that its chains cannot hold, and the
floorplan check fails on the lane's room. The top's chains 0 to 19 pass
through to the partitions' own ``scan_in`` and ``scan_out`` pins.

The top has eight asynchronously reset flops outside its reset synchronizers:
the two port release chains (``u_resets.core_closed`` and
``u_resets.ahb_closed``), the egress port flags
(``u_egress.u_port.egr_valid`` and ``u_egress.u_port.egr_last``) and the AHB
slave's ``u_ahb.release_seen`` and ``u_ahb.early_transfer``. ASAP7 has
no scan flop with an asynchronous reset, so they stay off the chains. The
table above is from the RTL before these changes, which take two ``clk``
flops off the chains, add four grant copies on ``clk`` and add two flops on
``hclk``.

Timing at placement
-------------------

After detailed placement, with ideal clocks, scan flops, clock gates, OCV
and uncertainty in, setup at the slow corner and hold at the fast one. The
goal at this stage is a setup WNS no worse than -50 ps at every level.

=========== ========================== ========= ========= ========= ========
Level       Run                        Mode      Setup WNS Setup TNS Hold WNS
=========== ========================== ========= ========= ========= ========
lane        lane-6                     func      -13.4 ps  -0.10 ns  +0.5 ps
lane        lane-6                     shift     +6,186 ps 0         +4.5 ps
eigen       eigen-6                    func      -28.1 ps  -0.09 ns  -2.5 ps
eigen       eigen-6                    shift     +6,188 ps 0         +0.9 ps
top         top-r2, on abstracts       func      +34.6 ps  0         +3.8 ps
top         top-r2, on abstracts       shift     +761 ps   0         +5.5 ps
=========== ========================== ========= ========= ========= ========

Every level meets the goal at placement. The top run is a what-if: its core
domain has more flops than its two chains may hold, so it was placed with a
chain limit of 2,500 flops. The worst paths are named in the run records.
