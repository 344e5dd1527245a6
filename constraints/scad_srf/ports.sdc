set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival hclk]
set test [at_mean_arrival tck]

# stream input
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core -max 310 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 310 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# stream output
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core -max 275 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 275 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# ahb-lite
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$bus -max 1000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# tap
set_input_delay {*}$test -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0 [get_ports {tdo tdo_en}]

# asynchronous resets
# core_rst_n only enters the two-flop reset synchronizer here, so it is bounded to one core period
set_max_delay -ignore_clock_latency 689.655 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# an input delay of 0 on core_clk gives the synchronizer's first stage a clocked arrival under that bound
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# trst_n clears the TAP at any time, and its release is bounded to half a tck period, the time between the edges the TAP uses
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
