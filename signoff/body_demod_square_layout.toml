# the base's netlist in a square outline, for a chip that gives the block a square slot

# the layout's build folder; a run in another folder gives -D flow=FOLDER
[vars]
flow = "build/flow_square"

[files]
synth = "$flow/results/asap7/body_demod/base/1_2_yosys.v"
def = "$flow/results/asap7/body_demod/base/6_final.def"
gds = "$flow/results/asap7/body_demod/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# feed points in signoff/body_demod_square_power.toml

# Each macro is clocked only in the cycles that access it, as in the base. The drop analysis charges each SRAM
# at least 3 mW, so 2.222 mW is added to each, 3 mW less the least-loaded instance's own figure.
[power]
macro_mw.fakeram_256x64 = 2.222
