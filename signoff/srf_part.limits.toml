kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.6897
uncertainty_ns = [0.008, 0.0207]

# outline at 56% starting utilization of the frozen netlist, on whole sites and rows
[[goal]]
figure = "die_area_um2"
max = 61400
