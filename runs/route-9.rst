Lane on its frozen outline, and port skew once routed
=====================================================

Run so-lane-r11 failed only the lane's outline goal (die 22,051 against
21,831 um2), since the floorplan sized the core from the grown cell area.
The lane's floorplan script now sets the core frozen with the RTL,
118.8 x 178.2 um (80e3dc4), and the lane was built again from its floorplan
by the flow of e2e5694, 8 threads (layout lane-r12).

Build
-----

=================== ================ ================ =========
Stage (lane-r12)    Setup WNS        Setup TNS        Hold WNS
=================== ================ ================ =========
detailed placement  -30.3 ps         -0.142 ns        +1.8 ps
clock tree          -0.3 ps          -0.001 ns        +8.2 ps
global route        -30.5 ps         -0.415 ns        +6.2 ps
timing ECO          +3.2 ps          0                +12.1 ps
final (extracted)   +1.3 ps          0                +11.2 ps
=================== ================ ================ =========

The starting utilization was 54.3% (floorplan target passes). The global
route is 15 ps worse than lane-r11's on the smaller core; the detailed
router ended with 0 violations in 48 minutes (peak 19.2 GB), and the timing
ECO's threshold-voltage swaps took setup from -24.8 to +3.2 ps with 254
cells, keeping every wire.

Port skew after routing
-----------------------

The whole sign-off run on lane-r12 (so-lane-r12, stopped in its mutants
check after drc had passed, since the verdict was known) passed every check that had run but
one:

::

   fail port_skew/func/SS/clk: 0.051919 ns (at most 0.05085),
        u_writeback.held_slot[1]$_DFF_P_/CLK at 0.3781, mean 0.3262; 7 of 642 port registers over

Setup and hold passed there. The write-back port's registers sit behind
the port's clock gate, and the clock-tree stage keeps port registers within
40 ps of the mean on estimated wires. On the extracted wires the whole
gated tree came 42 to 55 ps after the mean (own analysis at the slow corner,
128 ``sram_write_data`` and 7 ``held_*`` registers), against 37.4 ps for
the worst port register of lane-r11.

The timing ECO stage (mode 3) now first swaps the clock cells between each
port register more than 45 ps after the mean and its clock gate (or only
its leaf buffer where no gate is on the way) to SLVT, whose layout differs
from LVT and RVT only in the implant layers. On lane-r12 it found 83 such
registers and swapped 12 clock cells, after which none was over; the data
swaps that follow then took 429 cells faster (the port registers' earlier
clock tightens the input paths into them). The result is layout lane-r12b,
made from lane-r12's routed database by the eco, final, GDS and view stages
alone:

::

   eco: round 0, 83 port registers over 45.0 ps after the mean of 353.2 ps, 12 clock cells faster
   eco: round 1, 0 port registers over 45.0 ps after the mean of 352.5 ps, 0 clock cells faster
   eco: round 0, 0 cells slower and 429 faster, setup 3.2 ps, hold 12.5 ps

Sign-off
--------

The whole run on lane-r12b with ``--record`` (so-lane-r12b, 7 jobs, 26 min)
gives **SIGNOFF PASS** (28 checks passed, not applicable: frozen, antenna,
rebuilt, levels, faults, record).

==================================== ================ ================
Figure                               so-lane-r11      so-lane-r12b
==================================== ================ ================
die area                             22,051 um2       21,831 um2
setup slack (SS)                     +4.9 ps          +2.7 ps
hold slack                           +7.3 ps          +11.4 ps
port-register skew (SS)              37.4 ps          34.2 ps
clock slew (TT)                      28.2 ps          28.9 ps
static drop (VDD)                    0.36%            0.345%
mutants caught (all, control)        26/30            26/30, 19/20
cell area                            8,583 um2        8,573 um2
==================================== ================ ================

The project's own checks on lane-r12b: the scan shift simulation passes
(4 chains of 1,650 flops, 29 clock gates, ``make scan-sim-spe_lane``), the
SLVT share is 12.4% and the floorplan target passes (54.3%), and the
floorplan check finds room for 600 more flops on the chains. The placed
count is 55,803 cells.

Not done here: flat timing and the clock report, which need the top's new
layout; the lane's setup margin at sign-off is 2.7 ps.
