proc slacks_of {text} {
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)(\s+\(VIOLATED\))?\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

proc worst_slack {scene delay} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -format slack_only
    }
    set slacks [slacks_of $text]
    if {![llength $slacks]} {
        error "no $delay paths in scene $scene"
    }
    tcl::mathfunc::min {*}$slacks
}

# setup at SS, hold at SS and FF
proc timing_met {} {
    expr {[worst_slack ss max] >= 0 && [worst_slack ss min] >= 0 && [worst_slack ff min] >= 0}
}

# worst and total negative slack of setup and hold, one corner at a time
proc report_corner_slacks {scenes} {
    foreach scene $scenes {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $scene -format end -slack_max 0 \
                    -group_path_count 1000000
            }
            set failing [slacks_of $text]
            set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0}]
            puts [format "slack %s %s: wns %.2f tns %.2f failing %d" $scene $check \
                [worst_slack $scene $delay] $tns [llength $failing]]
        }
    }
}

proc report_clock_tree {scenes} {
    foreach scene $scenes {
        report_clock_latency -scenes $scene
        report_clock_skew -scenes $scene
        foreach clock [all_clocks] {
            puts [format "clock %s at %s: mean register arrival %.1f" [get_name $clock] $scene \
                [mean_clock_arrival [get_name $clock] $scene]]
        }
    }
}

proc report_router_violations {file} {
    if {![file exists $file]} {
        error "the router wrote no report to $file"
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "router violations: $count, listed in $file"
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] * 1e-6}
}

# hold buffers against the area of all standard cells, taps and fill left out
proc report_hold_buffers {} {
    set cells 0.0
    set hold 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set area [master_area $master]
        set cells [expr {$cells + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    puts [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
        $count $hold [expr {100 * $hold / $cells}] $cells]
}

# longest chain of hold buffers in front of each macro input
proc report_macro_hold_buffers {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set length 0
            set driver [net_driver $net]
            while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
                incr length
                set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
            }
            dict incr chains $length
        }
    }
    puts "macro inputs by hold buffers in front: [lsort -integer -stride 2 $chains]"
}
