set level $::env(LEVEL)
set database $::env(DATABASE)
set out $::env(OUT)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "drop"}]

source [file join [file dirname [info script]] .. flow lib asap7.tcl]
set_thread_count $::env(THREADS)
file mkdir $out

proc fail {message} {
    puts "IR FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty input $path"
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# bottom layer of a via shape, tech or block via
proc via_bottom {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    if {$via eq "NULL"} {
        return ""
    }
    return [[$via getBottomLayer] getName]
}

need_file $database

# feed points of the partitions
# Each M6 to M7 via of the top over a partition is one feed point of that partition's grid, written in
# the partition's own coordinates.
if {$step eq "feeds"} {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    if {[$block getName] ne $level} {
        fail "$database holds [$block getName], not $level"
    }
    set stream [open $out/partition_feeds.tsv w]
    puts $stream "instance\tnet\tx_um\ty_um\tsize_um"
    set parts 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "srf_part"} {
            continue
        }
        incr parts
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            fail "$name is placed $orient, which the feed points do not handle"
        }
        foreach net {VDD VSS} {
            set count 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] || [via_bottom $shape] ne "M6"} {
                        continue
                    }
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
                        continue
                    }
                    set local_x [expr {$orient in {R0 MX} ? $x - [$box xMin] : [$box xMax] - $x}]
                    set local_y [expr {$orient in {R0 MY} ? $y - [$box yMin] : [$box yMax] - $y}]
                    set size [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                    puts $stream [format "%s\t%s\t%.4f\t%.4f\t%.4f" $name $net [microns $local_x] [microns $local_y] \
                        [microns $size]]
                    incr count
                }
            }
            if {$count == 0} {
                fail "no $net feed points of the top over $name"
            }
            puts "IR feeds $name $orient $net: $count M6 to M7 vias"
        }
    }
    close $stream
    if {$parts != 6} {
        fail "$parts srf_part instances in $database, not 6"
    }
    puts "IR DONE feeds"
    exit 0
}

set scale $::env(SCALE)
set activities $::env(ACTIVITIES)

# supply from the typical Liberty
set volts ""
foreach file [asap7_liberty_files tt] {
    need_file $file
    if {[file extension $file] eq ".gz"} {
        continue
    }
    set stream [open $file]
    set text [read $stream 20000]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> value]} {
        fail "no nom_voltage in $file"
    }
    if {$volts ne "" && $value != $volts} {
        fail "typical Liberty files disagree on the supply ($volts and $value V)"
    }
    set volts $value
}
if {$volts eq ""} {
    fail "no supply voltage found in the typical Liberty"
}
puts "IR supply $volts V"

# design and parasitics
read_asap7_corners {tt}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
}
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules

# The technology LEF gives no resistance for M8 and M9, which the router would otherwise guess from
# their width. The values are the extraction rules' resistance per micron at the minimum width of
# 0.04 um, or 0.338 and 0.356 ohm per square.
set_layer_rc -layer M8 -resistance 0.00844656
set_layer_rc -layer M9 -resistance 0.00889465
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms <= 0} {
        fail "no resistance for $layer"
    }
    puts [format "IR resistance %s %.4f ohm" $layer $ohms]
}

set floors [dict create]
foreach {master milliwatts} $::env(MACRO_FLOORS) {
    dict set floors $master [expr {$milliwatts / 1000.0}]
}
set corner tt

# instance powers in watts, SRAMs raised to their floor, and the share of input pins annotated
proc instance_powers {skip_masters} {
    global floors
    set powers [dict create]
    set pins 0
    set annotated 0
    foreach inst [sta::network_leaf_instances] {
        set master [get_property $inst ref_name]
        if {$master in $skip_masters} {
            continue
        }
        set name [[sta::sta_to_db_inst $inst] getName]
        if {[$inst liberty_cell] eq "NULL"} {
            dict set powers $name 0.0
            continue
        }
        set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        if {[dict exists $floors $master] && $watts < [dict get $floors $master]} {
            set watts [dict get $floors $master]
        }
        dict set powers $name $watts
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] ne "input"} {
                continue
            }
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "saif"} {
                incr annotated
            }
        }
    }
    return [list $powers $pins $annotated]
}

proc total {powers} {
    set sum 0.0
    foreach watts [dict values $powers] {
        set sum [expr {$sum + $watts}]
    }
    return $sum
}

