create_clock -name core_clk -period 689.655 [get_ports core_clk]
set_clock_uncertainty -setup 20.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/derates.sdc
source constraints/srf_part/macros.sdc

# the top holds test mode and scan_en at 0 outside the scan modes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_in is read only while scan_en is high, so it is held to keep the unselected scan paths out of this mode
set_case_analysis 0 [get_ports {scan_in[*]}]
# BIST select is 0 in this mode, so the top never pulses bist_start
set_case_analysis 0 [get_ports bist_start]

source constraints/srf_part/core_ports.sdc
