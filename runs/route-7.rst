Partition clock trees, edge drop, port budgets and the reserved tracks
======================================================================

The free clock was never built as a tree
----------------------------------------

The eigen partition's rebuilt tree (run eigen-r5) reached its registers at a
mean of 592.6 ps against 369.5 ps in eigen-r4, and its clock gates sat 18 to
24 buffers deep. The builder's log of every partition run says why:

::

   [WARNING CTS-0105] Net "clk" already has clock buffer sram_clkbuf_1... Skipping...
   [INFO CTS-0008] TritonCTS found 62 clock nets.

The clock-tree stage put a buffer beside each SRAM clock pin on the port's
net before the builder ran, and the builder skips a net that already has a
clock buffer on it. It built trees only below the clock gates, and the free
registers, the gates and the SRAM buffers all hung on the port's net, which
only the builder's long-wire repair buffered (one net, 46 buffers in
eigen-r5, 27 in eigen-r4, 23 in lane-r5). Its latency balancing then padded
the gates' branches to match the deepest of those repeater chains (533 delay
buffers in eigen-r5). The tree's depth thus depended on how the repeater
chain happened to fall, which is why eigen-r4 and eigen-r5 differed by
220 ps.

The SRAM clock pins now come off the net before the tree is built, and each
is hung afterwards on the free clock's tree, behind its own buffer beside
the pin, fed from the input net of the nearest leaf. The builder then finds
the port's net (64 clock nets in the eigen partition) and builds it:

======================================= =============== ===============
Eigen partition, clock-tree stage       eigen-r5        eigen-r6
======================================= =============== ===============
repeaters on the port's net             46              none
delay buffers from the builder          533             25
register arrivals after balancing       570 to 635 ps   423 to 507 ps
register mean                           592.6 ps        442.3 ps
setup / hold at the stage               -7.3 / -37.6 ps -7.7 / +8.4 ps
setup / hold at global route            -40.6 / -5.9 ps -14.7 / +10.0 ps
======================================= =============== ===============

A probe on eigen-r5's placement with the same change read setup +0.0 ps and
hold +9.5 ps at the clock-tree stage.

In the lane the properly built tree left a few port registers late. The
write-back port's clock gate clocks both the SRAM write registers at the
north edge and the port registers at the pins, and one leaf by the SRAMs
also drove five port registers 90 um away, reached over three wire
repeaters, 91 ps after the mean (port registers must stay within 50.85 ps).
Two steps follow the tree: a register more than 30 um from its leaf moves to
the nearest leaf below the same gate when that is at least 15 um closer (14
registers in the lane), and above a port register still later than the mean
by 40 ps a buffer that drives nothing but the next buffer goes (4 in the
lane). On the lane's placement every port register then reads -25 to +38 ps
from the mean at the clock-tree stage, with at most 38 ps of slew at their
clock pins.

Lane: south-edge drop and the clock-gate inputs
-----------------------------------------------

The lane's drop of 0.505% (so-lane-r5-part) sat at the south edge of its
core, 1.35 um up, below the first M6 strap pair, which kept 1 um from the
core's end (2.19 um up). The M5 straps start 1.33 um up, so the first pair
now stands on the lowest tracks that they reach (1.42 um), and the lane has
62 strap pairs.

``vout_ready`` and ``cov_rsp_ready`` enable the clock gates of the lane's
output port registers. A gate sees the clock ahead of the registers' mean
by the tree below it (144 ps for ``cov_rsp_ready``'s gate on lane-r5), so
the 700 ps input budget left -36.1 ps there. The two inputs now have a
600 ps budget, and the top drives both from registers through one gate.

Useful skew in the partitions
-----------------------------

With the tree built properly the lane still read -43.9 ps at global routing
(run lane-r7, flow at 20c7d91), as lane-r4 had (-47.2 ps, -22.7 ps once
routed, run so-lane-2). The endpoints short of setup on lane-r7's tree, read
at the clock-tree stage:

======================================== ======== ================ =========
Endpoint                                 Setup    Launched paths   Hold at D
======================================== ======== ================ =========
``beat_count[2]`` (from ``vin_valid``)   -50.4 ps +771 ps          +139 ps
``u_project.u_unit0.u_m3.low[25]``       -27.9 ps +248 ps          +240 ps
``u_readout.cov_rsp_last``               -22.5 ps +76 ps           +91 ps
``u_writeback.evw_ready``                -18.6 ps +46 ps           +99 ps
======================================== ======== ================ =========

The multipliers' registers have time to spare on the paths they launch, and
the input path from ``vin_valid`` meets a register that sees the clock
78 ps before the mean from which its budget counts (the capture clock at
its early derate). The clock-tree stage now clocks such registers later
through up to three BUFx4 cells in front of their clock pins, where the
paths that they launch keep 60 ps and hold at their data input keeps 30 ps;
a port register goes no later than 25 ps after the mean, inside the
50.85 ps that sign-off allows. The hold repair then mends their scan inputs.

=============================== ================ ================
Lane                            lane-r7          lane-r8
=============================== ================ ================
registers clocked later         none             86 (159 buffers)
setup / hold, clock-tree stage  -27.9 / +9.8 ps  -0.5 / -11.0 ps
setup / hold, global route      -43.9 / +9.2 ps  -9.5 / +10.0 ps
=============================== ================ ================

The top's reserved M6 tracks
----------------------------

The top's global router counted every M6 gcell over a lane as full (runs
top-band-1 and top-band-2). A probe (top-band-3) repeated top-band-1's
global-route stage on its clock-tree database with each partition swapped,
for the global router only, for a copy of its abstract without M6
obstructions, and M6 over each partition reduced by two thirds, which leaves
the reserved tracks. The copies carry the same Liberty timing (the timing
engine swaps a master only for one with equal arcs), and the real
abstracts come back before the database is saved.

