--- a/constraints/are_top_ports.sdc
+++ b/constraints/are_top_ports.sdc
@@ -11,13 +11,14 @@
 set core [at_mean_arrival core_clk]
 set fab [at_mean_arrival fab_clk]
 
-# core_clk: link receive and transmit, east edge
+# core_clk: link receive on the east edge and link transmit on the west
+# half of the north edge, at the B0 budgets
 set link_inputs [get_ports {lrx_valid lrx_data* ltx_credit}]
 set link_outputs [get_ports {lrx_credit ltx_valid ltx_data*}]
 set_input_delay {*}$core -min 0 $link_inputs
-set_input_delay {*}$core -max 688 $link_inputs
+set_input_delay {*}$core -max 812 $link_inputs
 set_output_delay {*}$core -min 0 $link_outputs
-set_output_delay {*}$core -max 688 $link_outputs
+set_output_delay {*}$core -max 812 $link_outputs
 
 # core_clk: local gradient in and clipped gradient out, west edge
 set stream_inputs [get_ports {gin_valid gin_data* gout_ready}]
