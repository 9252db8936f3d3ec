# Physical settings of each level, by stage of the flow

# Floorplan: utilization counts cells (scan flops in, taps out) and macros over the core.
# Aspect is core height over width. The top's outline follows from its partitions.
spe_lane_UTILIZATION := 0.54
spe_lane_ASPECT := 1.5
spe_eigen_UTILIZATION := 0.52
spe_eigen_ASPECT := 0.7
spe_top_ASPECT := 0.625
spe_top_CHANNEL_UM := 10
spe_top_BAND_UM := 20

# Macros
spe_lane_SRAMS := fakeram_256x128
spe_eigen_SRAMS := fakeram7_64x256
spe_top_SRAMS :=
spe_lane_BLOCKS :=
spe_eigen_BLOCKS :=
spe_top_BLOCKS := spe_lane spe_eigen
SRAM_HALO_UM := 2
SRAM_CHANNEL_UM := 10

# Placement: the top's clock gates move beside their registers before the clock tree
# (flow/scripts/clock_gates.tcl).
spe_top_CLOCK_GATES := beside

# Pins and routing layers
spe_lane_PIN_EDGE := bottom
spe_eigen_PIN_EDGE := top
spe_lane_MAX_LAYER := M6
spe_eigen_MAX_LAYER := M6
spe_top_MAX_LAYER := M7
# The top's router stops after its iteration 3, the fourth: at 12 threads iterations 0 to 3
# took 3 h of the 4 h 15 min run top-r6 that was stopped in its seventh, with 1,221
# violations left (runs/route-3.rst). The router counts from 0 and ends after the
# iteration that ROUTE_END_ITER names: given 1, run top-r6c went on into iteration 1.
# Run top-r8 (10 threads) took 1 h 33 min to its iteration 3 and left 1,182, 1,016 of them
# M6 spacing against the lanes' abstracts, which are now drawn one shape per track; the
# rest, about 170 on M2 to M4, are the kind that the later iterations clear, so the cap
# is now iteration 9 (the router stops earlier once it is clean).
spe_top_ROUTE_END_ITER := 9

# Timing ECO on the routed database (flow/scripts/eco.tcl): 1 repairs hold, 2 also slew,
# fanout and setup by sizing, 3 only swaps threshold voltages (hold-short cells slower,
# setup-short cells faster) and keeps every wire, 0 keeps the routed database. Modes 1 and 2 route every net again
# from its guide, at the route stage's cost, and their one whole run with the router so far
# (lane-eco-5) was stopped at a 20 GB memory watch in the router's second iteration
# (runs/route-6.rst), so they stay off until a run has ended and been judged. The top's
# first clean route (top-r9) read setup -18.3 ps and hold -19.1 ps once extracted, and mode 3
# on its routed database gave +3.1 ps and -4.5 ps (trial top-eco3-1, runs/route-10.rst).
# Delay buffers at partitions' clock pins on the routed top (flow/clock_pins.py): the clock
# report on top-r10c read u_lane1's and u_lane2's registers 39.6 and 42.5 ps before the top's
# register mean at the slow corner, against 30 ps (run clock-r10c), and u_lane3 and u_eigen
# 20.0 and 26.4 ps after it, so those two pins take about 35 ps. A BUFx4 of the regular
# threshold voltage gave 34 ps at u_lane2's pin on placement estimates. The stage stays out
# of the flow (no pins named) until a run of it ends clean: runs clock-pins-1 to -4
# (runs/route-14.rst). Naming them here, spe_top_CLOCK_PINS := u_lane1 u_lane2, puts it
# between route-spe_top and eco-spe_top.
spe_top_CLOCK_PINS :=
CLOCK_PIN_DELAY_PS := 35
CLOCK_PIN_CELLS := BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R

spe_lane_ECO := 3
spe_eigen_ECO := 3
spe_top_ECO := 3
ECO_HOLD_MARGIN_PS := 5
ECO_SETUP_MARGIN_PS := 3
# Flat timing read the worst path from a lane's output into the top's ingress bus 9.4 ps
# worse than the top's own timing on the lane's Liberty view (run flat-r10c: -6.2 against
# +3.2 ps), so the top's swaps keep 12 ps of setup.
spe_top_ECO_SETUP_MARGIN_PS := 12
# The late change's ECO times the lane on global routes and repairs hold with the margin
# that the lane-r8 layout had at global routing. With the grt stage's newer 25 ps, 7,267
# endpoints of the edited lane fell short.
ECO_GAIN_HOLD_MARGIN_PS := 10
MIN_LAYER := M2

# Power grid: the layer of the supply pins
spe_lane_SUPPLY_LAYER := M6
spe_eigen_SUPPLY_LAYER := M6
spe_top_SUPPLY_LAYER := M9

# Placement
spe_lane_DENSITY := 0.62
spe_eigen_DENSITY := 0.62
spe_top_DENSITY := 0.55

# Scan: chains as clock:numbers, at most SCAN_MAX_FLOPS each
spe_lane_SCAN := clk:0,1,2,3
spe_eigen_SCAN := clk:0,1,2,3
spe_top_SCAN := clk:20,21,22 hclk:23
SCAN_MAX_FLOPS := 1800
spe_lane_SCAN_SPARE := 600

# Thread counts of the detailed router
# The router's result depends on its thread count, so the stages that run it keep the
# counts of the layouts that have signed off, whatever NUM_THREADS says: lane-r12 (8),
# eigen-r7 (6), top-r10 (11) and the late change's route (eco-gain-5, 4) and repair
# (eco-gain-7, 8).
route-spe_lane: override NUM_THREADS = 8
route-spe_eigen: override NUM_THREADS = 6
route-spe_top: override NUM_THREADS = 11
route-spe_lane_eco: override NUM_THREADS = 4
repair-spe_lane_eco: override NUM_THREADS = 8
