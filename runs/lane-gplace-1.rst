Lane global placement: scan enable and long paths
=================================================

Run lane-gp-1 placed the lane of RTL snapshot 1 (65,401 cells, 6,572 scan
flops) with timing-driven global placement and the flow SDC, in which
``scan_en`` is left free so that shift paths get hold repair. Its worst path
was the scan enable::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_project.word1[30]$_DFFE_PP_
     8    10    41    20   720 v scan_en (in)
    21    26    30    51   771 v load_slew602/Y (BUFx16f_ASAP7_75t_R)
    ...                                 (28 more BUFx16f in series)
    22    26    29    47  2173 v load_slew336/Y (BUFx16f_ASAP7_75t_R)
                          -1241   slack (VIOLATED)

The placer's repair had buffered the 6,572 SE pins as one long chain for
slew, and all 60 worst endpoints were SE pins. ``scan_en`` is held at 0 in
functional mode and switches at the tester's 10 ns in shift mode, so its
setup against the 1017 ps clock is no requirement. The flow stages now set
``set_false_path -setup -from scan_en`` after reading the SDC (in the flow
only, not in the sign-off modes, where case analysis holds it), and keep its
hold check. Shift-mode timing judges its setup.

With that exception the worst paths at the same placement were RTL paths:

====================================================== ========= ====================================
Endpoint                                               Slack     Cause
====================================================== ========= ====================================
``u_registers.vector_count[31]``                       -390 ps   ``vout_ready`` (input port, 700 ps
                                                                 budget) enables a 32-bit counter
                                                                 whose carry is a chain of 16 OR3
``u_project.u_unit0.u_qi.low_q[25]`` and other         -185 ps   partial product of a 16x16
``u_unit0`` partial products                                     multiply in one cycle
``u_project.y_file[*][7]``                             -168 ps   y = x - Vi a into the register file
``scan_out[3]``                                        -179 ps   chain ended at the far side of the
                                                                 lane from its pin
====================================================== ========= ====================================

The chain order was a serpentine over the whole lane, so chain 3 ended at
the north edge, 180 um from its pin. Chains are now cut into vertical slabs,
and each runs away from the pin edge in the west half of its slab and back
in the east half, so both ends lie near the scan pins.

============================== =============== ====================
Figure (slow corner, ideal     lane-gp-1       lane-gp-2
clocks, before repair)                         (snapshot 2)
============================== =============== ====================
setup WNS                      -1241 ps        -382 ps
setup TNS                      -3,627 ns       -37.5 ns
hold WNS                       -7 ps           -12 ps
instances                      76,710          63,936
============================== =============== ====================

lane-gp-2 ran on RTL snapshot 2 (53,115 cells) with both fixes, so the two
columns differ in RTL as well. Its figures were written, but the stage then
stopped with ``invalid command name "}"`` because its script was edited
while it ran (OpenROAD reads a script as it goes). It was run again.
