# body_demod at the faster speed grade, clk_core at 1,209.6 MHz, 160 times the symbol rate
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3

# signal and supply layers, m8 and m9 belong to the chip grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.8             # crossings and asynchronous inputs, below one clk_core period

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.82672
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface, functional mode, in ns as at 1,088.64 MHz
[[timing.port]]
name = "thru_in_*"
modes = ["func"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "thru_out_*"
modes = ["func"]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "chv_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "car_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "si_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# body latency within 3 x 3780 / L + 4100 cycles
[[goal]]
figure = "body_latency_slack_cycles"
value = "3 * 3780 / bench_lanes + 4100 - bench_body_cycles"
min = 0

# one body every 12,600 cycles for 48 channels
[[goal]]
figure = "bench_body_interval"
max = 12600

# outline at rtl freeze: 239.76 x 159.84 um, 3:2 from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 38324
