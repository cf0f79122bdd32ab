# Scanner lane partition: limits from the specification
kind = "block"
kit  = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000 lane instances

[limits]
ir_drop_pct = 0.5                  # lane share of the 2% per-rail budget; the top holds 1.5

[routing]
top_layer        = "M6"            # lanes route M1-M6
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.150                # data transition limit at every corner

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176             # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[power]
corner = "SS"
macro_mw.fakeram_256x64  = 1.2
macro_mw.fakeram7_256x32 = 0.8
macro_mw.fakeram7_64x28  = 0.4

# Outline at RTL freeze: a square lane at 52% utilization, 182.016 um a side
[[goal]]
figure = "die_area_um2"
max    = 33130
