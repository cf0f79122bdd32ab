# Deflate scanner top: limits from the specification
kind = "block"
kit  = "asap7"
cells = 34000                      # ceiling: twice the planned 17,000 top instances

[limits]
ir_drop_pct = 1.5                  # top share of the 2% per-rail budget; each lane holds 0.5

[routing]
top_layer        = "M7"            # top signals M1-M7
top_supply_layer = "M9"            # M8-M9 carry power only

[timing]
max_slew_ns = 0.150                # data transition limit at every corner

# Functional clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176             # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 1.000             # 1.0 GHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Fabric stream and results, both on fabric_clk
[[timing.port]]
name      = "stream_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "result_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan data ports in shift
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[power]
corner = "SS"

# Sustained scan rate of the workload run, in bytes per core cycle
[[goal]]
figure = "bench_bytes_per_cycle"
min    = 16.0

# Outline at RTL freeze: the 2:1 top around eight 182.016 um lanes,
# 12 um channels, the spine and the west interface column, 836.352 x 418.176 um
[[goal]]
figure = "die_area_um2"
max    = 349750
