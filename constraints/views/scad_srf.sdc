# The top's timing views serve the chip in all four modes, so this file holds nothing by case
# analysis: test mode, BIST select, scan_en and scan_in are free, each root passes its
# functional clock and tck, and the views carry the scan arcs (scan_in and scan_en to the
# flops, tck to scan_out) beside the functional ones. The flow reads this file only to write
# the views, never to time the top.
source constraints/scad_srf/clocks.sdc
source constraints/derates.sdc

# The bus root takes the core tree only in test mode, when that tree carries tck, and both roots
# share one select, so core_clk never reaches the bus registers.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins u_hclk_mux.u_mux/B1]

source constraints/scad_srf/ports.sdc
source constraints/scad_srf/crossings.sdc

# scan ports on tck, as the scan modes time them
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$test -max 8000 $scan_inputs
set_input_delay {*}$test -min 0 $scan_inputs
set_output_delay {*}$test -max 8000 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[*]}]
