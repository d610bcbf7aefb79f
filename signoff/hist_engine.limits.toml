# Velveteen-HIST histogram engine: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; a ceiling of twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2083]

[[timing.clock]]
name = "clk_tdc"
modes = ["func"]
period_ns = 13.888
uncertainty_ns = [0.05, 0.4166]

[[timing.clock]]
name = "clk_rd"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift: one test clock on all three clock ports
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# TDC link, north
[[timing.port]]
name = "tdc_*"
modes = ["func"]
input_ns = [0.8, 6.5]
driver = "sg13g2_buf_4"
load_ff = 15

# through-bus
[[timing.port]]
name = "thru_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "thru_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

# result stream, south
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "res_level*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 15

# every other port and mode: clocks, resets, scan
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# sustained workload: timestamps counted per 1,000 clk_core cycles
[[goal]]
figure = "bench_updates_per_kcycle"
min = 4000

# outline fixed at RTL freeze: die 2,097.12 x 1,309.14 um (1.6:1, 52% utilization
# as placed), so that four copies tile under the array
[[goal]]
figure = "die_area_um2"
min = 2745000
max = 2745900
