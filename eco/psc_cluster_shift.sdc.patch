--- constraints/psc_cluster_shift.sdc
+++ constraints/psc_cluster_shift.sdc
@@ -32,16 +32,18 @@
 set_false_path -hold -from [get_ports rst_n]
 
 # job stream
-set_input_delay {*}$outside -max 400 [get_ports {job_tvalid job_tdata*}]
+# the inputs take the late change's budget of 0.50 ns outside
+set_input_delay {*}$outside -max 500 [get_ports {job_tvalid job_tdata*}]
 set_input_delay {*}$outside -min 0 [get_ports {job_tvalid job_tdata*}]
 set_output_delay {*}$outside -max 400 [get_ports job_tready]
 set_output_delay {*}$outside -min 0 [get_ports job_tready]
 
 # result stream
+# the outputs take the late change's budget of 0.55 ns outside
 set res_outputs [get_ports {res_tvalid res_tdata* res_tlast}]
 set_input_delay {*}$outside -max 450 [get_ports res_tready]
 set_input_delay {*}$outside -min 0 [get_ports res_tready]
-set_output_delay {*}$outside -max 450 $res_outputs
+set_output_delay {*}$outside -max 550 $res_outputs
 set_output_delay {*}$outside -min 0 $res_outputs
 
 # axi4-lite on axil_clk
