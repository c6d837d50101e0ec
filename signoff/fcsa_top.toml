include = "signoff/fcsa_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fcsa_top/synth/synth.v"
def = "build/fcsa_top/final/fcsa_top.def"
gds = "build/fcsa_top/final/fcsa_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcsa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcsa_top.shift.sdc"]

[[macro]]
name = "fcsa_port"
lef = "build/fcsa_port/abstract/fcsa_port.lef"
gds = "build/fcsa_port/final/fcsa_port.gds"
lib = { slow = "build/fcsa_port/abstract/fcsa_port_slow.lib", typical = "build/fcsa_port/abstract/fcsa_port_typical.lib", fast = "build/fcsa_port/abstract/fcsa_port_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# PORT BUDGETS OF OUR OWN
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_fab_n", "rst_sys_n"]
reason = "reset pins are asynchronous outside pins, each released through its own synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_clocking.u_tap*.u_mux_*.u_sync.data_out"]
to = ["u_clocking.u_tap*.u_mux_*.u_gate_func.ENA"]
reason = "the SCAN_CLK side of each glitch-free mux closes the functional clock gate, whose latch takes the enable only while its clock is low; the enable changes only when scan_mode changes"
