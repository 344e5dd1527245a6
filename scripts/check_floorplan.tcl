set level $::env(LEVEL)
set corners {ss}
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)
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

# a miss of this script's own stands open under floorplan_LEVEL_ITEM in signoff/pending
proc result {verdict item figure} {
    set key floorplan_$::level\_$item
    if {$verdict eq "FAIL" && [pending_row $key] ne ""} {
        set verdict OPEN
        append figure ", pending as $key"
    }
    puts "$verdict $::level $item: $figure"
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc load_design {path} {
    if {[ord::get_db_block] ne "NULL"} {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    if {[file extension $path] eq ".def"} {
        read_def $path
    } else {
        read_db $path
    }
    return [ord::get_db_block]
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc macros_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# macros grouped into columns by x, west to east, each north to south
proc columns_of {insts} {
    set by_x [dict create]
    foreach inst $insts {
        dict lappend by_x [[$inst getBBox] xMin] $inst
    }
    set columns {}
    foreach x [lsort -integer [dict keys $by_x]] {
        set column [lsort -command {apply {{a b} {
            expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
        }}} [dict get $by_x $x]]
        lappend columns $column
    }
    return $columns
}

# Flops are counted from each scan_in through the SI pins. Buffers and
# inverters (clock inverters too) that repair put on a scan net, and lockup latches, are searched through.
proc next_in_chain {net} {
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|DLL)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return ""
}

proc chain_length {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return -1
    }
    set net [$bterm getNet]
    set count 0
    set seen [dict create]
    while {[set flop [next_in_chain $net]] ne ""} {
        if {[dict exists $seen $flop]} {
            return -1
        }
        dict set seen $flop 1
        incr count
        set net "NULL"
        foreach iterm [$flop getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            break
        }
    }
    return $count
}

proc check_chains {block ports} {
    set lengths {}
    foreach port $ports {
        lappend lengths [chain_length $block $port]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$shortest <= 0} {
        result FAIL scan "[llength $ports] chains, flops [join $lengths /]: a chain is empty or broken"
        return
    }
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    set figure [format "%d chains, flops %s, spread %.2f%%" [llength $ports] [join $lengths /] $spread]
    result [expr {$spread <= 3.0 ? "PASS" : "FAIL"}] scan $figure
}

proc pin_edge {bterm die} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge inside
            if {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            }
            lappend edges [list $edge [[$box getTechLayer] getName]]
        }
    }
    return $edges
}

proc check_pins {block item patterns edge layer} {
    set die [$block getDieArea]
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        incr count
        set edges [pin_edge $bterm $die]
        if {[llength $edges] == 0} {
            lappend wrong "$name unplaced"
        }
        foreach pair $edges {
            lassign $pair found found_layer
            if {$found ne $edge || ($layer ne "" && $found_layer ne $layer)} {
                lappend wrong "$name $found $found_layer"
            }
        }
    }
    if {$count == 0} {
        result FAIL $item "no pin matches [join $patterns]"
    } elseif {[llength $wrong] > 0} {
        result FAIL $item "[llength $wrong] of $count off the $edge edge, first: [lindex $wrong 0]"
    } else {
        result PASS $item "$count pins on the $edge edge[expr {$layer eq {} ? {} : " on $layer"}]"
    }
}

