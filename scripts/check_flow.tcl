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

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# fillers, decaps and taps are no standard cells here
proc standard_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        return 0
    }
    expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc check_slvt {block} {
    set cells 0
    set fast 0
    foreach inst [$block getInsts] {
        if {![standard_cell $inst]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr fast
        }
    }
    if {$cells == 0} {
        result FAIL slvt "no standard cells"
        return
    }
    set share [expr {100.0 * $fast / $cells}]
    set figure [format "%.2f%% of cells (%d of %d), allowed 28%%" $share $fast $cells]
    result [expr {$share <= 28.0 ? "PASS" : "FAIL"}] slvt $figure
}

# hold buffers in front of a macro input, counted back from the pin
proc hold_chain {iterm} {
    set count 0
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && [string match hold* [[$driver getInst] getName]]} {
        incr count
        set input [signal_input [$driver getInst]]
        if {$input eq ""} {
            break
        }
        set driver [net_driver [$input getNet]]
    }
    return $count
}

proc check_hold_buffers {block} {
    set cells 0.0
    set hold 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![standard_cell $inst]} {
            continue
        }
        set area [master_area [$inst getMaster]]
        set cells [expr {$cells + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }

    # The top holds partitions, not SRAMs, so their inputs are only counted.
    set sram_chains {}
    set part_chains {}
    set stacked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set sram [string match fakeram* [$master getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"
                    || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set length [hold_chain $iterm]
            if {$sram} {
                dict incr sram_chains $length
                if {$length > 1} {
                    lappend stacked "[$inst getName]/[[$iterm getMTerm] getName] $length"
                }
            } else {
                dict incr part_chains $length
            }
        }
    }

    if {$cells == 0} {
        result FAIL hold_buffers "no standard cells"
        return
    }
    set share [expr {100.0 * $hold / $cells}]
    set figure [format "%d buffers, %.1f um2, %.2f%% of %.1f um2 of cells, allowed 7%%" $count $hold $share $cells]
    if {[dict size $sram_chains] > 0} {
        append figure ", SRAM inputs by buffers in front [lsort -integer -stride 2 $sram_chains]"
    }
    if {[dict size $part_chains] > 0} {
        append figure ", partition inputs by buffers in front [lsort -integer -stride 2 $part_chains]"
    }
    if {[dict size $sram_chains] + [dict size $part_chains] == 0} {
        result FAIL hold_buffers "$figure, no macro input found"
    } elseif {$share >= 7.0} {
        result FAIL hold_buffers $figure
    } elseif {[llength $stacked] > 0} {
        result FAIL hold_buffers "$figure, [llength $stacked] SRAM inputs behind more than one, first: [lindex $stacked 0]"
    } else {
        result PASS hold_buffers $figure
    }
}

proc check_outline {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    if {[$die dx] <= 0 || [$die dy] <= 0} {
        result FAIL outline "no die area"
        return
    }
    if {[$core dx] <= 0 || [$core dy] <= 0} {
        result FAIL outline "no core area"
        return
    }
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macros [expr {$macros + [master_area [$inst getMaster]]}]
        } elseif {[standard_cell $inst]} {
            set cells [expr {$cells + [master_area [$inst getMaster]]}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set figure [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%% with macros, %.2f%% of the core less macros" \
        [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] \
        [expr {100 * ($cells + $macros) / $core_area}] [expr {100 * $cells / ($core_area - $macros)}]]
    result PASS outline $figure
}

# the cell or port that a scan input listens to, through buffers, inverters and lockup latches
proc scan_source {net} {
    set seen [dict create]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [centre [$bterm getBBox]]
                }
            }
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB|DLL)} [[$inst getMaster] getName]]} {
            return [centre [$driver getBBox]]
        }
        if {[dict exists $seen $inst]} {
            return ""
        }
        dict set seen $inst 1
        set input [signal_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
}

