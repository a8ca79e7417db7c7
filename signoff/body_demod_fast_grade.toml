include = ["signoff/body_demod_fast_grade.limits.toml", "signoff/body_demod_common.toml", "signoff/body_demod_layout.toml", "signoff/body_demod_power.toml"]
# equal to design.json but for the clk_core period, so that the workload runs at 1,209.6 MHz
design = "design_fast_grade.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "826.72" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

