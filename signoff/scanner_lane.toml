# ----------------------------------------------------------------------------
# scanner_lane.toml  Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = "signoff/scanner_lane.limits.toml"
design  = "designs/scanner_lane.json"

[files]
synth = "build/scanner_lane/1_2_yosys.v"
odb   = "build/scanner_lane/6_final.odb"
gds   = "build/scanner_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/scanner_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/scanner_lane.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every lane port is registered next to its pin. The top takes 70% of the
# period for its wire across a lane and the spine, the lane 30%.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.823]
output_ns = [0.0, 0.823]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test inputs low"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The lane's abstract in views/ (make release, make release-views) against
# the one that the build just wrote
[[rebuilt]]
committed = "views/scanner_lane.lef"
built     = "build/scanner_lane/views/scanner_lane.lef"

[[rebuilt]]
committed = "views/scanner_lane_*.lib"
built     = "build/scanner_lane/views/scanner_lane_*.lib"
