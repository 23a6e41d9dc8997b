source /opt/signoff/sdc.tcl

# clk_scan
create_clock -name clk_scan -period 10000 [get_ports clk]

# axil_clk
# the AXI4-Lite partner is clocked by the forwarded clock, which equals clk while test_mode is set
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode
# every scan flop takes SI and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk_scan]

# reset
# rst_n may be asserted asynchronously and enters a two-flop synchronizer, so it has a delay bound and no hold check
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# job stream
set_input_delay {*}$outside -max 400 [get_ports {job_tvalid job_tdata*}]
set_input_delay {*}$outside -min 0 [get_ports {job_tvalid job_tdata*}]
set_output_delay {*}$outside -max 400 [get_ports job_tready]
set_output_delay {*}$outside -min 0 [get_ports job_tready]

# result stream
set res_outputs [get_ports {res_tvalid res_tdata* res_tlast}]
set_input_delay {*}$outside -max 450 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set_output_delay {*}$outside -max 450 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs

# axi4-lite on axil_clk
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay -clock axil_clk -max 900 $axil_inputs
set_input_delay -clock axil_clk -min 0 $axil_inputs
set_output_delay -clock axil_clk -max 900 $axil_outputs
set_output_delay -clock axil_clk -min 0 $axil_outputs

# scan chains
# the chains run straight from the pins to the tiles, so the pins keep most of the cycle for the wires across the cluster
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
