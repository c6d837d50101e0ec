include = "signoff/fcsa_port.limits.toml"
design = "designs/fcsa_port.json"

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