# the highest layer of any -signal range that the level's scripts give set_routing_layers
proc signal_top_layer {block} {
    set top ""
    set top_number 0
    foreach script [glob flow/$::level/*.tcl] {
        set channel [open $script]
        foreach line [split [read $channel] \n] {
            if {![regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> name]} {
                continue
            }
            set layer [[$block getTech] findLayer $name]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                set top_number [$layer getRoutingLevel]
                set top $name
            }
        }
        close $channel
    }
    return $top
}

proc track_top_layer {block} {
    set top ""
    set top_number 0
    foreach grid [$block getTrackGrids] {
        set layer [$grid getTechLayer]
        if {[$layer getRoutingLevel] > $top_number} {
            set top_number [$layer getRoutingLevel]
            set top [$layer getName]
        }
    }
    return $top
}

proc check_layers {block wanted} {
    set settings [signal_top_layer $block]
    set tracks [track_top_layer $block]
    set figure "signal layers up to [expr {$settings eq {} ? {unset} : $settings}] in the flow, tracks up to $tracks"
    result [expr {$settings eq $wanted && $tracks eq $wanted ? "PASS" : "FAIL"}] layers "$figure, wanted $wanted"
}

if {$level eq "srf_part"} {
    # starting utilization, by the synthesized netlist and after the scan swap
    proc used_area {block} {
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match TAPCELL* [$master getName]]} {
                set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        return $used
    }
    set block [load_design $::env(FLOORPLAN)]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set swapped [expr {100.0 * [used_area $block] / $core_area}]
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_verilog $::env(SYNTH)
    link_design $level
    set synthesized [expr {100.0 * [used_area [ord::get_db_block]] / $core_area}]
    set figure [format "%.2f%% of the core, %.2f%% after the scan swap, wanted 56%%" $synthesized $swapped]
    result [expr {abs($synthesized - 56.0) <= 1.0 ? "PASS" : "FAIL"}] utilization $figure

    set block [load_design $::env(PLACED)]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # outline
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set figure [format "die %s x %s um, ratio %.4f, wanted 1.5" [um [$die dx]] [um [$die dy]] $ratio]
    result [expr {abs($ratio / 1.5 - 1) <= 0.01 ? "PASS" : "FAIL"}] outline $figure

    # Macro columns stacked from the north core edge. The top macro is flush with
    # the edge, and each one below stands four M4 pitches (192 nm) lower, so that
    # the upper macro's lowest pin keeps its spacing from the lower one's blockage.
    set banks [macros_of $block fakeram_256x128]
    set kernels [macros_of $block fakeram_256x64]
    set loose {}
    foreach column [columns_of [concat $banks $kernels]] {
        set edge [$core yMax]
        foreach inst $column {
            if {[[$inst getBBox] yMax] != $edge} {
                lappend loose "[$inst getName] top at [um [[$inst getBBox] yMax]], wanted [um $edge]"
            }
            set edge [expr {[[$inst getBBox] yMin] - 192}]
        }
    }
    if {[llength $banks] != 16 || [llength $kernels] != 6} {
        result FAIL north "[llength $banks] banks and [llength $kernels] kernel macros, wanted 16 and 6"
    } elseif {[llength $loose] > 0} {
        result FAIL north "[llength $loose] macros off the north edge, first: [lindex $loose 0]"
    } else {
        result PASS north "22 macros stacked from the north core edge at [um [$core yMax]] um"
    }

    # facing pairs
    set bank_columns [columns_of $banks]
    set kernel_columns [columns_of $kernels]
    set wrong {}
    foreach {left right} [concat $bank_columns $kernel_columns] {
        foreach inst $left {
            if {[$inst getOrient] ne "MY"} {
                lappend wrong "[$inst getName] [$inst getOrient] on the left"
            }
        }
        foreach inst $right {
            if {[$inst getOrient] ne "R0"} {
                lappend wrong "[$inst getName] [$inst getOrient] on the right"
            }
        }
    }
    if {[llength $bank_columns] != 8 || [llength $kernel_columns] != 2} {
        result FAIL pairs "[llength $bank_columns] bank and [llength $kernel_columns] kernel columns, wanted 8 and 2"
    } elseif {[llength $wrong] > 0} {
        result FAIL pairs "[llength $wrong] macros misoriented, first: [lindex $wrong 0]"
    } else {
        result PASS pairs "4 bank pairs and the kernel pair MY on the left and R0 on the right"
    }

    # kernel store in the centre
    if {[llength $kernel_columns] == 2} {
        set west [[lindex $kernel_columns 0 0] getBBox]
        set east [[lindex $kernel_columns 1 0] getBBox]
        set offset [expr {([$west xMin] + [$east xMax] - [$core xMin] - [$core xMax]) / 2.0}]
        set figure "pair centre [um $offset] um from the core centre, allowed 1 um"
        result [expr {abs($offset) <= $dbu ? "PASS" : "FAIL"}] kernels $figure
    } else {
        result FAIL kernels "kernel columns not found"
    }

    # lane output registers to the pin edges of their own banks
    set lane_reach 150
    set package [open rtl/srf_pkg.sv]
    set lanes [expr {[regexp {LANES\s*=\s*(\d+)} [read $package] -> count] ? $count : 0}]
    close $package
    set edges [dict create]
    foreach inst $banks {
        if {[regexp {g_bank\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bank]} {
            set box [$inst getBBox]
            set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
            dict set edges $bank [list $x [$box yMin] [$box yMax]]
        }
    }
    set farthest [dict create]
    if {$lanes > 0 && [dict size $edges] == 16} {
        foreach inst [$block getInsts] {
            set name [string map {\\ ""} [$inst getName]]
            if {![regexp {^u_accum\.g_lane\[(\d+)\]\.u_lane\.(add_|weight_addr)} $name -> lane]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set worst [expr {[dict exists $farthest $lane] ? [lindex [dict get $farthest $lane] 0] : -1}]
            for {set bank $lane} {$bank < 16} {incr bank $lanes} {
                lassign [dict get $edges $bank] edge bottom top
                set distance [expr {abs($x - $edge) + max(0, $bottom - $y, $y - $top)}]
                if {$distance > $worst} {
                    set worst $distance
                    dict set farthest $lane [list $distance $name $bank]
                }
            }
        }
    }
    set reaches {}
    set over {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![dict exists $farthest $lane]} {
            break
        }
        lassign [dict get $farthest $lane] distance name bank
        lappend reaches [um $distance]
        if {$distance > $lane_reach * $dbu} {
            lappend over "$name [um $distance] um from bank $bank"
        }
    }
    if {$lanes == 0} {
        result FAIL lanes "LANES not found in rtl/srf_pkg.sv"
    } elseif {[dict size $edges] != 16} {
        result FAIL lanes "[dict size $edges] bank macros found by name, wanted 16"
    } elseif {[llength $reaches] != $lanes} {
        result FAIL lanes "output registers found for [dict size $farthest] of $lanes lanes"
    } elseif {[llength $over] > 0} {
        result FAIL lanes "beyond $lane_reach um in [llength $over] of $lanes lanes, first: [lindex $over 0]"
    } else {
        result PASS lanes "output registers at most [join $reaches /] um from their banks' pin edges (lanes 0 to [expr {$lanes - 1}]), allowed $lane_reach um"
    }

    check_pins $block pins * south M5
    check_layers $block M6

    # every third M6 track left to the top
    set grid [$block findTrackGrid [[$block getTech] findLayer M6]]
    set slots [dict create]
    if {$grid ne "NULL"} {
        foreach y [$grid getGridY] {
            dict incr slots [expr {$y % 192}]
        }
    }
    set phases [lsort -integer [dict keys $slots]]
    if {$phases eq {80 144}} {
        result PASS reserve "M6 tracks at 80 and 144 mod 192 nm, 16 mod 192 left free"
    } else {
        result FAIL reserve "M6 track phases mod 192 nm: [expr {$phases eq {} ? {none} : $phases}], wanted 80 144"
    }

    check_chains $block [lmap chain {0 1 2 3 4 5} {string cat "scan_in\[$chain\]"}]
} else {
    set block [load_design $::env(PLACED)]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # partition rows
    set parts [macros_of $block srf_part]
    set rows [dict create]
    foreach inst $parts {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set row_ys [lsort -integer -decreasing [dict keys $rows]]
    set wrong {}
    if {[llength $parts] != 6 || [llength $row_ys] != 2} {
        lappend wrong "[llength $parts] partitions in [llength $row_ys] rows, wanted 6 in 2"
    } else {
        foreach y $row_ys orientation {R0 MX} {
            if {[llength [dict get $rows $y]] != 3} {
                lappend wrong "[llength [dict get $rows $y]] partitions in a row"
            }
            foreach inst [dict get $rows $y] {
                if {[$inst getOrient] ne $orientation} {
                    lappend wrong "[$inst getName] [$inst getOrient], wanted $orientation"
                }
            }
        }
    }
    if {[llength $wrong] > 0} {
        result FAIL rows [lindex $wrong 0]
    } else {
        result PASS rows "two rows of three, north R0 and south MX"
    }

    # channels
    if {[llength $row_ys] == 2} {
        set widest 0
        dict for {y insts} $rows {
            set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
            for {set index 1} {$index < [llength $insts]} {incr index} {
                set this [[lindex $insts $index] getBBox]
                set previous [[lindex $insts [expr {$index - 1}]] getBBox]
                set widest [expr {max($widest, [$this xMin] - [$previous xMax])}]
            }
        }
        set north [lindex [dict get $rows [lindex $row_ys 0]] 0]
        set south [lindex [dict get $rows [lindex $row_ys 1]] 0]
        set spine [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]
        set widest [expr {max($widest, $spine)}]
        set figure "widest [um $widest] um (spine [um $spine] um), allowed 12 um"
        result [expr {$widest <= 12 * $dbu ? "PASS" : "FAIL"}] channels $figure
    } else {
        result FAIL channels "rows not found"
    }

    # pins
    check_pins $block stream_in {s_axis_*} west ""
    check_pins $block stream_out {m_axis_*} east ""
    check_pins $block south {ahb_* hclk hresetn tck tms tdi tdo tdo_en trst_n scan_* core_clk core_rst_n} south ""

    check_layers $block M7
    check_chains $block [lmap chain {36 37 38 39} {string cat "scan_in\[$chain\]"}]
}

puts "floorplan check $level: $failures failed"
if {$failures > 0} {
    exit 1
}
