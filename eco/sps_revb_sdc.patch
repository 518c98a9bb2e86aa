--- a/constraints/sps.sdc
+++ b/constraints/sps.sdc
@@ -61,6 +61,10 @@
 set test_controls [get_ports {test_mode scan_en}]
 set core_inputs [get_ports {dd_valid dd_header dd_data[*] cand_ready}]
 set core_outputs [get_ports {dd_ready cand_valid cand_data[*]}]
+# Revision B moves the formatter to the north edge and gives the dedisperser more of
+# the period, so these two groups take budgets of their own in functional mode.
+set dedisperser_inputs [get_ports {dd_valid dd_header dd_data[*]}]
+set formatter_outputs [get_ports {cand_valid cand_data[*]}]
 set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
 set port_outputs [get_ports {reg_ack reg_rdata[*]}]
 
@@ -84,9 +88,11 @@
     set_output_delay {*}$core_clock -max 10.0 [concat $core_outputs $core_chain_out]
     set_output_delay {*}$core_clock -min 0.0 [concat $core_outputs $core_chain_out]
 } else {
-    set_input_delay {*}$core_clock -max 3.1 [concat $core_inputs $test_controls $core_chain_in]
+    set_input_delay {*}$core_clock -max 3.1 [concat [get_ports cand_ready] $test_controls $core_chain_in]
+    set_input_delay {*}$core_clock -max 3.85 $dedisperser_inputs
     set_input_delay {*}$core_clock -min 0.0 [concat $core_inputs $test_controls $core_chain_in]
-    set_output_delay {*}$core_clock -max 3.5 [concat $core_outputs $core_chain_out]
+    set_output_delay {*}$core_clock -max 3.5 [concat [get_ports dd_ready] $core_chain_out]
+    set_output_delay {*}$core_clock -max 4.2 $formatter_outputs
     set_output_delay {*}$core_clock -min 0.0 [concat $core_outputs $core_chain_out]
 }
 
