create_clock -name core_clk -period 689.655 [get_ports core_clk]
set_clock_uncertainty -setup 20.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/derates.sdc
source constraints/srf_part/macros.sdc

# the run uses the functional clock, so the top holds test mode and scan_en at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_in is read only while scan_en is high, so it is held to keep the unselected scan paths out of this mode
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/srf_part/core_ports.sdc
