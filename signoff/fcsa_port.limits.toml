kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[[timing.clock]]
name = "CLK_LINK*"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "CLK_FAB*"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = "CLK_SYS*"
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = "SCAN_CLK*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"
max = 14610
