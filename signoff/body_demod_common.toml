# scan, allowed items, crossings and workload, the same in every layout and speed grade

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after the first global placement"

# The spare cells (spare_*) are tied off, and their flops feed only scan inputs, which scan_en = 0 holds
# unread; the structure and equivalence checks find nothing to list for them, so they have no entry here.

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

# the APB reset pin, an asynchronous input; test_mode = 0 closes the reset bypass, so in the functional mode it
# reaches only its two synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_apb_n"]
to = ["control_crossing.source_reset_sync.meta"]
modes = ["func"]
reason = "the APB reset pin seen from the core, through the handshake's two-flop synchroniser that the core reset clears"

# The first stage of the APB reset synchronizer also ends the reset one cycle early for apb_pready, so it fits
# neither the synchroniser nor the reset scheme. The pin is low for at least four clk_apb cycles with both
# clocks running, so the stage settles long before the second stage and the ready logic use it.
[[crossing]]
scheme = "other"
from = ["rst_apb_n"]
to = ["apb_reset.released_first"]
modes = ["func"]
reason = "APB reset synchroniser, whose first stage also times apb_pready's first cycle after reset"

# In shift mode test_mode hands the pin through the bypass cells to the APB flops and clock gates. That mode
# only shifts the chains and is not searched for crossings, so those paths need no entry; the shift
# constraints bound them by the same 800 ps.

[power]
workload = "test=workload"
