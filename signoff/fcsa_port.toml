include = "signoff/fcsa_port.limits.toml"
design = "designs/fcsa_port.json"
related_clocks = [["CLK_LINK", "CLK_FAB", "CLK_SYS"]]

[files]
synth = "build/fcsa_port/synth/synth.v"
def = "build/fcsa_port/final/fcsa_port.def"
gds = "build/fcsa_port/final/fcsa_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcsa_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcsa_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# PARTITION BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "rxq_grant"
modes = ["func"]
input_ns = [0.0, 0.8889]

[[timing.port]]
name = "slot_size"
modes = ["func"]
output_ns = [0.0, 2.6667]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 1.3333]

[[timing.port]]
name = "seq_done*"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "notice_done"
modes = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 1.3333]

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 1.3333]

[[timing.port]]
name = "txq_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 2.6667]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 2.6667]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
