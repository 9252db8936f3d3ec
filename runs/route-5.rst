The top routed, streamed and signed off, and the own checks on final layouts
============================================================================

Top-r6d: detailed routing and GDS
---------------------------------

The top-r6 global-route database was routed again alone on the machine at 13
threads, with the router stopping after its fourth iteration
(``ROUTE_END_ITER`` = 3): run top-r6d, 2 h 33 min, 21.8 GB at its peak.

========= ============ ==========
Iteration Violations   Minutes
========= ============ ==========
0         19,130       37.7
1         6,070        about 40
2         5,288        about 38
3         1,260        37.5
========= ============ ==========

The first three counts equal those of run top-r6b, so the router repeats
exactly at a fixed thread count. Of the 1,260 left, 552 are end-of-line
keep-out, 263 shorts, 183 metal spacing, 126 end-of-line spacing and 81 cut
spacing, on M2 (437), M3 (373), M4 (273) and M5 (65), and 1,254 lie in the
band y = 125 to 150 um, right under the lanes' pin edge.

The ECO stage copied the routed database (it is off), and the final stage
filled, extracted and wrote the outputs. Its own report on the extracted
wires with the partitions' present views: setup +123.9 ps, hold -58.3 ps.
KLayout streamed the GDS with the partitions' GDS of lane-r4 and eigen-r4.

The top-r6 placement was made on the partitions' views of lane-r3 and
eigen-r3. The abstracts that the router saw and those of lane-r4 and eigen-r4
were dumped from OpenROAD databases (outline, pins and obstructions on the
routing layers) and are the same. The sign-off command's ``macros`` check
finds 11 differences in the eigen abstract's obstructions on the
threshold-voltage implant layers, which OpenROAD does not read.

Top sign-off run so-top-1
-------------------------

``signoff run signoff/spe_top.toml -j 6 --record`` on that GDS, with the
partitions' runs so-lane-2 and so-eigen-2 in the build folder: 2 h 29 min,
of which ``drc`` took most (its 368 windows ran from about the 25th minute to the
end). The top's power with its partitions reads 194.2 mW.

================ ======= ===============================================================
Check            Verdict Figure
================ ======= ===============================================================
the rest         PASS    lock, design, bench, coverage, mutants, gatesim, rtl, equiv, size,
                         placement, grid, parasitics, corners, constrained, exceptions,
                         sdc, goals
power            PASS    each lane counted with its 37.58 mW, the eigen partition with 35.32 mW
structure        FAIL    ``ahb_htrans[0]`` unread and not listed
crossings        FAIL    79 bridge crossings not listed; release flags on the raw resets
electrical       FAIL    data slew up to 576.5 ps against 320 ps at 165 pins (slow)
slack            FAIL    setup -163.5 ps (228 endpoints), hold -39.3 ps at fast (295)
clocks           FAIL    port-register skew 97.5 ps against 50.85 ps; clock slew 193.2 ps
macros           FAIL    11 implant-layer differences in the eigen abstract
ir               FAIL    VDD 7.22%, VSS 6.93% against 1.5%, inside ``u_eigen``
routing          FAIL    1,167 rule violations, all in the band under the lanes
lvs              FAIL    71 shorts, the router's
drc              FAIL    118 markers in seven rules in 368 of 1,836 windows, in the band
levels           FAIL    the partitions' runs so-lane-2 and so-eigen-2 fail
================ ======= ===============================================================

The worst setup path runs inside the egress merge (``u_egress.grant[0]`` to
``u_egress.g_stage[1].beat[60]``). The hold misses come from the partitions'
outputs into top registers, which the top repaired against the earlier
views. The port-register skew comes from the top-r6 clock tree, whose delay
chains ``runs/top-hold.rst`` describes.

After the run, the top's configuration got what ``structure`` and
``crossings`` asked for: ``ahb_htrans[0]`` is listed as unread (a transfer
starts on NONSEQ and SEQ alike), the bridge request, acknowledge and core
reset flag as synchronizers, and the bridge registers and the core read
data as qualified by them. A partial run on the same layout
(``--only structure,crossings``, run so-top-1-config) passes ``structure``
and five of the six ``crossings`` items. The one left is a fault of the
design. The release flags ``u_resets.core_released`` and
``u_resets.ahb_released`` are single flops on the raw resets, and they feed
the ports' gating. Synthesis merged each reset synchronizer's first stage
into them (the report shows ``ahb_released`` feeding
``u_ahb_sync.stage2_n``). A second flop in each release chain was tried in
the RTL: the top unit bench's reset tests passed on the core side, but its
``ahb_reset`` test failed, since the AHB side then answered the first
transfer after ``hresetn`` with no wait state and read data 0. That change
was not kept, and the item is listed.

