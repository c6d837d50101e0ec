kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0
fakeregfile_64x64 = 2.0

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
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "pcs*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "emu_*"
modes = ["func"]
input_ns = [0.0, 1.78]
output_ns = [0.0, 1.78]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.96]
output_ns = [0.0, 1.96]

[[goal]]
figure = "bench_emu_gbps"
min = 27.9

[[goal]]
figure = "bench_rrdy_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 264900
