# the base layout with eight 256 x 64 SRAMs, the same in both speed grades

# the layout's build folder; a run in another folder gives -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/body_demod/base/1_2_yosys.v"
def = "$flow/results/asap7/body_demod/base/6_final.def"
gds = "$flow/results/asap7/body_demod/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# feed points in signoff/body_demod_power.toml

# Each macro is clocked only in the cycles that access it, so its view gives 0.78 to 0.80 mW in the workload
# at 1,088.64 MHz (0.64 to 0.66 internal, 0.129 leakage). The drop analysis charges each SRAM at least 3 mW,
# so 2.222 mW is added to each, 3 mW less the least-loaded instance's own figure. Both speed grades include
# this file, so the faster grade's drop run charges each SRAM about 3.07 mW.
[power]
macro_mw.fakeram_256x64 = 2.222
