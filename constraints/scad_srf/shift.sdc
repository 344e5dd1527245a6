create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

source constraints/derates.sdc

# the SCAN instruction holds test mode at 1 (QN at 0), which sends tck to both roots and bypasses the reset synchronizer
set_case_analysis 0 [get_pins {u_tap.test_mode*/QN}]
# synthesis reads this file before the TAP flops exist, so the select pins of the root muxes and the reset bypass are held too
set_case_analysis 1 [get_pins {u_core_clock_mux.u_select/A u_core_clock_mux.u_mux/B2 u_hclk_mux.u_select/A u_hclk_mux.u_mux/B2 u_core_reset_sync.u_select/A u_core_reset_sync.u_mux/B2}]
# the tester holds scan_en high while shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/scad_srf/scan_ports.sdc
