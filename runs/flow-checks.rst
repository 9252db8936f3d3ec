Flow checks on bad inputs
=========================

Each check that the flow adds was run once on an input made bad on purpose,
on the lane of run lane-3 (the SDC checks on its global placement, the rest
on its placement), and failed as it should. The bad inputs were scratch
copies and are not kept.

================================ ======================================= ===============================================
Check                            Bad input                               What it printed
================================ ======================================= ===============================================
strict SDC queries               ``vin_valid`` misspelt ``vin_vallid``   ``get_ports vin_vallid matches nothing``
(``read_constraints``)           in one list of a copy of the lane SDC   and the stage stopped
unconstrained endpoints          every ``set_output_delay`` removed      ``There are 306 unconstrained endpoints.``
(``check_constrained``)                                                  ``check: constraints leave endpoints
                                                                         unconstrained or registers unclocked``
scan chain capacity              the eigen partition with 8,929 flops    ``scan: 8929 flops on clk need chains of 2233,
(``scan_capacity``)              (run eigen-fp-2, a real failure)        over 1800``
macro legality                   a covariance SRAM moved onto the other  ``g_covariance\[1\].u_sram.u_macro overlaps
                                                                         g_covariance\[0\].u_sram.u_macro``
(``check_macros``)
supply pins                      one cell's VDD pin disconnected         ``check: 1 supply pins unconnected``
(``check_supplies``)
floorplan check                  eigenvector SRAM turned to R90 and      seven new FAIL lines (placement status,
(``check_floorplan.py``)         unfixed, ``vout_valid`` moved to the    orientation, the channels of both SRAMs it now
                                 west edge                               faces, rows and a cell in the keep-out, pin
                                                                         side), exit status 1
floorplan check, settings        ``spe_lane_MAX_LAYER := M7`` and        ``flow routes to M7, not M6`` and
                                 ``spe_lane_UTILIZATION := 0.60``        ``flow utilization 0.60 is not the planned 0.54``
================================ ======================================= ===============================================

The misspelt name first passed: the query wrapper checked only that the
whole list matched something. It now checks every pattern of a query on its
own, and the run above is with that fix.

The macro check was seen failing on an overlap only, not on a macro off the
die or off the manufacturing grid. The grid part of the supply check also
failed on a real fault (the M6 strap grid, see its record).
