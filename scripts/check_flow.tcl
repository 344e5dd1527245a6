set level $::env(LEVEL)
set database $::env(DATABASE)
set corners {ss ff}
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

regexp {^(\d+)_} [file tail $database] -> stage
set routed [expr {$stage >= 5}]

# port delays count from the mean clock arrival once the tree is built
set ::clock_tree_built [expr {$stage >= 4}]
read_db $database
read_sdc constraints/$level/func.sdc
set block [ord::get_db_block]
set failures 0

proc pending_row {key} {
    if {![file exists signoff/pending]} {
        return ""
    }
    set channel [open signoff/pending]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[regexp {^\s*([^#\s]\S*)} $row -> pattern] && [string match $pattern $key]} {
            return $pattern
        }
    }
    return ""
}

# a miss of this script's own stands open under flow_LEVEL_ITEM in signoff/pending
proc result {verdict item figure} {
    set key flow_$::level\_[lindex [split $item /] 0]
    if {$verdict eq "FAIL" && [pending_row $key] ne ""} {
        set verdict OPEN
        append figure ", pending as $key"
    }
    puts [format "%-4s %-10s %-22s %s" $verdict $::level $item $figure]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}


# unconstrained endpoints
set reports $::env(REPORTS)
file mkdir $reports
set report $reports/${level}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set warnings [regexp -all -inline -line {^Warning: There (?:are|is) \d+ .*$} [read $channel]]
close $channel
if {[llength $warnings] == 0} {
    result PASS endpoints "none unconstrained or unclocked"
} else {
    result FAIL endpoints "[join $warnings {, }] (list in [file tail $report])"
}

# sdc patterns that match nothing
set unmatched {}
set logs [lsort [glob -nocomplain [file dirname $database]/\[2-6\]_*.log]]
foreach log $logs {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {\[WARNING STA-\d+\].*(not found|does nothing)} $line]} {
            lappend unmatched "[file tail $log]: $line"
        }
    }
    close $channel
}
if {[llength $logs] == 0} {
    result FAIL sdc "no stage logs beside $database"
} elseif {[llength $unmatched] > 0} {
    result FAIL sdc "[llength $unmatched] unmatched, first: [lindex $unmatched 0]"
} else {
    result PASS sdc "no unmatched pattern in [llength $logs] stage logs"
}

# macros
set core [$block getCoreArea]
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend bad "[$inst getName] unplaced"
    } elseif {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend bad "[$inst getName] turned [$inst getOrient]"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[$second getName] <= [$first getName]} {
            continue
        }
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $macros] == 0} {
    result FAIL macros "no macro found"
} elseif {[llength $bad] > 0} {
    result FAIL macros "[llength $bad] faults, first: [lindex $bad 0]"
} else {
    result PASS macros "[llength $macros] placed inside the core, unturned, apart"
}

# legal placement
set report $reports/${level}_check_placement.rpt
if {[catch {check_placement -report_file_name $report} message]} {
    result FAIL placement $message
} else {
    result PASS placement "check_placement clean"
}

# supply pins
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    result FAIL supply "[llength $open_pins] open supply pins, first: [lindex $open_pins 0]"
} else {
    result PASS supply "every instance supply pin connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        result FAIL grid_$net $message
    } else {
        result PASS grid_$net "check_power_grid clean"
    }
}

# routing
if {!$routed} {
    result SKIP unrouted "stage $stage is not routed"
    result SKIP drc "stage $stage is not routed"
} else {
    set open_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend open_nets [$net getName]
        }
    }
    if {[llength $open_nets] > 0} {
        result FAIL unrouted "[llength $open_nets] nets without wires, first: [lindex $open_nets 0]"
    } else {
        result PASS unrouted "every signal net has wires"
    }

    # the router's last report, from routing or from the repair after it
    set drc_report ""
    foreach candidate [glob -nocomplain [file dirname $database]/\[5-$stage\]_*_drc.rpt] {
        if {$drc_report eq "" || [file mtime $candidate] > [file mtime $drc_report]} {
            set drc_report $candidate
        }
    }
    if {$drc_report eq ""} {
        result FAIL drc "no router report beside $database"
    } else {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
        if {$violations > 0} {
            result FAIL drc "$violations router violations in [file tail $drc_report]"
        } else {
            result PASS drc "no router violations in [file tail $drc_report]"
        }
    }
}

# slack at both corners
set_asap7_wire_rc
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
foreach corner $corners {
    foreach {check side} {setup -max hold -min} {
        set slack [worst_slack $side -corner $corner]
        set key $level:slack:$check/func/$corner
        set figure [format "%s %.1f ps" $corner $slack]
        if {$slack >= 0} {
            result PASS $check/$corner $figure
        } elseif {[set row [pending_row $key]] ne ""} {
            result PASS $check/$corner "$figure, pending as $row"
        } else {
            result FAIL $check/$corner "$figure, not in signoff/pending as $key"
        }
    }
}

puts "flow check $level: $failures failed"
if {$failures > 0} {
    exit 1
}
