source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/ports.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
free_test_inputs core_clk {scan_en scan_in[*] bist_start} {scan_in[*]}
set_dont_use $dont_use
set_asap7_wire_rc

# global route
# M6 already keeps every third track for the top and loses more under the straps,
# so it gets a smaller reserve than the layers below.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.1
global_route -congestion_report_file $build/5_route_congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks {ss ff}

# Repair runs up to three times, because the sizing and detours of one round move
# the slack of the other check. Sign-off reads slews on the long scan enable nets up
# to 10% above this flow's extraction, so a fifth of each slew limit is kept in hand.
foreach round {1 2 3} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup
    repair_timing -hold -hold_margin 5
    buffer_bare_ports BUFx2_ASAP7_75t_R
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt

    estimate_parasitics -global_routing
    report_corner_slacks {ss ff}
    if {[timing_met]} {
        break
    }
}
report_design_area
report_hold_buffers

# A timing miss here is reported and routing goes on, because global routes read
# setup up to 100 ps worse than extraction does and the final stage repairs on
# extracted wires. Only overflow stops the run.
set setup [worst_slack ss max]
set hold [expr {min([worst_slack ss min], [worst_slack ff min])}]
if {$setup < 0 || $hold < 0} {
    puts [format "global route misses timing: setup %.2f ps at ss, hold %.2f ps, detailed routing goes on" \
        $setup $hold]
}

# ASAP7 has no antenna rules, so there is nothing to repair

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -verbose 1
report_router_violations $build/5_route_drc.rpt

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $build/5_route.odb
write_def $build/5_route.def

# timing on the extracted wires
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
report_corner_slacks {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators
