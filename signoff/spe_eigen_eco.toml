# The eigen partition as signed off, judged again from build/eco, the patched copy that
# make eco-rtl writes: the top bench that judges every level reads the lanes' RTL, so the
# top with four changed lanes needs an eigen run made with the patched lane RTL.
include = "signoff/spe_eigen.limits.toml"
design = "designs/spe_eigen.json"

# The eigen partition's own final layout, beside the copy. The late change leaves it as it is, so
# the configuration has no [frozen] table: the sign-off command refuses a start that is the
# final layout itself.
[files]
synth = "../spe_eigen/synth.v"
odb = "../spe_eigen/final.odb"
gds = "../spe_eigen/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spe_eigen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spe_eigen_shift.sdc"]

# Partition port budgets, derived from the top's paths in the physical design chapter
[[timing.port]]
name = "*"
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
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# The eigen partition's bench is the top-level bench, which also instantiates the lanes.
[[macro]]
name = "fakeram_256x128"

# Inputs that the partition does not read
[[allow]]
what = "unread_input"
names = ["cov_last"]
reason = "a covariance load is always 64 beats, so the partition counts them and does not check cov_last (eigen chapter, Operation)"
