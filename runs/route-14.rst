The top with four changed lanes signed off, flat timing in shift mode, and trials on the partitions' clock offset (runs so-eigen-eco-r1, so-top-eco-r2 and -r3, flat-r10c2, flat-eco2, clock-eco1, top-eco12-1, clock-pins-1 to -4)
===================================================================================================================================================================================================================================

The eigen partition judged from the patched copy (so-eigen-eco-r1)
------------------------------------------------------------------

so-top-eco-r1 failed only ``levels``: the eigen partition's report
(so-eigen-r7) was made with the frozen lane RTL, which the top bench that
judges every level reads, so in the patched copy it counts as changed. The
eigen partition now has a configuration of its own for the copy,
``signoff/spe_eigen_eco.toml``: the signed-off layout beside the copy
(``../spe_eigen/final.odb`` and ``final.gds``), the eigen partition's
limits, and no ``[frozen]`` table, because the sign-off command refuses a
start that is the final layout itself (a first start ended with
``error run: frozen.start is the final layout itself`` and was stopped).
``signoff/spe_top_eco.toml`` reads that run's report, and
``make signoff-spe_eigen_eco`` runs it.

so-eigen-eco-r1 (``cd build/eco && signoff run signoff/spe_eigen_eco.toml
-j 8 --record``, 24 minutes): SIGNOFF PASS, 27 checks; setup +4.5 ps, hold
+6.8 ps (the layout of so-eigen-r7), latency 135 cycles with the patched
lanes (136 before), 35.2 mW.

The top with four changed lanes judged again (so-top-eco-r2, so-top-eco-r3)
---------------------------------------------------------------------------

so-top-eco-r2 (top-eco-2 from the patched copy, -j 8, --record, 2 h 18 min
beside the trials below): every item of all 29 checks passed, ``levels``
included (the changed lane's run and so-eigen-eco-r1 both PASS on the same
GDS and RTL), and the verdict was SIGNOFF FAIL on ``levels`` alone, because
the pending row ``spe_top_eco:levels`` in the copy no longer failed
("nothing fails under the pending row spe_top_eco:levels: remove the
row"). The row was removed and the whole run made again.

so-top-eco-r3 (the same, 2 h 18 min): **SIGNOFF PASS**, 29 checks: setup
+3.3 ps (slow), hold +0.8 ps (fast), port-register skew 46.6 ps, clock slew
47.9 ps, drop 0.61% (4.28 mV), 197.4 mW, DRC on 368 of the die's 1,836
windows, LVS and routing clean; ``frozen`` 23 of 23 against top-r10c's
final layout (0 cells added, removed or moved, 45 resized: the threshold
voltage swaps of top-eco-2); ``levels`` 2 of 2 (so-lane-eco-r12 and
so-eigen-eco-r1).

Flat timing in shift mode (flat-r10c2)
--------------------------------------

In shift mode the flat timing left 57,452 endpoints unconstrained
(flat-r10c): OpenSTA passes no rising edge through an integrated clock gate
whose SE pin is held at 1, so the scan enable's case value took the clock
away from every gated register. ``flow/scripts/flat_timing.tcl`` now gives
each clock gate's SE pin the case value 0 in shift mode (267 gates at the
top and in the partitions): the gate then passes the clock whatever its
enable, as SE at 1 does in the circuit. The timer warns once for each of
those pins that its value differs from the scan enable's; those 267 lines,
and only those, are taken as expected, and any other line of the check
still fails it.

flat-r10c2 (the same netlists and parasitics as flat-r10c, from
so-lane-r12b, so-eigen-r7 and so-top-r10c; ``make flat-timing`` with
``FLAT_NETLIST`` and ``FLAT_SPEF`` pointed at them, 2 threads):

::

   func slow   setup -6.2 ps   hold +16.3 ps   (as flat-r10c)
   func fast   setup +142.7 ps hold -0.7 ps    (as flat-r10c)
   shift slow  setup +712.2 ps hold +16.3 ps   no endpoint unconstrained: PASS
   shift fast  setup +842.4 ps hold -2.0 ps    no endpoint unconstrained

