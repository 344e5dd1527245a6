set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 160 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# dispatch and readout links
set link_inputs [get_ports {in_data[*] in_header in_last in_valid out_ready}]
set link_outputs [get_ports {in_ready out_data[*] out_last out_valid}]
set_input_delay {*}$core -max 206.9 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 206.9 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# reset stage, status and bist
set control_inputs [get_ports {rst_n bist_start}]
set control_outputs [get_ports {status_phase[*] status_sample status_error bist_done bist_fail}]
set_input_delay {*}$core -max 206.9 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 206.9 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs
