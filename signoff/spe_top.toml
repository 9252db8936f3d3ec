include = "signoff/spe_top.limits.toml"

# Flow outputs
[files]
synth = "build/spe_top/synth.v"
odb = "build/spe_top/final.odb"
gds = "build/spe_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spe_top_shift.sdc"]

# Partitions, placed from their abstracts
[[macro]]
name = "spe_lane"
lef = "build/spe_lane/views/spe_lane.lef"
gds = "build/spe_lane/final.gds"
lib = { slow = "build/spe_lane/views/spe_lane_slow.lib", typical = "build/spe_lane/views/spe_lane_typical.lib", fast = "build/spe_lane/views/spe_lane_fast.lib" }

[[macro]]
name = "spe_eigen"
lef = "build/spe_eigen/views/spe_eigen.lef"
gds = "build/spe_eigen/final.gds"
lib = { slow = "build/spe_eigen/views/spe_eigen_slow.lib", typical = "build/spe_eigen/views/spe_eigen_typical.lib", fast = "build/spe_eigen/views/spe_eigen_fast.lib" }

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
gated_by = ["ahb_hready", "ahb_hsel", "ahb_htrans[1]"]
reason = "outside pins, each synchronized in its own domain; the AHB slave's chain u_ahb.release_seen, u_ahb.early_transfer marks a transfer sampled on the bus while ahb_released is low, its first stage following ahb_released (top chapter, AHB slave and bridge)"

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
