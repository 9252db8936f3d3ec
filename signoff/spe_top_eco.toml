# The top after the late change, with four changed lanes, run from build/eco, the patched
# copy that make eco-rtl writes, so that the design and its bench are the patched ones
include = "signoff/spe_top.limits.toml"
design = "design.json"

# ECO outputs, beside the copy
# The patch changes only the lane, and the top is synthesized with its partitions as black
# boxes, so the top's synthesized netlist is the signed-off one.
[files]
synth = "../spe_top/synth.v"
odb = "../spe_top_eco/final.odb"
gds = "../spe_top_eco/final.gds"

# The ECO starts from the signed-off top, whose own cells keep their places and wires. Only
# the lanes' abstract and the threshold voltage of cells on missing paths may change.
[frozen]
start = "../spe_top/final.odb"
keep = ["ports", "pins", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the coefficient gains change the lanes, which keep their outline, pins and M6 reservation, so the top keeps its logic, placement and wires"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spe_top_shift.sdc"]

# Partitions, placed from their abstracts: the changed lane and the eigen partition as it is.
# Each one's whole run lies beside the copy, in build/signoff.
[[macro]]
name = "spe_lane"
lef = "../spe_lane_eco/views/spe_lane.lef"
gds = "../spe_lane_eco/final.gds"
lib = { slow = "../spe_lane_eco/views/spe_lane_slow.lib", typical = "../spe_lane_eco/views/spe_lane_typical.lib", fast = "../spe_lane_eco/views/spe_lane_fast.lib" }
report = "../signoff/spe_lane_eco/report.json"

[[macro]]
name = "spe_eigen"
lef = "../spe_eigen/views/spe_eigen.lef"
gds = "../spe_eigen/final.gds"
lib = { slow = "../spe_eigen/views/spe_eigen_slow.lib", typical = "../spe_eigen/views/spe_eigen_typical.lib", fast = "../spe_eigen/views/spe_eigen_fast.lib" }
report = "../signoff/spe_eigen_eco/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, each synchronized in its own domain"

# Register bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_registers.ack", "u_resets.u_core_sync.stage4_n"]
reason = "bridge request, acknowledge and core reset flag, each through a two-flop spe_sync_bit (top chapter, Clock domain crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_write", "u_ahb.bridge_wdata"]
reason = "bridge registers, held while the request is high; the core copies them behind a clock gate enabled by the synchronized request (top chapter, Clock domain crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "core read data, loaded at the edge that raises the acknowledge; the AHB side copies it behind a clock gate enabled by the synchronized acknowledge (top chapter, Clock domain crossings)"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on NONSEQ and SEQ alike, so the slave reads only ahb_htrans[1] (interface chapter, AHB-Lite slave)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the top's own scan flops are swapped in at the floorplan and stitched after global placement"
