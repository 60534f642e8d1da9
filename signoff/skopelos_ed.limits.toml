kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells. This is the ceiling: twice that,
# because synthesis settings alone move the count by half.
cells = 100000

[limits]
# 3% per rail at 1.25 times the larger of the dense-decode workload and a
# full BIST run. Static drop is linear in current, so the workload's own
# power is held to 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for each enabled macro. All ten are counted as enabled, which is the
# BIST case and bounds the decode case.
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeram_256x64 = 3.0

# CLOCKS

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.25

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 5.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# PORTS

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "prdata", "pready", "pslverr"]
modes = ["func", "bist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_en", "test_mode", "scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# GOALS

[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.5

# Outline at RTL freeze: die 290.41 x 193.59 um (3:2), core at 56%
# utilization of cells, taps and macros.
[[goal]]
figure = "die_area_um2"
max = 56250
