source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/ports.tcl

read_db $build/4_cts.odb
set_mode func
set_opt_config -area_per_period 20 -close_reachable 1
set ::clock_tree_built 1
read_functional_mode
set_asap7_wire_rc

# global route
# M6 is open only on the partitions' reserved tracks and M7 carries the straps, so
# both keep a smaller reserve than the layers below.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# A trial run (ROUTE_TRIAL=1) goes on to detailed routing whatever global routing
# leaves, to show where the router fails. Its layout is no hand-off.
set trial [expr {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)}]
set congestion [expr {$trial ? "-allow_congestion" : ""}]
global_route {*}$congestion -congestion_report_file $build/5_route_congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks {ss ff}

# Repair stops once the global routes leave setup within 60 ps (9% of the period) and hold
# within 40 ps. The ECO stage repairs what is left on the extracted wires: in run r07 it took
# the routed top from -32.6 ps to -0.55 ps in one round. Hold on the stream inputs is the loose
# bound: the 5% derates on a 470 ps tree at FF open a 50 ps window against the mean arrival
# that the input budgets count from, and global routes judge the clock wires worse than
# extraction does.
set setup_floor -60
set hold_floor -40
proc within_floors {} {
    expr {[worst_slack ss max] >= $::setup_floor && [worst_slack ss min] >= $::hold_floor
          && [worst_slack ff max] >= $::setup_floor && [worst_slack ff min] >= $::hold_floor}
}

# repair on the global routes, two rounds and up to two more while a round still gains
set before [worst_slack ss max]
foreach round {1 2 3 4} {
    if {$round > 2 && ([within_floors] || [worst_slack ss max] <= $before)} {
        break
    }
    set before [worst_slack ss max]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup
    repair_timing -hold -hold_margin 5
    # Ports that hold repair left bare get a buffer of their own here. Given before the
    # tree, as in the partition, it came to stand behind the hold chains of the stream
    # inputs and cost their setup 30 to 40 ps at SS, which three ECO rounds did not win
    # back (-15.7 ps).
    buffer_bare_ports BUFx2_ASAP7_75t_R
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt

    estimate_parasitics -global_routing
    report_corner_slacks {ss ff}
}
report_design_area
report_hold_buffers
report_checks -path_delay max -scenes ss -group_path_count 20 -format end
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 \
    > $build/5_global_route_setup.rpt
# checkpoint for inspection; the global routes themselves are not kept in it
write_db $build/5_global_route.odb

# As in the partition, a timing miss here is reported and routing goes on, since the ECO
# stage and the sign-off judge the routed design. Only overflow stops the run.
if {![within_floors]} {
    puts [format "global route misses timing: setup %.2f ps at ss, hold %.2f ps, detailed routing goes on" \
        [worst_slack ss max] [expr {min([worst_slack ss min], [worst_slack ff min])}]]
}

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
report_router_violations $build/5_route_drc.rpt

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $build/5_route.odb
write_def $build/5_route.def

# timing on the extracted wires
add_shift_mode
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
report_corner_slacks {ss ff shift_ss shift_ff}
report_clock_tree {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators
