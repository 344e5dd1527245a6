set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set results $::env(RESULTS)
set pending_file $::env(PENDING)
set top scad_srf
set part srf_part

source [file join [file dirname [info script]] .. flow lib asap7.tcl]
set_thread_count $::env(THREADS)

file delete $results
close [open $report w]
set report_channel [open $report a]
puts $report_channel "flat timing of $top, mode $mode, corner $corner"
puts $report_channel "netlists $::env(PART_NETLIST) $::env(TOP_NETLIST)"
puts $report_channel "parasitics $::env(PART_SPEF) $::env(TOP_SPEF)"
puts $report_channel "constraints $::env(SDC)\n"

proc section {title} {
    puts $::report_channel "\n$title\n"
    flush $::report_channel
}

proc pending_row {key} {
    if {![file exists $::pending_file]} {
        return ""
    }
    set channel [open $::pending_file]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[regexp {^\s*([^#\s]\S*)} $row -> pattern] && [string match $pattern $key]} {
            return $pattern
        }
    }
    return ""
}

# a miss stands open under flat_scad_srf_MODE_CORNER_ITEM in the pending list
set failures 0
set rows {}
proc result {verdict item figures note} {
    set key flat_$::top\_$::mode\_$::corner\_$item
    if {$verdict eq "FAIL" && [set row [pending_row $key]] ne ""} {
        set verdict OPEN
        set note [string trim "$note, pending as $row" ", "]
    }
    set line [join [list $verdict $::mode $::corner $item {*}$figures $note] \t]
    lappend ::rows $line
    puts $::report_channel [format "%-4s %-8s %-3s %-12s %s  %s" $verdict $::mode $::corner $item \
        [join $figures " "] $note]
    puts [format "%-4s %-8s %-3s %-12s %s  %s" $verdict $::mode $::corner $item [join $figures " "] $note]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc finish {} {
    close $::report_channel
    set channel [open $::results w]
    puts -nonewline $channel [join $::rows \n]\n
    close $channel
    puts "flat timing $::mode $::corner: $::failures failed"
    exit [expr {$::failures > 0}]
}

# warnings that a command printed, as a list of lines
proc warnings_of {text} {
    regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text
}

proc first_of {warnings} {
    set count [llength $warnings]
    format "(%d warning%s, first: %s)" $count [expr {$count == 1 ? "" : "s"}] [lindex $warnings 0]
}

set no_figures {- - -}

# one corner a session, so that no latency mixes corners
read_asap7_lefs
read_asap7_corners [list $corner]

# both netlists, with the partition kept as a module of the top
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
with_output_to_variable link_text {
    link_design -hier $top
}
section "link"
puts $report_channel $link_text

# Filler, tap and decap cells have no timing view, which is harmless. Any other
# warning can mean a cell without timing or a module left as a black box.
set link_faults {}
foreach line [warnings_of $link_text] {
    if {![regexp {\m(FILLER|TAPCELL|DECAP)\w*_ASAP7} $line]} {
        lappend link_faults $line
    }
}
# each copy of the module is linked under a name of its own (srf_part_u_part1 and so on)
set parts [lmap cell [get_cells -filter "ref_name =~ $part*" *] {get_full_name $cell}]
set flat_parts [lmap name $parts {
    expr {[get_property [get_cells $name] is_hierarchical] ? $name : [continue]}
}]
if {[llength $link_faults] > 0} {
    result FAIL link $no_figures "the netlists do not link cleanly [first_of $link_faults]"
} elseif {[llength $parts] != 6 || [llength $flat_parts] != 6} {
    result FAIL link $no_figures "[llength $flat_parts] of [llength $parts] $part instances linked as modules, 6 expected"
} else {
    result PASS link $no_figures "[join $parts { }] linked as modules"
}

# parasitics of the top, then of each partition at its own path
with_output_to_variable spef_text {
    read_spef -corner $corner $::env(TOP_SPEF)
    foreach instance $flat_parts {
        read_spef -corner $corner -path $instance $::env(PART_SPEF)
    }
    report_parasitic_annotation -report_unannotated
}
section "parasitics"
puts $report_channel $spef_text
set spef_warnings [warnings_of $spef_text]
if {[llength $spef_warnings] > 0} {
    result FAIL parasitics $no_figures "the parasitics disagree with the netlists [first_of $spef_warnings]"
} else {
    result PASS parasitics $no_figures "top and [llength $flat_parts] partition files read without warnings"
}

# constraints against the flat netlist, with port budgets from the built tree
set ::clock_tree_built 1
with_output_to_variable sdc_text {
    read_sdc $::env(SDC)
    # the partition's memories have a typical view only, as in its own sign-off
    source constraints/$part/macros.sdc
}
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival at the registers, and here the partitions'
# registers would move that mean by some 70 ps. Each level's own sign-off judges its ports,
# so this check judges the paths between registers, across the partition boundary too.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
section "constraints"
puts $report_channel $sdc_text
set sdc_warnings [warnings_of $sdc_text]
if {[llength $sdc_warnings] > 0} {
    result FAIL constraints $no_figures "the constraints do not fit the flat netlist [first_of $sdc_warnings]"
} else {
    result PASS constraints $no_figures "[file tail $::env(SDC)] and $part macro derates read without warnings"
}

section "check_setup"
with_output_to_variable setup_text {
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
}
puts $report_channel $setup_text

section "clock latency and skew"
with_output_to_variable clock_text {
    report_clock_latency
    report_clock_skew -setup
    report_clock_skew -hold
}
puts $report_channel $clock_text

# start, end, slack and the clock latencies at launch and capture of each path
# in a json report, in ps; a latency is - for a port
proc json_paths {text} {
    set paths {}
    foreach check [lrange [split [string map [list "\n\{\n  \"type\"" \x01] $text] \x01] 1 end] {
        regexp {"startpoint": "([^"]*)"} $check -> start
        regexp {"endpoint": "([^"]*)"} $check -> end
        regexp {"slack": ([-+0-9.eE]+)} $check -> slack
        set latencies {}
        foreach {first last} {source_clock_path source_path target_clock_path data_arrival_time} {
            set begin [string first "\"$first\"" $check]
            set stop [string first "\"$last\"" $check]
            set arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} [string range $check $begin $stop]]
            if {$begin < 0 || [llength $arrivals] < 4} {
                lappend latencies -
            } else {
                set latency [expr {[lindex $arrivals end] - [lindex $arrivals 1]}]
                lappend latencies [format %.1f [expr {$latency * 1e12}]]
            }
        }
        lappend paths [list [expr {$slack * 1e12}] $start $end {*}$latencies]
    }
    lsort -real -index 0 $paths
}

proc worst_path {args} {
    with_output_to_variable text {
        report_checks {*}$args -group_path_count 1 -format json
    }
    lindex [json_paths $text] 0
}

proc count_violations {delay} {
    with_output_to_variable text {
        report_checks -path_delay $delay -slack_max 0 -format end -group_path_count 1000000 \
            -endpoint_path_count 1
    }
    regexp -all -line {\(VIOLATED\)\s*$} $text
}

# worst and total negative slack
foreach {check delay side} {setup max -max hold min -min} {
    set wns [worst_slack $side]
    set tns [total_negative_slack $side]
    set path [worst_path -path_delay $delay]
    if {$path eq "" || abs($wns) > 1e20} {
        result FAIL $check $no_figures "no timed path"
        continue
    }
    lassign $path slack start end
    set figures [list [format %.1f $wns] [format %.1f $tns] [count_violations $delay]]
    set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
    result $verdict $check $figures "$start -> $end"
}

# the worst paths of each path group
foreach {check delay} {setup max hold min} {
    section "$check: worst paths of each group"
    report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
}

# The top's tree reaches each partition's core_clk pin, and the partition's own tree
# takes it on from there, so the latencies below are the skew a crossing path sees.
set boundary_inputs {}
set boundary_outputs {}
foreach instance $flat_parts {
    set pins [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
    dict set boundary_inputs $instance [lmap pin $pins {
        expr {[get_name $pin] eq "core_clk" ? [continue] : $pin}
    }]
    dict set boundary_outputs $instance [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
}

section "partition boundary: worst path into and out of each partition"
puts $report_channel [format "%-8s %-4s %-6s %8s %8s %8s %8s  %s" partition way check slack launch capture skew path]
foreach instance $flat_parts {
    foreach {way pins} [list in [dict get $boundary_inputs $instance] out [dict get $boundary_outputs $instance]] {
        foreach {check delay} {setup max hold min} {
            set path [worst_path -path_delay $delay -through $pins]
            if {$path eq ""} {
                puts $report_channel [format "%-8s %-4s %-6s %8s" $instance $way $check "no path"]
                continue
            }
            lassign $path slack start end launch capture
            set skew [expr {$launch eq "-" || $capture eq "-" ? "-" : [format %.1f [expr {$capture - $launch}]]}]
            puts $report_channel [format "%-8s %-4s %-6s %8.1f %8s %8s %8s  %s -> %s" $instance $way $check \
                $slack $launch $capture $skew $start $end]
        }
    }
}
puts $report_channel "\nlaunch and capture are the clock latencies at the two registers, and skew their difference, in ps"

section "clock arrival at the cells behind each partition's core_clk pin, early:late"
foreach instance $flat_parts {
    foreach pin [get_pins -of_objects [get_nets $instance/core_clk]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        with_output_to_variable text {
            report_arrival -digits 1 $pin
        }
        set rises [regexp -all -inline -line {^\((\S+) \^\) r (\S+:\S+)} $text]
        puts $report_channel [format "%-34s %s" [get_full_name $pin] \
            [join [lmap {line clock arrival} $rises {list $clock $arrival}] "  "]]
    }
}

set all_inputs [concat {*}[dict values $boundary_inputs]]
set all_outputs [concat {*}[dict values $boundary_outputs]]
foreach {check delay} {setup max hold min} {
    foreach {way pins} [list into $all_inputs "out of" $all_outputs] {
        section "$check: worst paths $way the partitions"
        report_checks -path_delay $delay -through $pins -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -digits 1 >> $report
    }
}

finish
