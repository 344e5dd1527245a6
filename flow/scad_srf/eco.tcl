source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/eco.tcl

read_db $build/5_route.odb
set_mode func
set_opt_config -area_per_period 20 -close_reachable 1
set ::clock_tree_built 1
read_functional_mode
add_shift_mode
set_asap7_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
set trial [expr {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)}]
set congestion [expr {$trial ? "-allow_congestion" : ""}]

# Extraction drops the router's patches from the database, so each round's files are
# written ahead of it. The round with the best setup at SS becomes the ECO's result, which
# the Vt recovery stage then turns into the final files.
set final_files {.odb .def .v _pwr.v}
proc write_round {round} {
    write_db $::build/6_round$round.odb
    write_def $::build/6_round$round.def
    write_verilog $::build/6_round$round.v
    write_verilog -include_pwr_gnd $::build/6_round${round}_pwr.v
}
proc keep_round {round} {
    foreach suffix $::final_files {
        file copy -force $::build/6_round$round$suffix $::build/6_eco$suffix
    }
    puts "eco: the ECO's files are those of round $round"
}
write_round 0

set rules $::platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corner_slacks {ss ff shift_ss shift_ff}
set best_round 0
proc hold_met {} {
    expr {[worst_slack ss min] >= 0 && [worst_slack ff min] >= 0
          && [worst_slack shift_ss min] >= 0 && [worst_slack shift_ff min] >= 0}
}
set best_setup [expr {[hold_met] ? [worst_slack ss max] : -1e9}]

# The sign-off's timer read the stream input paths 5.4 ps worse than the flow did (run r09),
# so rounds go on until setup keeps a margin.
set setup_target 6.0
proc timing_fails {} {
    expr {[worst_slack ss max] < $::setup_target || ![hold_met]}
}

proc router_violations {report} {
    report_router_violations $report
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $violations
}

# Hold repair sees every scene at once, and where the modes' clock arrivals differ it can leave
# a chain longer than any scene needs: on run r12's top, thirteen hold buffers stood on a stream
# input path that missed setup at SS by 5.5 ps while it kept 59 ps of hold at FF. The input
# delays count from a register at the mean clock arrival, which shares no path with the capturing
# register's clock that could win back the derate, so these paths need about 57 ps of hold delay
# at FF in the functional and the scan modes alike, and the repair before routing left some 30 ps
# more. On each path within the trim window of the setup target, hold buffers (named hold*) are
# taken out one at a time, in path order, while in every loaded scene the hold slack through the
# buffer, less the buffer's own delay there, keeps the margin. The slacks are read afresh after
# each removal. The joined net has no parasitics until it is routed again, so its driver is read
# faster than it will be, which only lowers the hold slack that the next buffer sees. The round's
# routed and extracted result is kept only if hold is met in every scene.
proc hold_buffers_on_path {path} {
    set buffers {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^(hold[0-9]+)/Y$} $name -> inst]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

# hold slack through a buffer less its own delay, the least over the scenes
proc hold_left_without {name scenes} {
    set least ""
    foreach scene $scenes {
        set path [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/Y]]
        if {$path eq ""} {
            continue
        }
        set input ""
        set output ""
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            if {$pin eq "$name/A"} {
                set input [get_property $point arrival]
            } elseif {$pin eq "$name/Y"} {
                set output [get_property $point arrival]
            }
        }
        if {$input eq "" || $output eq ""} {
            return ""
        }
        set left [expr {[get_property $path slack] - ($output - $input)}]
        if {$least eq "" || $left < $least} {
            set least $left
        }
    }
    return $least
}

proc trim_hold_chains {scene target window margin scenes} {
    set block [ord::get_db_block]
    set removed 0
    set paths [find_timing_paths -path_delay max -scenes $scene -slack_max [expr {$target + $window}] \
                   -group_path_count 2000 -endpoint_path_count 1]
    set endpoints [lmap path $paths {get_property $path endpoint}]
    foreach endpoint $endpoints {
        set path [find_timing_paths -path_delay max -scenes $scene -to $endpoint]
        if {$path eq "" || [get_property $path slack] >= $target + $window} {
            continue
        }
        foreach name [hold_buffers_on_path $path] {
            if {[$block findInst $name] eq "NULL"} {
                continue
            }
            set left [hold_left_without $name $scenes]
            if {$left eq "" || $left < $margin} {
                break
            }
            remove_buffers $name
            incr removed
            set now [find_timing_paths -path_delay max -scenes $scene -to $endpoint]
            puts [format "eco: %s off the path to %s (hold left without it %.2f ps; setup now %.2f)" \
                $name [get_full_name $endpoint] $left [get_property $now slack]]
        }
    }
    puts "eco: $removed hold buffers taken off paths within $window ps of the $target ps setup target at $scene"
    return $removed
}

# repair on the routed cells
# A trial layout does not route cleanly, so it gets no rounds.
set rounds [expr {$trial ? 0 : 3}]
set round 0
while {[timing_fails] && $round < $rounds} {
    incr round
    set before [cell_snapshot]
    remove_fillers
    global_route -start_incremental

    trim_hold_chains ss $setup_target 60.0 5.0 {ss ff shift_ss shift_ff}
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin [expr {$setup_target + 2}]
    repair_timing -hold -hold_margin 2
    buffer_bare_ports BUFx2_ASAP7_75t_R

    # only new, resized and reconnected cells move, so the others keep their wires
    lock_cells $before
    detailed_placement
    unlock_cells $before

    set touched [touched_nets $before]
    puts "eco round $round: [llength $touched] routed nets to route again"
    foreach net $touched {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental {*}$congestion
    detailed_route -output_drc $build/6_final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
    set violations [router_violations $build/6_final_drc.rpt]

    # The router stops once its count no longer falls, which can leave a few dozen faults at
    # the west strip's pins. Each further call starts from those wires, and on the first
    # rebuilt top the third call cleared them.
    set calls 1
    set last [expr {$violations + 1}]
    while {$violations > 0 && $violations < $last && $calls < 5} {
        set last $violations
        detailed_route -output_drc $build/6_final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
            -verbose 1
        set violations [router_violations $build/6_final_drc.rpt]
        incr calls
    }

    # a round that the router leaves unclean is dropped, and the files of the round before stand
    if {$violations > 0 && !$trial} {
        puts "eco round $round: dropped, as the router left it unclean"
        file copy -force $build/6_final_drc.rpt $build/6_final_dropped_drc.rpt
        set channel [open $build/6_final_drc.rpt w]
        close $channel
        break
    }

    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    write_round $round

    extract_parasitics -ext_model_file $rules -for_timing
    report_corner_slacks {ss ff shift_ss shift_ff}
    if {[worst_slack ss max] > $best_setup && [hold_met]} {
        set best_round $round
        set best_setup [worst_slack ss max]
    }
}
keep_round $best_round
foreach round {0 1 2 3} {
    foreach suffix $final_files {
        file delete $build/6_round$round$suffix
    }
}

# reports
report_design_area
report_hold_buffers
report_clock_tree {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators
