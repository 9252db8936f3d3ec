Rebuild from the committed files, reset entry and interferer walk mends, and scan_en timing (runs lane-r13, eigen-r8, so-lane-r13, so-eigen-r8, top-r11, eco-gain-8, lane-read-1, xing-1 to -4)
===============================================================================================================================================================================================

The build machine was new: ``build/`` was empty, so every level is built
again from the committed files with ``make``. Partition RTL is unchanged.
The top's RTL changes with the two mends below, so the top is laid out
anew. The router's thread count now sits in ``flow/physical.mk`` per level
(lane 8, eigen 6, top 11, the late change's route 4 and repair 8), the
counts of the layouts that signed off, since the router's result depends on
it.

Partitions rebuilt (lane-r13, eigen-r8)
---------------------------------------

``make views-spe_lane gds-spe_lane`` (route at 8 threads) reproduced
lane-r12 and lane-r12b figure for figure:

=============== ======================= =======================
Stage           lane-r12 / lane-r12b    lane-r13
=============== ======================= =======================
placement       -30.3 ps, hold +1.8     -30.3 ps, hold +1.8
clock tree      -0.3 ps, hold +8.2      -0.3 ps, hold +8.2
global route    -30.5 ps, hold +6.2     -30.5 ps, hold +6.2
route           0 violations            0 violations
timing ECO      429 + 12 cells swapped  441 cells swapped
final           +3.2 ps, hold +6.3      +3.2 ps, hold +6.3
SLVT share      12.4%                   12.4% (8,399 of 67,581)
=============== ======================= =======================

``make views-spe_eigen gds-spe_eigen`` (route at 6 threads) reproduced
eigen-r7 through placement (-30.6 ps, hold -4.1) and the clock tree
(-7.1 ps, hold -12.0). Its route ended clean after seven iterations, as
eigen-r7's did (15,748, 1,774, 1,145, 35, 3, 3 and 0 violations; 2 h 33 min
at 6 threads), and its timing ECO (11 cells swapped: setup +2.7 to
+4.5 ps, hold +6.8 ps) and SLVT share (9.8%, 5,606 of 57,336) are
eigen-r7's.

The flow's common script changed for a while in this session (below) and
went back to 9d4246e's, so the partitions' stages from the timing ECO on
were stamped with the changed script, which did not act on them. make
therefore counts those stages as out of date; the top is built on the
partitions' views with ``BLOCK_VIEWS_READY=1``.

Reset entry of the AHB slave
----------------------------

A transfer on the bus at the first ``hclk`` edges after ``hresetn`` fell
raised the bridge request, because ``ahb_reset`` holds the state machine
only from the third edge while ``ahb_released`` falls at once, and a write
then took ``ahb_hwdata`` sampled during the reset. ``request_start`` and
``early_read`` now need ``ahb_released``. ``early_transfer`` had no reset,
and ``released_before`` kept the low value of an earlier reset, so
``ahb_hreadyout`` could be low while ``hresetn`` was low, at power-up and
when ``hresetn`` fell again just after it rose. The new unit bench runs
``ahb_fall_write``, ``ahb_fall_read``, ``ahb_refall`` and ``ahb_power_up``
failed on the old RTL (12, 6, 6 and 2 errors) and pass.

Clearing ``early_transfer`` from ``hresetn`` failed sign-off's reset rule.
Four trials of ``signoff run signoff/spe_top.toml --only crossings`` on a
floorplan of the top (built in a separate tree on views written from the
partitions' clock-tree databases, so only for the netlist's structure):

======= ======================================================= ==============================================
Trial   early_transfer                                          crossings
======= ======================================================= ==============================================
xing-1  cleared by ``hresetn``                                  FAIL: stage 1 of 2 (u_ahb.early_transfer) must
                                                                feed one flip-flop ... and feeds ahb_hreadyout
xing-2  the same, listed as scheme ``other`` to it              FAIL, the same item
xing-3  second stage behind ``release_seen`` (input 1),         FAIL: release_seen merged with
        bus signals as ``gated_by``                             u_resets.u_ahb_sync.stage1_n, feeds two
xing-4  ``release_seen`` takes ``ahb_hready``                   PASS, 6 of 6
======= ======================================================= ==============================================

xing-4 is the RTL of this record. The whole top unit bench passes on it
(22 runs), and the four-state check passes (``make xcheck``).

Interferer walk
---------------

An interferer burst decided in ``CHECK`` from the tables read in ``LOOK``
waited in ``BURST`` while a table write's clears were gathered and sent,
then went out after them, so a partner's interferer-valid bit stayed set
for a job that was void or a pairing that had changed. A burst that has
not sent its first word now goes back to ``LOOK`` for the same user when a
clear is gathered or pending for its lane, and a void job then ends in
``CHECK``. The runs ``walk_steer``, ``walk_disable``, ``walk_pair``,
``walk_partner_steer`` and ``walk_partner_disable`` sweep the write over
every ``clk`` cycle of the walk; they failed on the old RTL (30, 34, 9, 4
and 3 errors) and pass.

scan_en timing
--------------

The shift-mode SDCs held ``scan_en`` at 1 and the functional ones at 0, so
no sign-off mode timed it. The partitions' shift mode now leaves it free.
The top's cannot. Its shift budget is at least 3.0 ns and its longest
``set_max_delay`` 1.0 ns, and ``scan_en`` reaches both clock domains, so its
paths from the delay on one clock into the other clock's registers failed
either ``constrained`` (false paths: "no bound on the paths to
u_ahb.u_bridge_gate.u_icg/SE and 87 more") or ``sdc`` (a 10 ns bound:
"set_max_delay: 10 (at most 1)") in ``signoff run --early`` on the top's
netlist. Timing it in the top's functional mode instead, with the flow
repairing its setup, failed at placement: the lanes' Liberty views need
``scan_en`` 2,120.9 ps (rise) before ``clk`` at the slow corner, since their
own ``scan_en`` distribution is built for 10 ns, and the first placement of
top-r11 read -2,171.8 ps at ``u_lane3/scan_en`` after its repair. That try
was stopped, the top's SDCs and the flow's common script went back to
9d4246e's, and the top started again from its floorplan. So the top's
shift SDC holds ``scan_en`` at 1, flat timing in shift mode frees it (each
clock's delay held to that clock's registers) and checks every enable pin,
and the miss is listed (``scan_en_top``).

``make scan-enable-LEVEL`` checks that every enable pin ends a timed path
from the port in the level's shift mode. On the eigen partition's
power-grid database it found 0 of 6,307 pins timed with the old shift SDC
and all with the new one. On the final layouts (ideal clocks, no
parasitics):

=========== ========== ============= ============ ============= ============
Level       Pins       Setup, slow   Hold, slow   Setup, fast   Hold, fast
=========== ========== ============= ============ ============= ============
lane-r13    6,629      +4,280.3 ps   +133.1 ps    +5,338.9 ps   +57.5 ps
eigen-r8    6,307      +4,444.1 ps   +111.9 ps    +5,422.3 ps   +49.2 ps
=========== ========== ============= ============ ============= ============

Lane register read (lane-read-1)
--------------------------------