proc check_scan_wirelength {block routed} {
    set hops 0
    set scan 0
    set broken {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SI]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [scan_source [$iterm getNet]]
        if {$source eq ""} {
            lappend broken [$inst getName]
            continue
        }
        lassign $source x y
        lassign [centre [$iterm getBBox]] sink_x sink_y
        set scan [expr {$scan + abs($x - $sink_x) + abs($y - $sink_y)}]
        incr hops
    }

    set signal 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$routed} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set signal [expr {$signal + [$wire getLength]}]
            }
        } else {
            set box [$net getTermBBox]
            set signal [expr {$signal + [$box dx] + [$box dy]}]
        }
    }

    if {$hops == 0} {
        result FAIL scan_wirelength "no SI pin is connected"
        return
    }
    if {[llength $broken] > 0} {
        result FAIL scan_wirelength "[llength $broken] SI pins with no source, first: [lindex $broken 0]/SI"
        return
    }
    if {$signal == 0} {
        result FAIL scan_wirelength "no signal wire"
        return
    }
    set share [expr {100.0 * $scan / $signal}]
    set kind [expr {$routed ? "routed" : "half-perimeter"}]
    set figure [format "%.2f%% (%d hops, %.0f um pin to pin Manhattan, of %.0f um %s signal wire), allowed 5%%" \
        $share $hops [um $scan] [um $signal] $kind]
    result [expr {$share < 5.0 ? "PASS" : "FAIL"}] scan_wirelength $figure
}

proc scene_of {mode corner} {
    expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

# liberty of a corner, as setup.tcl reads it
proc corner_libraries {corner} {
    set files [asap7_liberty_files $corner]
    if {$::level eq "scad_srf"} {
        lappend files $::part_views/srf_part_$corner.lib
    }
    return $files
}

# register clock pins of a clock, without macros and clock gates
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Arrival of the rising source edge at a pin, midway between early and late: "none"
# where the mode's case analysis keeps the clock away, "" where the report is not read.
proc sink_arrival {clock pin scene} {
    set name [get_name $clock]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_full_name $pin]}
    foreach line [split $text \n] {
        if {[string first "($name ^)" $line] != 0} {
            continue
        }
        if {![regexp {^\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
            return ""
        }
        if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
            return [expr {($rise_early + $rise_late) / 2}]
        }
        if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
            return [expr {($fall_early + $fall_late) / 2}]
        }
        return none
    }
    return none
}

# skew between registers joined by a path, less the clock uncertainty that the report adds
proc clock_skew {clock scene} {
    with_output_to_variable text {report_clock_skew -clocks $clock -scenes $scene -digits 2}
    if {![regexp -line {^\s*(-?[0-9.]+) setup skew} $text -> skew]} {
        return ""
    }
    if {[regexp -line {^\s*(-?[0-9.]+) clock uncertainty} $text -> uncertainty]} {
        set skew [expr {$skew - $uncertainty}]
    }
    format %.1f $skew
}

# The timer keeps one set of constraints a mode, so each mode gets scenes of its own. The
# first set_mode renames the default mode, which drops the func constraints read above
# and hands its scenes ss and ff to func.
proc check_clock_tree {modes corners routed propagated report} {
    set missing {}
    foreach mode $modes {
        if {![file exists constraints/$::level/$mode.sdc]} {
            lappend missing constraints/$::level/$mode.sdc
        }
    }
    if {[llength $missing] > 0} {
        result FAIL clock_tree "no [join $missing {, }]"
        return
    }

    foreach mode $modes {
        set_mode $mode
        if {$mode ne "func"} {
            foreach corner $corners {
                define_scene [scene_of $mode $corner] -mode $mode -liberty [corner_libraries $corner]
            }
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    } else {
        estimate_parasitics -placement
    }

    # Port delays play no part in clock arrival, so the SDC is read without the search
    # for a reference pin at the mean arrival, which would take some 10 s a mode.
    set built $::clock_tree_built
    set channel [open $report w]
    foreach mode $modes {
        set_mode $mode
        set ::clock_tree_built 0
        read_sdc constraints/$::level/$mode.sdc
        set ::clock_tree_built $built
        if {$propagated} {
            set_propagated_clock [all_clocks]
        }
        set figures {}
        set registers 0
        set unparsed {}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
            set sinks [clock_sinks $clock]
            set corner_figures {}
            set count 0
            foreach corner [expr {$propagated ? $corners : [lrange $corners 0 0]}] {
                set scene [scene_of $mode $corner]
                set arrivals {}
                foreach pin $sinks {
                    set arrival [sink_arrival $clock $pin $scene]
                    if {$arrival eq ""} {
                        lappend unparsed "[get_full_name $pin] in $scene"
                    } elseif {$arrival ne "none"} {
                        lappend arrivals [expr {$arrival - $rise}]
                    }
                }
                set count [expr {max($count, [llength $arrivals])}]
                if {[llength $arrivals] == 0 || !$propagated} {
                    continue
                }
                set low [tcl::mathfunc::min {*}$arrivals]
                set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                set high [tcl::mathfunc::max {*}$arrivals]
                set skew [clock_skew $clock $scene]
                set skew_figure [expr {$skew eq "" ? "no skew path" : "skew $skew"}]
                lappend corner_figures [format "%s %.1f/%.1f/%.1f %s" $corner $low $mean $high $skew_figure]
                puts $channel [format "%s %s %s: %d registers, insertion delay min %.2f mean %.2f max %.2f ps, %s ps" \
                    $mode $corner $name [llength $arrivals] $low $mean $high $skew_figure]
            }
            incr registers $count
            if {$count == 0} {
                lappend figures "$name reaches no register"
            } elseif {!$propagated} {
                lappend figures "$name $count registers, ideal before the tree"
                puts $channel "$mode $name: $count registers, ideal before the tree"
            } else {
                lappend figures "$name $count registers [join $corner_figures {, }] ps"
            }
        }
        foreach corner $corners {
            set scene [scene_of $mode $corner]
            puts $channel "\n$mode $corner"
            with_output_to_variable text {report_clock_latency -scenes $scene -digits 2}
            puts $channel $text
            with_output_to_variable text {report_clock_skew -scenes $scene -digits 2}
            puts $channel $text
        }

        set figure [join $figures {; }]
        if {$registers == 0} {
            result FAIL clock_tree/$mode "no clocked register: $figure"
        } elseif {[llength $unparsed] > 0} {
            result FAIL clock_tree/$mode "[llength $unparsed] register arrivals unread, first: [lindex $unparsed 0]"
        } else {
            result PASS clock_tree/$mode $figure
        }
    }
    close $channel
}

