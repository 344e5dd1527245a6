source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/ports.tcl

read_db $build/3_place.odb
read_sdc $func_sdc
free_test_inputs core_clk {scan_en scan_in[*] bist_start} {scan_in[*]}
set_dont_use $dont_use
set_asap7_wire_rc

# port buffers
buffer_bare_ports BUFx2_ASAP7_75t_R
detailed_placement

# register tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set memory_clocks [detach_macro_clocks clk]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew 25

# The memories need 50 ps of hold at every input. Clocking them 60 ps ahead of their
# launching registers at FF covers most of it, and the read path has room to spare.
build_macro_branch $memory_clocks $clock_buffers 60 ff 40
detailed_placement
report_macro_leads $memory_clocks ff

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
free_test_inputs core_clk {scan_en scan_in[*] bist_start} {scan_in[*]}
estimate_parasitics -placement
report_clock_tree {ss ff}

# repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_macro_leads $memory_clocks ff
report_design_area
report_hold_buffers
report_macro_hold_buffers
report_corner_slacks {ss ff}
report_clock_tree {ss ff}
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $build/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout} \
    > $build/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_cts.odb
write_def $build/4_cts.def
