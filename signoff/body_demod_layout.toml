# release 1.4's layout with eight 256 x 64 SRAMs, the same in both speed grades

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

# feed points in signoff/body_demod_power.toml; the SRAM view alone gives 3.03 to 3.14 mW an instance in the
# workload (2.896 internal, 0.129 leakage, 0.007 to 0.115 switching), so nothing is added to reach 3 mW: the
# difference, -0.083 mW on average, is below the zero that power.macro_mw may not reach
