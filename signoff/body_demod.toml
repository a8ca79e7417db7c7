include = "signoff/body_demod.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/body_demod/base/1_2_yosys.v"
def = "build/flow/results/asap7/body_demod/base/6_final.def"
gds = "build/flow/results/asap7/body_demod/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after the first global placement"
