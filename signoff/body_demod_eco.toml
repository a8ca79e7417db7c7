include = ["signoff/body_demod.limits.toml", "signoff/body_demod_power.toml"]
name = "body_demod_eco"
design = "$eco/design.json"

# the metal-only fix of the reset order on the signed-off base layout; make eco builds the fixed sources and
# layout, and a run in other folders gives -D flow=FOLDER -D eco=FOLDER
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/body_demod.v"
def = "$flow/results/asap7/body_demod/eco/6_final.def"
gds = "$flow/results/asap7/body_demod/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["$eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/src/constraints/shift.sdc"]

# base layers, clock tree, pins and outline as in the base layout; only wires and vias change
[frozen]
start = "$flow/results/asap7/body_demod/base/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change: spare cells of the base are rewired, nothing is added, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after the first global placement"

# the register fields sit in bits 5:0, so no register reads the upper write data
[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL, CHAN_COUNT and CLEAR have fields in apb_pwdata[5:0] only"

# handshakes between clk_core and clk_apb
[[crossing]]
scheme = "synchroniser"
from = ["control_crossing.acknowledge", "control_crossing.request", "status_crossing.acknowledge", "status_crossing.request"]
reason = "request and acknowledge of the two handshakes, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["status_crossing.held"]
to = ["status_crossing.target_data"]
reason = "held status word, loaded in the APB domain when the synchronised request arrives and unchanged until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["control_crossing.held"]
to = ["control_crossing.target_data"]
reason = "held control word, loaded in the core domain when the synchronised request arrives and unchanged until it is acknowledged"

# the APB reset pin, timed as an asynchronous input by a maximum delay; its new path is the two-stage
# synchronizer into clk_core that the fix builds from spare flops, cleared by the core reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_apb_n"]
to = ["spare_*_flop*"]
modes = ["func"]
reason = "the APB reset pin seen from the core, through two flops that the core reset clears"

# The APB reset synchronizer's first stage also ends the APB reset one cycle early for apb_pready, so it
# fits neither the synchronizer nor the reset scheme. The pin is low for at least four clk_apb cycles and
# both clocks run meanwhile, so the stage settles long before the second stage and the ready output use it.
[[crossing]]
scheme = "other"
from = ["rst_apb_n"]
to = ["apb_reset.rst_first"]
modes = ["func"]
reason = "APB reset synchronizer, whose first stage also times apb_pready's first cycle after reset"

# Synthesis merged the reset bypass of test mode with the synchronized APB reset in the gates before the APB
# flops and clock gates, so the pin keeps a structural path to them, which test_mode = 0 closes in this mode.
[[crossing]]
scheme = "other"
from = ["rst_apb_n"]
modes = ["func"]
reason = "reset bypass of test mode, merged into the APB flops' reset gates and closed by test_mode = 0"

# in shift mode test_mode hands the pin straight to the APB flops, as the tester drives it
[[crossing]]
scheme = "other"
from = ["rst_apb_n"]
modes = ["shift"]
reason = "reset bypass of test mode; the tester holds the pin through each shift"

# feed points in signoff/body_demod_power.toml; the SRAM view alone gives 3.03 to 3.14 mW an instance in the
# workload (2.896 internal, 0.129 leakage, 0.007 to 0.115 switching), so nothing is added to reach 3 mW: the
# difference, -0.083 mW on average, is below the zero that power.macro_mw may not reach
[power]
workload = "test=workload"
