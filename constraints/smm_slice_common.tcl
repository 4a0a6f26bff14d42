# ports of the slice, shared by both modes; units ps and fF

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# outer edge: shader core and depth-test unit
# The hold budget of the outer inputs is 20 ps below the mean arrival, since
# flat timing at FF found them 8.5 ps short at 0 (the one rebudget).
set outer_inputs [get_ports {export_valid export_data[*] retire_ready}]
set outer_outputs [get_ports {export_ready export_alloc retire_valid retire_data[*]}]
set_input_delay {*}$outside -max 450 $outer_inputs
set_input_delay {*}$outside -min -20 $outer_inputs
set_output_delay {*}$outside -max 450 $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs

# spine edge: stations beside the slice
set spine_inputs [get_ports {rst_n alloc_valid alloc_data[*] cfg_depth_min[*] cfg_depth_max[*] cfg_kill_enable}]
set spine_outputs [get_ports {alloc_credit stat_retired[*] stat_killed[*] stat_error}]
set_input_delay {*}$outside -max 350 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 350 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# writeback bus: neighbouring slice stations across the channel
set bus_inputs [get_ports {wb_in_valid wb_in_data[*]}]
set bus_outputs [get_ports {wb_out_valid wb_out_data[*]}]
set_input_delay {*}$outside -max 520 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 520 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 350 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
