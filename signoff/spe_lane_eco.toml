# The lane after the late change (coefficient gains), run from build/eco, the patched copy
# that make eco-rtl writes, so that the design and its bench are the patched ones
include = "signoff/spe_lane.limits.toml"
design = "designs/spe_lane.json"

# ECO outputs, beside the copy
[files]
synth = "../spe_lane_eco/synth.v"
odb = "../spe_lane_eco/final.odb"
gds = "../spe_lane_eco/final.gds"

# The ECO starts from the signed-off lane and keeps its ports, pin shapes and outline.
[frozen]
start = "../spe_lane/final.odb"
keep = ["ports", "pins", "outline"]
reason = "the coefficient gains are an ECO on the signed-off lane, which the top places with its pins and outline as they are"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spe_lane_shift.sdc"]

# Partition port budgets, derived from the top's paths in the physical design chapter
# vout_ready and cov_rsp_ready enable clock gates and have 0.5 ns, every other input 0.7 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cov_req_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evw_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros
[[macro]]
name = "fakeram_256x128"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# The lane's bench is the top-level bench, which also instantiates the eigen partition.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Inputs that the lane does not read
[[allow]]
what = "unread_input"
names = ["vin_last", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "a vector is always four beats, so the lane counts them and leaves vin_last unused; the lane's configuration words use the low 16 bits of cfg_wdata, and the upper 16 stay free for the late change's gains"
