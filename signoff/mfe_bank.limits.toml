# Bank partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Scan shift runs every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Outline at RTL freeze: 3,711.36 x 461.16 um, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1711531

# Power recovery after Release 1.2: the workload's power at 29.49 mW, of
# which the header queue's flops drew 11.3 mW and the clock buffers 5.4 mW
[[goal]]
figure = "power_mw"
max = 22.0
