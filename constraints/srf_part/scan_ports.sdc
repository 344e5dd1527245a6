set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 160 [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

set test_inputs [get_ports {rst_n in_data[*] in_header in_last in_valid out_ready bist_start scan_in[*]}]
set test_outputs [all_outputs]
set_input_delay {*}$test -max 8000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 8000 $test_outputs
set_output_delay {*}$test -min 0 $test_outputs