The top unit bench's lane stand-in answers a register read one cycle later
than the lane. The run ``registers`` built with the lane's RTL in place of
the stand-in (``verilator --binary --timing`` on the files of
``tests/unit/top/run.sh`` with ``tests/unit/top/spe_lane.sv`` replaced by
``rtl/lane/*.sv``, ``rtl/common/spe_sram_256x128.sv`` and
``rtl/models/fakeram_256x128.sv``, ``+test=registers``) printed::

    FIGURE ahb_lane_read_hclk_cycles 5 to 6
    FIGURE ahb_lane_write_hclk_cycles 6 to 6

and four errors, all at lane word 0xFF, where the stand-in answers a marker
and the lane reads zero (``register 07fc reads 00000000, expected
c0de00ff``).

Sign-off
--------

A whole run of the lane without ``--record`` (``make -o gds-spe_lane
signoff-spe_lane``, -j 4) passed 28 checks and failed ``record`` alone:
"exceptions: 1, recorded as 2" and "timed_endpoints: 34527, recorded as
27898", because the shift mode now leaves ``scan_en`` free (one case
analysis fewer) and times the enable pins and the gated registers. Both
partitions then ran whole with ``--record``, which renewed their rows of
``runs/signoff.csv``:

=================== ======================= =======================
Figure              so-lane-r13             so-eigen-r8
=================== ======================= =======================
verdict             SIGNOFF PASS, 28 checks SIGNOFF PASS, 28 checks
setup (func, slow)  +2.7 ps                 +4.5 ps
hold (fast)         +11.4 ps                +6.8 ps
setup (shift, slow) +3,859.8 ps             +3,953.0 ps
port-register skew  34.2 ps (func),         43.8 ps (func)
                    62.8 ps of 500 (shift)
clock slew          28.9 ps                 28.4 ps
IR drop             0.345%                  0.45%
power (typical)     37.4 mW                 35.2 mW
timed endpoints     34,527                  32,749
=================== ======================= =======================

Neither run judged the top: the top's RTL changed, and its new layout
(top-r11) reached global route in this session (``make grt-spe_top
BLOCK_VIEWS_READY=1 NUM_THREADS=7``): placement setup -1.2 ps and hold
-7.1 ps, clock tree setup +0.2 ps and hold +18.9 ps, global route setup -6.0 ps
(TNS -28.0 ps) and hold +8.5 ps with no overflow, against top-r10's
-6.1 ps and +6.4 ps. A first start of top-r11 timed ``scan_en``'s setup
(above) and was stopped in its placement.

CI (``.ci/run`` in a clean clone of 00028e6 with an empty HOME and ``env
-i``, on 7 cores shared with the runs above) passed in 14 min 19 s, with
the scan enable check on the lane's global placement (6,629 of 6,629 pins)
and three mutant survivors (0, 8 and 23 of this draw), the three that the
verification plan examines.

Not run
-------

The top's detailed route, timing ECO, final step and sign-off on this
RTL, the top with four changed lanes, flat timing and the clock report on
these layouts, the scan shift simulations and the SLVT share of the top
and the changed layouts were not run. The late change's ECO on lane-r13
(eco-gain-8, ``make -o final-spe_lane -o synth-spe_lane gds-spe_lane_eco``)
passed its edit stage with the cone proof and was stopped in its route
stage in the router's third iteration (14,119 violations after the first,
1,398 after the second), when the session ended.

The release-following mark (top-r12)
-------------------------------------

At 6d58091 the AHB slave's ``release_seen`` takes ``ahb_released``. The
top unit bench's 23 runs pass, ``ahb_release_skew`` failing on the RTL
before it (7 errors), and ``make xcheck`` passes. Sign-off's crossings
check on the new top's floorplan (trial xing-5: a worktree of efa4f8c with
this RTL and ``build/spe_top/floorplan.odb`` copied to ``final.odb``,
``signoff run signoff/spe_top.toml --only crossings``) passed 6 of 6 with
the reset entry unchanged.

The top was synthesized again and laid out as far as detailed route
(``make -o synth-spe_top gds-spe_top BLOCK_VIEWS_READY=1 NUM_THREADS=11``,
on the lane-r13 and eigen-r8 views):

=============== ============= ============= ===============
Stage           setup         hold          cell area
=============== ============= ============= ===============
placement       +0.9 ps       -1.4 ps       3,684 um2
clock tree      -0.2 ps       +19.7 ps      4,447 um2
global route    -6.5 ps       +5.6 ps       4,509 um2
                (TNS -61.0 ps)
=============== ============= ============= ===============

Global route had no overflow. The detailed route (11 threads, beside the
lane ECO's repair on 8) was stopped in the router's fourth iteration
(23,753, 2,439 and 1,813 violations after the first three), and the late
change's ECO on lane-r13 (eco-gain-9) in its second repair round (the
first took the whole layout's check from 48 violations to 28), because
neither could end before the session's landing. Nothing else of the top
was run on this RTL.
