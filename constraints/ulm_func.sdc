# ulm functional mode, times in ps and loads in fF

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional operation. Holding scan_en low selects the
# functional input of every scan flop and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank macro has a typical view only, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port delays count from the registers' mean clock arrival once the tree is built.
set outside [at_mean_arrival clk]

# operand collectors, north edge
set_input_delay {*}$outside -max 375 [get_ports -filter "direction == input" oc_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" oc_*]
set_output_delay {*}$outside -max 375 [get_ports -filter "direction == output" oc_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" oc_*]

# load-store unit, south edge
set_input_delay {*}$outside -max 420 [get_ports -filter "direction == input" lsu_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" lsu_*]
set_output_delay {*}$outside -max 420 [get_ports -filter "direction == output" lsu_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" lsu_*]

# dispatcher, west edge
set_input_delay {*}$outside -max 470 [get_ports -filter "direction == input" disp_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" disp_*]
set_output_delay {*}$outside -max 470 [get_ports -filter "direction == output" disp_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" disp_*]

# L2, east edge
set_input_delay {*}$outside -max 515 [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$outside -max 515 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" l2_*]

# reset and test, west edge
set_input_delay {*}$outside -max 470 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