proc read_activity {saif scope} {
    need_file $saif
    if {[catch {read_saif -scope $scope $saif} message]} {
        fail "read_saif -scope $scope $saif: $message"
    }
}

# worst drop of a net from the voltages at the instance pins, overall and at the named instances
proc solve {net vsrc tag {named {}}} {
    global out volts corner
    set voltages $out/$tag.$net.voltage.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $net -corner $corner -vsrc $vsrc -voltage_file $voltages} message]} {
        fail "analyze_power_grid $net ($tag): $message"
    }
    need_file $voltages
    set stream [open $voltages]
    set header [gets $stream]
    if {[lindex [split $header ,] end] ne "Voltage"} {
        close $stream
        fail "unexpected header in $voltages: $header"
    }
    set worst -1.0
    set named_worst -1.0
    set rows 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields end]
        if {[llength $fields] != 6 || ![string is double -strict $value]} {
            close $stream
            fail "unparsed line in $voltages: $line"
        }
        set drop [expr {$net eq "VDD" ? $volts - $value : $value}]
        if {$drop > $worst} {
            set worst $drop
            set place [list [lindex $fields 0] {*}[lrange $fields end-2 end-1]]
        }
        if {[lindex $fields 0] in $named && $drop > $named_worst} {
            set named_worst $drop
        }
        incr rows
    }
    close $stream
    if {$rows == 0} {
        fail "no voltages in $voltages"
    }
    if {[llength $named] > 0 && $named_worst < 0} {
        fail "no voltages at [join $named {, }] in $voltages"
    }
    return [list $worst $place $named_worst]
}

proc apply_powers {powers factor} {
    global corner
    dict for {name watts} $powers {
        set_pdnsim_inst_power -inst $name -power [expr {$watts * $factor}] -corner $corner
    }
}

set_pdnsim_net_voltage -net VDD -voltage $volts -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0 -corner $corner
set results [open $out/$level.results.tsv w]
puts $results "level\tactivity\tinstance\trail\tpower_mw\tscaled_mw\tcurrent_ma\tdrop_mv\tdrop_pct\tworst_instance\tworst_x\tworst_y\tpartition_pins_mv"

