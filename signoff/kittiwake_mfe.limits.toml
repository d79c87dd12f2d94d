# Block top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.695

# Clocks
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "apb_pclk"
period_ns = 25.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Ports by interface
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "req_*"
modes = ["func", "func_sw_off", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rsp_*"
modes = ["func", "func_sw_off", "bist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func", "func_sw_off", "bist"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "saf_*"
modes = ["func", "func_sw_off", "bist"]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pwr_*"
modes = ["func", "func_sw_off", "bist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency from the testbench
[[goal]]
figure = "bench_rmw_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_idle_read_latency_cycles"
max = 11

[[goal]]
figure = "bench_rmw_bank_cycles"
max = 2

# Outline at RTL freeze: 4,191.36 x 2,095.68 um
[[goal]]
figure = "die_area_um2"
max = 8783750

# Power recovery after Release 1.2: the workload's power at 145.11 mW, four
# banks at 29.49 mW and the top's own cells at 27.16 mW
[[goal]]
figure = "power_mw"
max = 110.0