====================== ================= =================
Global route           top-band-1        top-band-3
====================== ================= =================
M6 resources           1,179,639         1,510,248
M7 resources           1,163,043         2,913,564
overflow               0                 0
M6 guides over lanes   2 um              557 um
gcells over the lanes  all full          965 with a guide, none over
with more M6 nets than                   the reserved tracks
reserved tracks
====================== ================= =================

The copies also gave M7 its capacity over the partitions back. The buses
still mostly run in the band, since nothing there overflows: the router now
may cross the lanes, but has no reason to. The probe used the old top
netlist and the lane-r4 and eigen-r4 views, and its setup and hold at global
route (-0.8 ps, -18.4 ps after 31 hold buffers with RSZ-0064) were not read
further. The swap is now part of the top's global-route stage
(``flow/scripts/grt.tcl``); no top run has used it yet.

Routing and sign-off of the partitions
--------------------------------------

Both partitions were routed on these trees beside each other: eigen-r6 in
seven iterations (15,614 / 1,793 / 1,136 / 13 / 2 / 2 / 0, 2 h 13 min at 6
threads, 17.2 GB at its peak, flow at 6aaf947, before the far-sink, late-port
and useful-skew steps), lane-r8 in five (12,158 / 1,381 / 783 / 14 / 0,
70 min at 8 threads, 18.3 GB, flow at 69f0302).

The eigen partition's first whole sign-off run (so-eigen-r6) failed only on
a hold miss of 0.6 ps at the fast corner, from ``rst_n`` to the register
``reset``, and on pending rows that it no longer needed (clock slew, data
slew and setup now pass). That miss did not warrant routing the partition
again, so the timing ECO stage got a third mode: cells on the data path of a
path within 5 ps of a hold miss go to the next slower threshold voltage of
the same size, which changes only implant layers, where setup through them
keeps 30 ps. It swapped nine cells (among them ``place6436`` on the
``rst_n`` path, LVT to RVT), and the second whole run passed:

::

   SIGNOFF PASS spe_eigen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.002502 hold_slack_ns=0.001175 ... power_mw=34.652

Run so-eigen-r6b recorded its figures in ``runs/signoff.csv``. The scan
shift simulation passes on eigen-r6's routed netlist (4 chains, 62 clock
gates), and the SLVT and starting-utilization targets pass (10.7% SLVT,
51.6%).

The lane's whole run (so-lane-r8) passes 25 checks, ``clocks``, ``drc``,
``lvs`` and ``routing`` among them, and ``ir`` now passes its drop (the
run failed ``ir`` only on the pending row that the strap change cleared):

=============== =============================================================
Check           lane-r8 (so-lane-r8)
=============== =============================================================
slack, setup    -8.3 ps at 9 of 13,515 endpoints, worst ``u_update.step[4]``
                to ``u_update.g_entry[2].difference_im[16]``; the
                multipliers and the clock-gate inputs pass
slack, hold     -14.0 ps at the fast corner (30 endpoints), -13.3 ps at the
                slow (19), from ``evw_data[83]`` through its port buffer and
                one more to ``u_writeback.sram_write_data[83]``, a port
                register behind the write-back port gate, 53 ps after the
                budget's mean at the fast corner
electrical      ``scan_out[1]`` meets the last scan flop and an inverter
                with no buffer between
sdc             the configuration gave ``vout_ready`` and ``cov_rsp_ready``
                0.7 ns while the SDC gives them 0.6 ns
=============== =============================================================

The scan stitch released each scan output together with the buffer that
synthesis had put behind its tie, and only where the chain's end lay far
from the pin did the repair add one; the stitch now keeps that buffer and
moves it to the pin (tested on the lane's grid database, not yet through a
layout). The configuration now gives the two inputs 0.6 ns, and a partial
run of ``sdc`` alone on the same layout passes (so-lane-r8-sdc). The hold
miss arose between global routing (+10.0 ps after a repair with 10 ps of
margin) and sign-off, so the partitions now repair hold at global routing
with 25 ps. The hold
and setup misses need new cells and so a route of the lane; the ECO stage's
routing modes have still not ended a run. The scan shift simulation passes
on lane-r8's routed netlist (4 chains, 29 clock gates), as do the SLVT and
starting-utilization targets (12.9%, 54.0%).

What was not run
----------------

- No top run used the new partition views, the reserved-track swap or the
  top RTL of 8187a2e and c9b2e57; the top's rows in the pending list still
  stand on so-top-1.
- Flat timing and the clock report were not run on the new layouts.
- The lane was not rebuilt with the scan-output fix, and the ECO stage's
  modes 1 and 2 did not run.
- eigen-r6 was built before the far-sink, late-port and useful-skew steps
  (20c7d91, 69f0302); a rebuild from the committed flow will differ from it.
