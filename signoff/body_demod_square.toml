include = ["signoff/body_demod.limits.toml", "signoff/body_demod_common.toml", "signoff/body_demod_square_layout.toml", "signoff/body_demod_square_power.toml"]
# equal to design.json but for the layout's configuration
design = "design_square.json"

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

# the SRAMs' own workload power, the sign-off figure less what the drop analysis adds, as in the base
[[goal]]
figure = "sram_workload_power_mw"
value = "macro_power_mw - 8 * 2.222"
max = 8.0
