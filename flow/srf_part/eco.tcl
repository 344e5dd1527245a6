source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/eco.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $dont_use
set_asap7_wire_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.1

# Extraction drops the router's patches from the database, so the final files are
# written ahead of it, and again after a repair.
proc write_final {} {
    write_db $::build/6_final.odb
    write_def $::build/6_final.def
    write_verilog $::build/6_final.v
    write_verilog -include_pwr_gnd $::build/6_final_pwr.v
}
write_final

# Setup is judged and repaired with the scan and BIST inputs held as the func constraints
# hold them, as the sign-off does. With them free, the timer read the worst kernel store
# path 8 ps faster, and the ECO left it failing. Hold is judged and repaired with them
# free, so that the shift paths count.
set test_inputs {scan_en scan_in[*] bist_start}
proc hold_test_inputs {} {
    set_case_analysis 0 [get_ports $::test_inputs]
}
proc eco_timing_met {} {
    report_corner_slacks {ss ff}
    set setup [worst_slack ss max]
    free_test_inputs core_clk $::test_inputs {scan_in[*]}
    set hold [expr {min([worst_slack ss min], [worst_slack ff min])}]
    puts [format "eco: setup %.2f ps with the test inputs held, hold %.2f ps with them free" $setup $hold]
    hold_test_inputs
    expr {$setup >= 0 && $hold >= 0}
}

set rules $::platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

# repair of what still fails, on the routed cells
set round 0
while {![eco_timing_met] && $round < 3} {
    incr round
    set before [cell_snapshot]
    remove_fillers
    global_route -start_incremental

    free_test_inputs core_clk $test_inputs {scan_in[*]}
    repair_design -slew_margin 20 -cap_margin 10
    hold_test_inputs
    repair_timing -setup -setup_margin 5
    free_test_inputs core_clk $test_inputs {scan_in[*]}
    repair_timing -hold -hold_margin 2
    buffer_bare_ports BUFx2_ASAP7_75t_R
    hold_test_inputs

    # only new, resized and reconnected cells move, so the others keep their wires
    lock_cells $before
    detailed_placement
    unlock_cells $before

    set touched [touched_nets $before]
    puts "eco round $round: [llength $touched] routed nets to route again"
    foreach net $touched {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build/6_final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
        -verbose 1
    report_router_violations $build/6_final_drc.rpt

    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    write_final

    extract_parasitics -ext_model_file $rules -for_timing
}
eco_timing_met

# reports
report_design_area
report_hold_buffers
report_macro_hold_buffers
report_clock_tree {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators
