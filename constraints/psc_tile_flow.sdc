source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram macros come with a typical view only, so their cells carry 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# the block's timing views are written without a driver on clk, because write_timing_model adds it to every arc
if {![info exists ::env(PSC_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk_core]

# cfg interface
set cfg_inputs [get_ports {rst_n tile_id* cfg_valid cfg_op* cfg_addr* cfg_data*}]
set_input_delay {*}$outside -max 700 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 700 [get_ports {cfg_seeded cfg_busy}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_seeded cfg_busy}]

# path interface
set path_outputs [get_ports {path_valid path_x_fine* path_x_coarse* path_ko_fine path_ko_coarse}]
set_input_delay {*}$outside -max 700 [get_ports path_credit]
set_input_delay {*}$outside -min 0 [get_ports path_credit]
set_output_delay {*}$outside -max 700 $path_outputs
set_output_delay {*}$outside -min 0 $path_outputs

# scan chains
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test controls
# scan_en and test_mode are left free so that shift paths get hold repair along with the functional ones.
# both are static in every sign-off mode, so they get the whole cycle to reach the scan flops and clock gates.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
