include = "signoff/fcsa_port.limits.toml"
name = "fcsa_port-eco1"
design = "build/eco/source/designs/fcsa_port.json"
related_clocks = [["CLK_LINK", "CLK_FAB", "CLK_SYS"]]

[files]
synth = "build/eco/fcsa_port/synth/synth.v"
def = "build/eco/fcsa_port/final/fcsa_port.def"
gds = "build/eco/fcsa_port/final/fcsa_port.gds"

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
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 1.3333]

[[timing.port]]
name = "link_up"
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

# ECO 1
[frozen]
start = "build/fcsa_port/final/fcsa_port.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_framer.debt*"]
reason = "ECO 1 changes the port's logic on its routed database of release 1.1; pins, pin order, outline and clock tree stay, and the tree gains only the 16 debt registers of the login rule, on the leaf nets of the credit registers beside them"

# ECO 1 GOALS
# Bounds set from the change (plan, ECO 1): the patched synthesis gives 730
# new cells for the 34 register inputs (714 gates and the 16 debt flops), and
# the repair of the touched nets may add up to half as many again; the
# release's cones of those inputs are what may be removed; legalization may
# move the neighbours of the new cells; each of these cells has at most four
# nets to reroute.
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 2500
