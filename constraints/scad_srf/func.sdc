source constraints/scad_srf/clocks.sdc
source constraints/derates.sdc

# test mode and BIST select are TAP flops with only a QN output, so QN at 1 holds each of them at 0
set_case_analysis 1 [get_pins {u_tap.test_mode*/QN}]
# synthesis reads this file before the TAP flops exist, so the select pins of the root muxes and the reset bypass are held too
set_case_analysis 0 [get_pins {u_core_clock_mux.u_select/A u_core_clock_mux.u_mux/B2 u_hclk_mux.u_select/A u_hclk_mux.u_mux/B2 u_core_reset_sync.u_select/A u_core_reset_sync.u_mux/B2}]
set_case_analysis 1 [get_pins {u_tap.bist_select*/QN}]
# scan_en is held low outside the scan modes
set_case_analysis 0 [get_ports scan_en]
# scan_in is read only while scan_en is high, so it is held to keep the unselected scan paths out of this mode
set_case_analysis 0 [get_ports {scan_in[*]}]
# each partition ANDs its scan outputs with test mode, so they are 0 while test mode is 0; the
# partitions' views carry no cell function to pass that constant on, so it is set on their pins
set_case_analysis 0 [get_pins {u_part*/scan_out[*]}]

source constraints/scad_srf/ports.sdc
source constraints/scad_srf/crossings.sdc
