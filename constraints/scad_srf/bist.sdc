source constraints/scad_srf/clocks.sdc
source constraints/derates.sdc

# test mode is a TAP flop with only a QN output, so QN at 1 holds it at 0 and the roots pass the functional clocks
set_case_analysis 1 [get_pins {u_tap.test_mode*/QN}]
# the BIST instruction holds BIST select at 1, QN at 0
set_case_analysis 0 [get_pins {u_tap.bist_select*/QN}]
# scan_en is held low outside the scan modes
set_case_analysis 0 [get_ports scan_en]
# scan_in is read only while scan_en is high, so it is held to keep the unselected scan paths out of this mode
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/scad_srf/ports.sdc
source constraints/scad_srf/crossings.sdc