Own checks on the final layouts
-------------------------------

============================ =========================================================
Check                        Result
============================ =========================================================
scan shift simulation        ``make scan-sim-spe_top``: SCAN SHIFT PASS, 24 chains,
                             267 clock gates, 1,890 shift cycles, on the routed
                             netlists of all three levels
SLVT share, outline          ``make targets-spe_top``: 3.4% SLVT (1,311 of 38,301);
                             core 531.8 x 331.6 um, utilization 0.620
clock report (clock-final-1) partitions pass at both corners; at the top the
                             partitions' registers see the clock 82 to 222 ps ahead
                             of the top's mean (slow) and 55 to 131 ps (fast)
flat timing (flat-final-1)   see below
============================ =========================================================

The clock report had not run on final databases before. Its first run
failed at every level on "drivers have no parasitics": the extraction in an
OpenROAD session reaches the timer only through a SPEF, so
``flow/scripts/clock_report.tcl`` now writes and reads one. Its figures
above come from the second run.

Flat timing reads each level's netlist and SPEF from the sign-off runs, the
partitions' by ``read_spef -path`` for each copy (``make flat-timing``):

============== ============ ============ ============ ============
Mode, corner   Setup WNS    Setup TNS    Hold WNS     Hold TNS
============== ============ ============ ============ ============
func, slow     -246.9 ps    -11.62 ns    -111.7 ps    -21.39 ns
func, fast     +40.6 ps     0            -78.8 ps     -21.08 ns
shift, slow    +783.0 ps    0            -57.0 ps     -5.99 ns
shift, fast    +882.0 ps    0            -40.8 ps     -4.06 ns
============== ============ ============ ============ ============

The worst setup path, func at the slow corner::

                      869.6  869.6   clock network delay (propagated)
     2  119.0   50.8   57.9 1108.7 ^ place5314/Y (BUFx8_ASAP7_75t_SL)
              1328.2  444.1 1552.8 ^ u_lane0/wire367/A (BUFx12f_ASAP7_75t_R)
                      545.2 1562.2   clock network delay (propagated)
                            -246.9   slack (VIOLATED)

A top register clocked 324 ps after the lane's register drives a top net of
119 fF into ``u_lane0``, whose first buffer sees 1,328 ps of slew. The worst
hold path runs from ``egr_ready`` into ``u_egress.u_port.out_data[1]``,
clocked at 854.6 ps against the port's 596.1 ps.

Timing ECO with an incremental global route
-------------------------------------------

``flow/scripts/eco.tcl`` now starts an incremental global route before the
repair and ends it after the touched nets lose their wires, so that only
those nets get new guides. On the lane-r4 routed database it repaired hold
from -7.4 to +5.0 ps with three buffers and left 258 nets to route again, as
before. The router's first iteration then read:

============ ================================ ============ ============ ============
Run          Global route, threads            at 20%       at 30%       at 60%
============ ================================ ============ ============ ============
lane-eco-2   full, 8                                       556,899
lane-eco-3   incremental, 1 (15 GB cap)       not reached  not reached
lane-eco-4   incremental, 4                   0            556,914      885,646
============ ================================ ============ ============ ============

Run lane-eco-3 read no violation at 10% and then aborted at the address-space
cap that kept it from crowding the top's router. Run lane-eco-4 reached 21 GB
and was stopped. So the guides were not the cause: one stretch of the first
iteration, between 20 and 30%, brings over half a million violations with
either global route. The router's log shows only "marker bloat" warnings
there, on nets such as ``u_readout.sram_read_data[102]`` near the SRAMs. The
cause is still not found, and the stage stays off.

Top-cts-2 at detailed routing
-----------------------------

The top built with the new clock-tree stage (run top-cts-2,
``runs/top-hold.rst``) was routed beside the sign-off runs at 5 threads to
see whether fewer hold buffers ease the band (run top-cts-2-route). Its
first iteration read 4,711, 8,455 and 10,962 violations at 30, 60 and 90%,
against 5,375, 9,483 and 13,165 for top-r6d, and it was stopped
there to free the machine for the sign-off runs. With 45% fewer hold buffers
the count fell by about a sixth, so the band under the lanes' pins holds up
the top's router more than the hold buffers do. Each lane brings 638
pins on M5 to its south edge, so the band holds the escapes of 2,552 lane
pins and the top's cells that drive them. The next top placement needs room
there, for example a partial placement blockage along the lanes' edge.

Not done or not checked
-----------------------

- The partitions' internal paths in the flat run were not read in detail.
- top-cts-2 was not routed to the end.