if {$level eq "srf_part"} {
    # M6 shapes of each net, which every feed point must land on
    foreach net {VDD VSS} {
        set shapes($net) {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
                    lappend shapes($net) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        if {[llength $shapes($net)] == 0} {
            fail "no M6 shapes of $net in $database"
        }
    }

    set feeds_file $::env(PART_FEEDS)
    need_file $feeds_file
    set feeds [dict create]
    set stream [open $feeds_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] instance net x y size
        if {$net ni {VDD VSS} || ![string is double -strict $x] || ![string is double -strict $y]
            || ![string is double -strict $size]} {
            close $stream
            fail "unparsed line in $feeds_file: $line"
        }
        set landed 0
        foreach box $shapes($net) {
            lassign $box x0 y0 x1 y1
            if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
                set landed 1
                break
            }
        }
        if {!$landed} {
            close $stream
            fail "$net feed point of $instance at ($x, $y) lands on no M6 shape of $net"
        }
        dict lappend feeds $instance,$net [list $x $y $size]
    }
    close $stream

    # each partition instance of the top in turn, the grid solved for the one of highest power
    set parts [open $out/partitions.tsv w]
    puts $parts "activity\tinstance\tpower_mw"
    foreach activity $activities {
        set saif $::env(SAIF_$activity)
        set highest -1.0
        foreach scope $::env(SCOPES_$activity) {
            read_activity $saif $scope
            lassign [instance_powers {}] powers pins annotated
            if {$pins == 0 || $annotated < 0.99 * $pins} {
                fail "$activity $scope: $annotated of $pins input pins annotated"
            }
            set watts [total $powers]
            set instance [lindex [split $scope /] end]
            puts $parts [format "%s\t%s\t%.4f" $activity $instance [expr {$watts * 1000}]]
            puts [format "power %s %s: %.3f mW, %d of %d input pins annotated" $activity $instance \
                [expr {$watts * 1000}] $annotated $pins]
            if {$watts > $highest} {
                set highest $watts
                set worst_powers $powers
                set worst_instance $instance
            }
        }
        apply_powers $worst_powers $scale
        foreach net {VDD VSS} {
            if {![dict exists $feeds $worst_instance,$net]} {
                fail "no $net feed points of $worst_instance in $feeds_file"
            }
            set points [dict get $feeds $worst_instance,$net]
            set vsrc $out/$activity.$net.vsrc
            set stream [open $vsrc w]
            foreach point $points {
                lassign $point x y size
                puts $stream "$x, $y, $size, [expr {$net eq "VDD" ? $volts : 0.0}]"
            }
            close $stream
            puts "$net: [llength $points] feed points of $worst_instance"
            lassign [solve $net $vsrc $activity] drop place
            puts $results [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%s\t%s\t-" $level $activity \
                $worst_instance $net [expr {$highest * 1000}] [expr {$highest * $scale * 1000}] \
                [expr {$highest * $scale / $volts * 1000}] [expr {$drop * 1000}] \
                [expr {$drop / $volts * 100}] {*}$place]
            puts [format "IR %s %s %s: %.3f mV at %s" $level $activity $net [expr {$drop * 1000}] $place]
        }
    }
    close $parts
} else {
    # the partitions draw at their pins what the partition's own session found for each of them
    set part_file $::env(PART_POWERS)
    need_file $part_file
    set part_powers [dict create]
    set stream [open $part_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] activity instance milliwatts
        if {![string is double -strict $milliwatts]} {
            close $stream
            fail "unparsed line in $part_file: $line"
        }
        dict set part_powers $activity $instance [expr {$milliwatts / 1000.0}]
    }
    close $stream
    set part_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "srf_part"} {
            lappend part_insts [$inst getName]
        }
    }
    if {[llength $part_insts] != 6} {
        fail "[llength $part_insts] srf_part instances in $database, not 6"
    }

    # feed points under the bumps, each a square of the M9 strap width
    set source_size 1.5
    foreach net {VDD VSS} {
        set points $::env(FEED_$net)
        need_file $points
        set stream [open $points]
        set vsrc $out/$net.vsrc
        set sources [open $vsrc w]
        set count 0
        while {[gets $stream line] >= 0} {
            if {[llength $line] != 3 || [lindex $line 0] ne "M9" || ![string is double -strict [lindex $line 1]]
                || ![string is double -strict [lindex $line 2]]} {
                fail "unparsed feed point in $points: $line"
            }
            set source_volts [expr {$net eq "VDD" ? $volts : 0.0}]
            puts $sources "[lindex $line 1], [lindex $line 2], $source_size, $source_volts"
            incr count
        }
        close $stream
        close $sources
        if {$count == 0} {
            fail "no feed points in $points"
        }
        puts "$net: $count feed points"
    }

    foreach activity $activities {
        read_activity $::env(SAIF_$activity) $::env(SCOPES_$activity)
        lassign [instance_powers {srf_part}] powers pins annotated
        if {$pins == 0 || $annotated < 0.99 * $pins} {
            fail "$activity: $annotated of $pins input pins of the top's own cells annotated"
        }
        set own [total $powers]
        foreach name $part_insts {
            if {![dict exists $part_powers $activity $name]} {
                fail "no $activity power for $name in $part_file"
            }
            dict set powers $name [dict get $part_powers $activity $name]
        }
        set watts [total $powers]
        puts [format "power %s: %.3f mW, of which %.3f mW in the top's own cells, %d of %d input pins annotated" \
            $activity [expr {$watts * 1000}] [expr {$own * 1000}] $annotated $pins]
        apply_powers $powers $scale
        foreach net {VDD VSS} {
            lassign [solve $net $out/$net.vsrc $activity $part_insts] drop place pins_drop
            puts $results [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%s\t%s\t%.4f" $level $activity \
                $level $net [expr {$watts * 1000}] [expr {$watts * $scale * 1000}] \
                [expr {$watts * $scale / $volts * 1000}] [expr {$drop * 1000}] \
                [expr {$drop / $volts * 100}] {*}$place [expr {$pins_drop * 1000}]]
            puts [format "IR %s %s %s: %.3f mV at %s, %.3f mV at the partitions' pins" $level $activity $net \
                [expr {$drop * 1000}] $place [expr {$pins_drop * 1000}]]
        }
    }
}
close $results
puts "IR DONE $level"
