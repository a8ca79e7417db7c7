include = ["signoff/body_demod.limits.toml", "signoff/body_demod_common.toml", "signoff/body_demod_128x64_power.toml"]
# equal to design.json but for the bank wrapper, the SRAM macro and the layout's configuration
design = "design_128x64.json"

# the derivative's build folder; a run in another folder gives -D flow=FOLDER
[vars]
flow = "build/flow_128x64"

[files]
synth = "$flow/results/asap7/body_demod/base/1_2_yosys.v"
def = "$flow/results/asap7/body_demod/base/6_final.def"
gds = "$flow/results/asap7/body_demod/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "918.58" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.3's power goal: the standard cells' share of the workload's power at TT
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.3

# Each macro is clocked only in the cycles that access it, so its view gives 0.43 to 0.49 mW in the
# workload (0.29 to 0.35 internal, 0.129 leakage). The drop analysis charges each SRAM at least 3 mW,
# so 2.574 mW is added to each, 3 mW less the least-loaded instance's own figure.
[power]
macro_mw.fakeram7_128x64 = 2.574

# the SRAMs' own workload power, the sign-off figure less what the drop analysis adds, against release
# 1.4's 24.35 mW for eight free-running SRAMs
[[goal]]
figure = "sram_workload_power_mw"
value = "macro_power_mw - 16 * 2.574"
max = 24.35
