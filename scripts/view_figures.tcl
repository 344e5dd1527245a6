set level $::env(LEVEL)
set out $::env(OUT)

source [file join [file dirname [info script]] .. flow lib asap7.tcl]
set_thread_count $::env(THREADS)
file mkdir $out

# pins of the final database, in um from the die's lower left corner
if {$::env(FIGURES) eq "pins"} {
    read_asap7_lefs
    if {$level eq "scad_srf"} {
        read_lef $::env(PART_LEF)
    }
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    set channel [open $out/pins.tsv w]
    puts $channel [join [list die [expr {($x0 - $x0) / double($dbu)}] 0.0 \
        [expr {([$die xMax] - $x0) / double($dbu)}] [expr {([$die yMax] - $y0) / double($dbu)}]] \t]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $channel [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                    [[$box getTechLayer] getName] \
                    [expr {([$box xMin] - $x0) / double($dbu)}] [expr {([$box yMin] - $y0) / double($dbu)}] \
                    [expr {([$box xMax] - $x0) / double($dbu)}] [expr {([$box yMax] - $y0) / double($dbu)}]] \t]
            }
        }
    }
    close $channel
    puts "view figures: [llength [$block getBTerms]] pins of $::env(DATABASE)"
    exit
}

# routed timing of the sampled arcs, one corner a session
set corner $::env(CORNER)
read_asap7_corners [list $corner]
if {$level eq "scad_srf"} {
    read_liberty -corner $corner $::env(PART_LIB)
}
read_verilog $::env(NETLIST)
link_design $level
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$level eq "srf_part"} {
    source constraints/srf_part/macros.sdc
}
set_propagated_clock [all_clocks]

# The views' arcs hold from a clock edge at the port, with the ports ideal. An input constraint
# comes from the worst path with an input delay of 0 and the port's own exceptions taken off, which
# the views do not carry: setup = edge - uncertainty - slack and hold = -edge - uncertainty - slack,
# with the capture edge's time. Constraints carry the derates, output arcs do not.
proc report_lines {args} {
    with_output_to_variable text {
        report_checks {*}$args -format full -fields {cap} -digits 3 -group_path_count 1
    }
    split $text \n
}

proc constraint {pin clock timing_type transition} {
    regexp {^(setup|hold)_(rising|falling)$} $timing_type -> check edge
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set capture [expr {$edge eq "rising" ? "rise" : "fall"}]
    set edges {}
    set uncertainty ""
    set slack ""
    foreach line [report_lines -${transition}_from [get_ports $pin] -${capture}_to [get_clocks $clock] \
            -path_delay $delay] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> step time]} {
            lappend edges $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> step]} {
            set uncertainty [expr {abs($step)}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    if {[llength $edges] != 2 || $uncertainty eq "" || $slack eq ""} {
        return ""
    }
    set edge_time [lindex $edges 1]
    if {$check eq "setup"} {
        return [format %.2f [expr {$edge_time - $uncertainty - $slack}]]
    }
    format %.2f [expr {-$edge_time - $uncertainty - $slack}]
}

# arrival at the port after the launching clock edge or from an input, and the capacitance that the
# port's driver sees
proc output_arc {pin transition delay from} {
    set edges {}
    set arrival ""
    set load ""
    set previous ""
    set through [list -from [get_ports $from]]
    if {[lindex $from 0] eq "clock"} {
        set through [list -[lindex $from 1]_from [get_clocks [lindex $from 2]]]
    }
    foreach line [report_lines {*}$through -${transition}_to [get_ports $pin] -path_delay $delay] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> step time]} {
            lappend edges $time
        } elseif {$arrival eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value]} {
            set arrival $value
        } elseif {[string first "$pin (out)" $line] >= 0} {
            regexp {^\s*([\d.]+)\s+-?[\d.]+\s+-?[\d.]+\s+[\^v] } $previous -> load
        }
        set previous $line
    }
    if {[llength $edges] < 1 || $arrival eq "" || $load eq ""} {
        return ""
    }
    list [format %.2f [expr {$arrival - [lindex $edges 0]}]] $load
}

set arcs {}
set channel [open $::env(ARCS)]
while {[gets $channel line] >= 0} {
    if {$line ne ""} {
        lappend arcs [split $line \t]
    }
}
close $channel

set rows {}
foreach arc $arcs {
    lassign $arc pin clock timing_type
    if {[string match *_edge $timing_type] || $timing_type eq "combinational"} {
        continue
    }
    unset_path_exceptions -from [get_ports $pin]
    set_input_delay 0 -clock $clock [get_ports $pin]
    foreach transition {rise fall} {
        lappend rows [list $pin $clock $timing_type $transition - [constraint $pin $clock $timing_type $transition] -]
    }
}

unset_timing_derate
foreach arc $arcs {
    lassign $arc pin related timing_type
    if {![string match *_edge $timing_type] && $timing_type ne "combinational"} {
        continue
    }
    set clock $related
    set from ""
    set fall_option ""
    if {$timing_type eq "combinational"} {
        set clock [get_name [lindex [all_clocks] 0]]
        set from $related
        set_input_delay 0 -clock $clock [get_ports $related]
    } elseif {$timing_type eq "falling_edge"} {
        set fall_option -clock_fall
        set from [list clock fall $clock]
    } else {
        set from [list clock rise $clock]
    }
    set_output_delay 0 -clock $clock {*}$fall_option [get_ports $pin]
    foreach transition {rise fall} {
        foreach {delay timing} {max late min early} {
            lassign [output_arc $pin $transition $delay $from] value load
            lappend rows [list $pin $related $timing_type $transition $timing $value $load]
        }
    }
}

set channel [open $out/timing_$corner.tsv w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
puts "view figures: [llength $rows] arcs at $corner"
