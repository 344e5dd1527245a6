# the top's root mux sends tck into core_clk in the scan modes
create_clock -name tck -period 20000 [get_ports core_clk]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

source constraints/derates.sdc
source constraints/srf_part/macros.sdc

# the TAP holds test mode high and the tester drops scan_en for the capture pulse
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/srf_part/scan_ports.sdc
