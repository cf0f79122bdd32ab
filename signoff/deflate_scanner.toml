# ----------------------------------------------------------------------------
# deflate_scanner.toml  Sign-off configuration of the scanner top
# ----------------------------------------------------------------------------
include  = ["signoff/deflate_scanner.limits.toml", "signoff/deflate_scanner.bumps.toml"]
design   = "designs/deflate_scanner.json"
patience = 4

[files]
synth = "build/deflate_scanner/1_2_yosys.v"
odb   = "build/deflate_scanner/6_final.odb"
gds   = "build/deflate_scanner/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/deflate_scanner.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/deflate_scanner.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The fabric ports keep their functional budgets in shift mode. The scan
# ports' functional delays (40% of the core period, as in shift) anchor only
# their hold checks: the SDC drops their setup outside shift mode, with its
# reason there.
[[timing.port]]
name      = "stream_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# scan_en is timed in shift mode with the scan data ports' share of the
# shift period
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Hardened lane and memories
# ----------------------------------------------------------------------------
[[macro]]
name = "scanner_lane"
lef  = "build/scanner_lane/views/scanner_lane.lef"
gds  = "build/scanner_lane/6_final.gds"
lib  = { slow = "build/scanner_lane/views/scanner_lane_SS.lib", typical = "build/scanner_lane/views/scanner_lane_TT.lib", fast = "build/scanner_lane/views/scanner_lane_FF.lib" }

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
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain and carried into the other; core_rst_n is also synchronized on fabric_clk to close the ports"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "shift mode holds test_mode at 1, under which both reset inputs bypass their synchronizers to every reset register; the tester holds them high through shift and capture (integration notes, section 6)"

[[crossing]]
scheme = "synchroniser"
from   = ["resets.core_merged_n", "resets.fabric_stretched_q"]
reason = "each domain's held reset, carried into the other domain through three stages"

[[crossing]]
scheme = "synchroniser"
from   = ["stream_buffer.write_gray", "stream_buffer.read_gray", "stream_buffer.read_binary[4]",
          "result_buffer.write_gray", "result_buffer.read_gray"]
gated_by = ["resets.core_merged_n", "resets.fabric_merged_n"]
reason = "FIFO pointers in Gray code, three stages, cleared by the receiving domain's reset; synthesis merges a Gray pointer's top bit with the binary count's"

[[crossing]]
scheme = "qualified"
from   = ["stream_buffer.storage", "result_buffer.storage"]
reason = "FIFO words, read only once the write pointer has crossed into the read domain"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan data into the lanes' chains, which functional mode never loads since scan_en is held at 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "top scan chains are stitched after placement; functional mode holds the test inputs low"
