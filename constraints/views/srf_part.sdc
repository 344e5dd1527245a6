# The partition's timing views serve the top in all four modes, so this file holds nothing
# by case analysis: test mode, scan_en, scan_in and bist_start are free, and the views carry
# the scan arcs (scan_in and scan_en to the flops, core_clk and test mode to scan_out)
# beside the functional ones. The top's constraints of each mode hold these pins as that
# mode does. The flow reads this file only to write the views, never to time the partition.
create_clock -name core_clk -period 689.655 [get_ports core_clk]
set_clock_uncertainty -setup 20.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/derates.sdc
source constraints/srf_part/macros.sdc
source constraints/srf_part/core_ports.sdc

# the scan ports, on the same clock, so that each of them has an arc in the views
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 206.9 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 206.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