With the gated registers timed, the shift-mode hold miss at the fast
corner is the input ``ing_data[93]`` into ``u_ingress.port_data[93]`` (as
in func mode, -0.7 ps there): the port budget counts from the mean clock
arrival over all registers that the clock reaches, the partitions' too, and
that mean now takes in the gated registers as well.

On the changed layouts (flat-eco2, ``make flat-timing-eco`` on
so-lane-eco-r12, so-eigen-eco-r1 and so-top-eco-r2, 2 threads):

::

   func slow   setup -7.0 ps   hold +16.3 ps   (u_lane3/vin_ready into u_ingress_bus.u_end.out_data[33])
   func fast   setup +136.3 ps hold -0.3 ps    (u_readout.u_end.out_data[103] into u_eigen/cov_word[103])
   shift slow  setup +712.2 ps hold +16.3 ps   PASS
   shift fast  setup +842.4 ps hold -0.3 ps    (the same path as func fast)

Top setup margin (top-eco12-1)
------------------------------

flat-r10c's worst setup path runs from ``u_lane3/vin_ready`` through the
top into ``u_ingress_bus.u_end.out_data[95]``, -6.2 ps flat against +3.2 ps
in the top's sign-off on the lane's Liberty view; its last two top cells
(``OA211x2`` and ``AO21x1``) are of the regular threshold voltage, which the
timing ECO's swaps leave while the top's own slack is above their 3 ps
margin. The top's swaps now keep 12 ps of setup
(``spe_top_ECO_SETUP_MARGIN_PS`` in ``flow/physical.mk``).

Trial top-eco12-1, outside make in a scratch folder: top-r10's routed
database through the ECO stage with the 12 ps margin and the final step
(4 threads). The stage swapped 726 cells (683 for top-r10c) and ended at
setup +3.6 ps, hold +0.8 ps on its own extraction, as top-r10c. Flat timing
at the slow corner in func mode, with the top's own extraction for both
corners and the partitions' sign-off parasitics: setup +0.5 ps, hold
+14.6 ps (worst ``u_lane3/vin_ready`` into ``u_ingress_bus.u_end.out_data[50]``);
the same run on top-r10c's own extraction read -6.2 ps, as flat-r10c. The top has not been
signed off with the new margin.

The partitions' clock offset: delay buffers at the clock pins (clock-pins-1 to -4)
----------------------------------------------------------------------------------

clock-r10c puts u_lane1's and u_lane2's registers 39.6 and 42.5 ps before
the top's register mean at the slow corner, against 30 ps, and u_lane3's
and u_eigen's 20.0 and 26.4 ps after it. Their clock pins hang straight on
the tree's last two buffers (``clkbuf_1_0_1_clk``, ``clkbuf_1_1_1_clk``),
which also feed u_lane0 through a wire buffer and u_lane3 and u_eigen
through a max-length buffer, so a swap of a tree cell moves those with
them. The new stage ``pins-spe_top`` (``flow/clock_pins.py``) puts one
buffer in front of each named pin on the routed database, routes only the
nets that changed with the router step by step (its first steps route only
the nets without wires, the later ones rip up nets only at violations),
and stops unless the router ends clean. A probe on placement estimates
gave a BUFx4 of the regular threshold voltage 34 ps at u_lane2's pin.

- clock-pins-1 (in make, 6 threads): buffers legalized beside the pins,
  the 31 nets with M1 or M2 wire over them freed; the router's first pass
  stopped at 30% (13 minutes) with DRT-1231 at
  ``u_registers.g_table[6].pair_entry[4]$_DFF_P_/D``, a pin of a net that
  kept its wire, and the next step crashed in ``initDR_mergeBoundaryPin``.
