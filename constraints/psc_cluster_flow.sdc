source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk]

# clk_ctl
# the control clock is clk passed on alternate cycles by the gate in clk_rst, so it is generated on that gate's output
set ctl_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  if {[string match u_clk_rst* [get_full_name $cell]]} {
    lappend ctl_gates $cell
  }
}
if {[llength $ctl_gates] != 1} {
  error "expected one clock gate under u_clk_rst, found [llength $ctl_gates]"
}
set ctl_pin [get_pins -of_objects $ctl_gates -filter "direction == output"]
create_generated_clock -name clk_ctl -source [get_ports clk] -edges {1 2 5} $ctl_pin

# axil_clk
# the AXI4-Lite partner is clocked by the forwarded control clock, so the output port carries a generated clock
create_generated_clock -name axil_clk -source $ctl_pin -master_clock clk_ctl -divide_by 1 [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# the cluster's timing views are written without a driver on clk, because write_timing_model adds it to every arc
if {![info exists ::env(PSC_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]
# the resizer checks no slew at a port unless it is given a limit, and the result pins stand 300 um from their
# registers
set_max_transition 320 [all_outputs]

set outside [at_mean_arrival clk_core]

# reset
# rst_n may be asserted asynchronously and enters a two-flop synchronizer, so it has a delay bound and no hold check
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# job stream
# the flow meets the late change's 0.50 ns here, which sign-off's 0.40 ns then checks with margin
set_input_delay {*}$outside -max 500 [get_ports {job_tvalid job_tdata*}]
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

# test controls
# scan_en and test_mode are left free so that shift paths get hold repair along with the functional ones.
# both are static in every sign-off mode, so they get the whole cycle to reach the scan flops and clock gates.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
