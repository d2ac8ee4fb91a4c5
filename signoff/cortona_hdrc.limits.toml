# Cortona-HDRC sign-off limits, from the specification
kind = "block"
kit  = "asap7"
cells = 100000                  # ceiling: planned 50,000, trial synthesis 62,054 at PIECES = 2

[limits]
ir_drop_pct = 2.0               # static drop per rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
mode   = "func"
corner = "SS"                   # drop and power at SS, 0.63 V, 100 C
macro_mw.fakeram7_128x64 = 3.0  # per SRAM macro, added to its Liberty figure
macro_mw.fakeram7_256x32 = 3.0

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8417         # 1.188 GHz core clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 1.6834         # 594 MHz, core clock divided by two
uncertainty_ns = [0.008, 0.025]

# Clocks, scan shift mode
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0            # 200 MHz shift clock
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode
[[timing.port]]
name      = "pt_in*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "pt_out*"
modes     = ["func"]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "s_bl_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "s_el_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "m_px_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.760]
output_ns = [0.0, 0.760]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 24

# Outline, fixed at RTL freeze: 122.418 x 183.600 um of core at 52%, 2:3
[[goal]]
figure = "die_area_um2"
max    = 23533              # die 125.226 x 187.920 um

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 0.66
max    = 0.67
