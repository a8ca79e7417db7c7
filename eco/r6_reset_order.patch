diff -ru a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc	2026-12-21 09:32:18.424734653 +0000
+++ b/constraints/func.sdc	2026-12-21 09:47:39.890253990 +0000
@@ -88,14 +88,26 @@
 set_output_delay {*}$apb_outside -max 4000.0 $apb_out
 set_output_delay {*}$apb_outside -min 0.0 $apb_out
 
-# APB reset and the APB scan chain, at 40% of the period
+# the APB scan chain, at 40% of the period
 set apb_share [expr {ceil(0.40 * $apb_period * 10.0) / 10.0}]
-set apb_test_in [get_ports {rst_apb_n scan_in[15]}]
+set apb_test_in [get_ports {scan_in[15]}]
 set_input_delay {*}$apb_outside -max $apb_share $apb_test_in
 set_input_delay {*}$apb_outside -min 0.0 $apb_test_in
 set_output_delay {*}$apb_outside -max $apb_share [get_ports {scan_out[15]}]
 set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]
 
+# The APB reset pin is synchronized into both clocks, so it is an asynchronous input. Its paths into the
+# two synchronizers' first stages get the crossings' bound and no hold check.
+set_max_delay 900.0 -from [get_ports rst_apb_n]
+set_false_path -hold -from [get_ports rst_apb_n]
+# Its other paths pass the reset bypass of test mode, which test_mode = 0 closes, although the gates that
+# merge the bypass with the synchronized reset keep their timing arcs.
+set apb_bypassed [get_pins -quiet */ENA]
+foreach register [all_registers -clock clk_apb] {
+  if {![string match apb_reset.rst_first* [get_full_name $register]]} { lappend apb_bypassed $register }
+}
+set_false_path -setup -from [get_ports rst_apb_n] -to $apb_bypassed
+
 # clock crossings
 # the APB-to-core handshake holds its data until the synchronized request arrives, so only the bus skew needs a bound
 set_max_delay 900.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
diff -ru a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc	2026-12-21 09:32:18.424774007 +0000
+++ b/constraints/shift.sdc	2026-12-21 09:47:39.890647448 +0000
@@ -43,13 +43,25 @@
 set_output_delay {*}$core_outside -min 0.0 $core_out
 
 # APB ports and the APB scan chain
-set apb_in [get_ports {rst_apb_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
+set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
 set_input_delay {*}$apb_outside -max 2000.0 $apb_in
 set_input_delay {*}$apb_outside -min 0.0 $apb_in
 set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
 set_output_delay {*}$apb_outside -max 2000.0 $apb_out
 set_output_delay {*}$apb_outside -min 0.0 $apb_out
 
+# The APB reset pin is synchronized into both clocks, so it is an asynchronous input. Its paths into the
+# two synchronizers' first stages get the crossings' bound and no hold check.
+set_max_delay 900.0 -from [get_ports rst_apb_n]
+set_false_path -hold -from [get_ports rst_apb_n]
+# Its other paths pass the reset bypass into the APB flops' data and clock enables, which carry nothing
+# while scan_en = 1 shifts every flop and opens every clock gate.
+set apb_bypassed [get_pins -quiet */ENA]
+foreach register [all_registers -clock clk_apb] {
+  if {![string match apb_reset.rst_first* [get_full_name $register]]} { lappend apb_bypassed $register }
+}
+set_false_path -setup -from [get_ports rst_apb_n] -to $apb_bypassed
+
 # clock crossings
 # no chain crosses a clock domain, and the functional handshakes keep the same bound as in the functional mode
 set_max_delay 900.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
diff -ru a/rtl/body_demod.sv b/rtl/body_demod.sv
--- a/rtl/body_demod.sv	2026-12-21 09:27:05.478551343 +0000
+++ b/rtl/body_demod.sv	2026-12-21 09:27:08.777359464 +0000
@@ -347,6 +347,7 @@
     .taken       (apb_taken),
     .clk_core    (clk_core),
     .rst_core    (rst_core),
+    .source_reset_n (rst_apb_n),
     .target_data (config_word),
     .target_load (config_load)
   );
diff -ru a/rtl/cdc_apb_to_core.sv b/rtl/cdc_apb_to_core.sv
--- a/rtl/cdc_apb_to_core.sv	2026-12-21 09:27:05.478501740 +0000
+++ b/rtl/cdc_apb_to_core.sv	2026-12-21 09:27:08.777155001 +0000
@@ -10,6 +10,7 @@
 
   input  logic             clk_core,
   input  logic             rst_core,
+  input  logic             source_reset_n,
   output logic [WIDTH-1:0] target_data,
   output logic             target_load
 );
@@ -67,11 +68,30 @@
     .q   (request_synced)
   );
 
+  // the apb reset pin, synchronized; both stages clear with the core reset
+  logic source_released_first;
+  logic source_released;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      source_released_first <= 1'b0;
+      source_released <= 1'b0;
+    end else begin
+      source_released_first <= source_reset_n;
+      source_released <= source_released_first;
+    end
+  end
+
+  // The core side stands still until the apb reset pin is seen released, because before the apb side
+  // has taken its reset the request is unknown. The acknowledge is held rather than dropped, so that
+  // a short apb reset during a transfer cannot make the core load the same word twice.
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       acknowledge <= 1'b0;
       target_load <= 1'b0;
       target_data <= TARGET_RESET;
+    end else if (!source_released) begin
+      target_load <= 1'b0;
     end else begin
       target_load <= request_synced && !acknowledge;
       if (request_synced && !acknowledge) begin
diff -ru a/tests/units/cdc_harness.sv b/tests/units/cdc_harness.sv
--- a/tests/units/cdc_harness.sv	2026-12-21 09:27:24.904847995 +0000
+++ b/tests/units/cdc_harness.sv	2026-12-21 09:27:25.043299270 +0000
@@ -50,6 +50,7 @@
     .taken       (taken),
     .clk_core    (clk_core),
     .rst_core    (rst_core),
+    .source_reset_n (!rst_apb),
     .target_data (applied),
     .target_load (applied_load)
   );
