set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

set test_inputs [get_ports {core_rst_n hresetn trst_n tms tdi scan_in[*]
    s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$test -max 8000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 8000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]