# a limit on clock-path slew in any constraint file of the project
proc check_clock_slew {} {
    set limits {}
    foreach file [lsort [glob -nocomplain constraints/*.sdc constraints/*/*.sdc]] {
        set channel [open $file]
        set number 0
        foreach line [split [read $channel] \n] {
            incr number
            if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\-clock_path|get_clocks|all_clocks} $line]} {
                lappend limits "$file:$number"
            }
        }
        close $channel
    }
    if {[llength $limits] == 0} {
        result SKIP clock_slew "no SDC limits clock-path slew"
    } else {
        result FAIL clock_slew "clock-path slew limited at [join $limits {, }], which this script does not measure"
    }
}

# unconstrained endpoints
set reports $::env(REPORTS)
file mkdir $reports
set report $reports/${level}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set lines [split [read $channel] \n]
close $channel

# An input port that drives nothing has an arrival from its input delay and no fanout, so
# the timer ends a path of no length on the port itself and lists the port as an
# unconstrained endpoint. Only such ports are set apart, and every other entry fails.
set warnings {}
set unloaded {}
set heading ""
foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading]} {
        if {$heading ne "unconstrained endpoints"} {
            lappend warnings [string trim $line]
        }
        continue
    }
    if {[string trim $line] eq ""} {
        continue
    }
    if {$heading eq "unconstrained endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        set bterm [$block findBTerm $name]
        if {$port ne "" && [get_property $port direction] eq "input" && $bterm ne "NULL"
                && [llength [[$bterm getNet] getITerms]] == 0 && [llength [[$bterm getNet] getBTerms]] == 1} {
            lappend unloaded $name
        } else {
            lappend warnings "unconstrained endpoint $name"
        }
        continue
    }
    lappend warnings "unparsed line '[string trim $line]'"
}
if {[llength $warnings] == 0} {
    set figure "none unconstrained or unclocked"
    if {[llength $unloaded] > 0} {
        append figure ", [llength $unloaded] input ports that drive nothing listed by the timer as their own endpoints"
    }
    result PASS endpoints $figure
} else {
    result FAIL endpoints "[join [lrange $warnings 0 4] {, }][expr {[llength $warnings] > 5 ? " and [expr {[llength $warnings] - 5}] more" : ""}] (list in [file tail $report])"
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

check_slvt $block
check_hold_buffers $block
check_outline $block
check_scan_wirelength $block $routed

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

check_clock_tree {func shift capture bist} $corners $routed [expr {$stage >= 4}] $reports/${level}_clock_tree.rpt
check_clock_slew

puts "flow check $level: $failures failed"
if {$failures > 0} {
    exit 1
}