- clock-pins-2 (in make, 7 threads): each buffer on the nearest free stretch
  of a row with no signal wire on M1 to M3 over it (37.5 and 28.9 um from
  the pins, BUFx6f of the regular voltage chosen: 38.3 and 31.7 ps on
  placement estimates), only the four clock nets to route; the same
  DRT-1231 at the same pin at 30%, stopped.
- clock-pins-3 (outside make, 6 threads): as clock-pins-2 with the held
  nets within 1 um of that pin's cell freed (95 nets to route) and one
  router step: it passed the pin and ended its sweep of the whole die in
  about 40 minutes with 1,254 router markers, 318 of them on the 95 routed
  nets (125 shorts) and the rest between held wires. The router's checker
  lists such markers on the untouched routed top too (7 and 14 in two 30 um
  squares around the buffers' places: corner spacing, end-of-line keep-out
  and 18 nm metal spacing on M3), which sign-off's DRC does not report.
  A second session that read that database and ran the repair steps alone
  ended at once with 0: the router knows no marker until a step has swept
  the die.
- clock-pins-4 (outside make, 7 threads, held for 17 minutes of its
  first step while the CI dry run ran): as clock-pins-3 with all five
  steps in one session. Router markers after each step and its time:

  ::

     step 0 (rip-up mode 3)   1,254   41 min (58.6 with the hold)
     step 1 (rip-up mode 3)     975   45.0 min
     step 2 (rip-up mode 0)      25   15.6 min
     step 3 (rip-up mode 0)       4    9.7 min
     step 4 (rip-up mode 0)       4    0.8 min

  The four left are M2 metal spacing on three gated clock nets of the
  register table (``u_registers.g_table[10].steer_clk``,
  ``g_table[15].pair_clk``, ``g_table[25].steer_clk``), held nets that
  the repair steps routed again near markers; peak memory 19.0 GB. The
  stage therefore stopped with its error and wrote no database for the
  flow. The second step (rip-up mode 3 again) routed nothing new and took
  45 minutes; the repair steps did the work.

  As a trial of the effect only, that database (four markers left) went
  through the ECO stage (12 ps setup margin, 8 swaps more after the same
  rounds, setup +3.6 ps and hold +0.8 ps on its own extraction) and the
  final step outside make, and the top's clock report was run on it with
  the partitions' reports of clock-r10c (trial clock-pins-4t): PASS at both
  corners, offsets at the slow corner u_lane0 -6.7, u_lane1 -8.3, u_lane2
  -17.9, u_lane3 +16.5 and u_eigen +22.9 ps (pins 195.7 to 236.5 ps), at
  the fast -8.9, -19.6, -22.0, +7.3 and +8.3 ps. With the changed lane's
  13.4 ps slower tree, u_lane3 would sit at about +29.9 ps on the changed
  layouts, at the limit, so the buffers' delay wants a second look there.

On the changed layouts (clock-eco1, ``make clock-report-eco``: the
changed lane's, the eigen partition's and the top with four changed lanes'
final databases, the top with the changed lane's views) the fast corner
passes (u_lane1 -25.6 ps to u_lane3 +17.2 ps) and the slow corner fails at
u_lane3, +33.5 ps, with u_lane1 -26.1, u_lane2 -29.1, u_lane0 +12.0 and
u_eigen +26.5 ps. The changed lane's registers see the clock 13.4 ps later
after its root than the signed-off lane's (7,136 registers, mean 339.0
against 325.6 ps, least 301.5 against 290.3 ps, the SRAMs 9.4 ps later),
so every lane moves by that against the top's mean, and the spread over
the partitions (62.6 ps) still exceeds the 60 ps that the limit allows
on both sides; delay buffers at the early pins would have to be sized for
both layouts.

The stage stays out of the flow (``spe_top_CLOCK_PINS`` is empty in
``flow/physical.mk``) until a run of it ends clean, so ``make`` builds the
top as before. The offset stays open in ``signoff/pending`` (row
``clock_offset``).
