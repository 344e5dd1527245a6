# Vt changes on the routed top: cells on paths with little setup take their SLVT twin where
# hold allows (raise), and then SLVT cells with setup to spare take their LVT twin (recovery).
# The twins share the footprint and the pins, so no wire changes and no routing is redone.
#
# PHASE=choose reads the ECO's database with extracted parasitics, makes the raise, then
# swaps in batches from the cell with the most setup slack down, keeps a batch only while
# no scene's worst slack falls, and writes the list of swaps. PHASE=apply reads the ECO's database afresh, makes
# those swaps and writes the final files. Extraction drops the router's patches from the
# database, so the session that extracts writes no layout.
source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/ports.tcl

set phase $::env(PHASE)
set swaps_file $build/6_vt_swaps.txt

# The share that the swaps aim for: the limit is 28% of the cells, and a later ECO adds
# fast cells again, so the swaps leave a point in hand.
set share_target 27.0
# a cell is swapped only if every path through it keeps this much setup at every scene
set slack_floor 25.0
set batch 200

read_db $build/6_eco.odb
set block [ord::get_db_block]

# counted as the flow check counts them: no block, filler, decap or tap cell
proc standard_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        return 0
    }
    expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc slvt_share {} {
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![standard_cell $inst]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr fast
        }
    }
    list $cells $fast
}

proc report_share {label} {
    lassign [slvt_share] cells fast
    puts [format "vt swap: %s, %.2f%% SLVT (%d of %d cells)" $label [expr {100.0 * $fast / $cells}] $fast $cells]
}

proc lvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
        return NULL
    }
    [ord::get_db] findMaster $twin
}

proc swap_to {inst master} {
    if {![$inst swapMaster $master]} {
        error "vt swap: [$inst getName] takes no [$master getName]"
    }
}

if {$phase eq "apply"} {
    set channel [open $swaps_file]
    set count 0
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line name twin
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $twin]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "vt swap: no cell $name or master $twin"
        }
        swap_to $inst $master
        incr count
    }
    close $channel
    puts "vt swap: $count cells swapped"
    report_share "final"
    write_db $build/6_final.odb
    write_def $build/6_final.def
    write_verilog $build/6_final.v
    write_verilog -include_pwr_gnd $build/6_final_pwr.v
    exit
}
if {$phase ne "choose"} {
    error "vt swap: PHASE is choose or apply, not $phase"
}

set_mode func
set ::clock_tree_built 1
read_functional_mode
add_shift_mode
set_asap7_wire_rc
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing

set scenes {ss ff shift_ss shift_ff}
proc scene_slacks {} {
    set slacks {}
    foreach scene $::scenes {
        dict set slacks $scene max [worst_slack $scene max]
        dict set slacks $scene min [worst_slack $scene min]
    }
    return $slacks
}
# no scene's worst setup or hold may fall below where it stood before the swaps
proc slacks_kept {before} {
    foreach scene $::scenes {
        foreach delay {max min} {
            set now [worst_slack $scene $delay]
            if {$now < [dict get $before $scene $delay] - 1e-3} {
                return 0
            }
        }
    }
    return 1
}
report_corner_slacks $scenes
report_share "before"

# Vt raise: the sign-off's timer read a stream input path 2.4 ps worse than this flow's
# extraction (run r11: -0.37 ps against +2.0 ps), so cells on paths with less than
# raise_target of setup take their SLVT twin, where every path through them keeps
# raise_hold of hold. A pass is kept only while no scene's worst hold falls.
set raise_target 5.0
set raise_hold 12.0
proc slvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
        return NULL
    }
    [ord::get_db] findMaster $twin
}
proc off_clock_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return {}
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $outputs
}
proc worst_pin_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set value [get_property [get_pins $pin] $property]
        if {$value ne "" && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}
proc holds_kept {before} {
    foreach scene $::scenes {
        if {[worst_slack $scene min] < [dict get $before $scene min] - 1e-3} {
            return 0
        }
    }
    return 1
}
set raised {}
set start [scene_slacks]
foreach pass {1 2 3 4} {
    set batch_cells {}
    foreach inst [$block getInsts] {
        if {![standard_cell $inst] || [slvt_master $inst] eq "NULL"} {
            continue
        }
        set outputs [off_clock_outputs $inst]
        if {![llength $outputs]} {
            continue
        }
        if {[worst_pin_slack $outputs slack_max] < $raise_target
                && [worst_pin_slack $outputs slack_min] >= $raise_hold} {
            lappend batch_cells $inst
        }
    }
    if {![llength $batch_cells]} {
        break
    }
    set undo {}
    foreach inst $batch_cells {
        lappend undo $inst [$inst getMaster]
        swap_to $inst [slvt_master $inst]
    }
    if {![holds_kept $start]} {
        foreach {inst master} $undo {
            swap_to $inst $master
        }
        puts "vt raise: pass $pass with [llength $batch_cells] cells taken back, as it cost hold"
        break
    }
    foreach inst $batch_cells {
        lappend raised [list [$inst getName] [[$inst getMaster] getName]]
    }
    puts [format "vt raise: pass %d, %d cells to SLVT, setup at ss %.2f ps" $pass [llength $batch_cells] \
        [worst_slack ss max]]
}
report_corner_slacks $scenes
report_share "after [llength $raised] raises"

set before [scene_slacks]

# Candidates: SLVT cells off the clock network with an LVT twin, by their worst setup slack
# over every scene (the slack property takes the worst of the loaded scenes).
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
    if {![standard_cell $inst] || ![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        continue
    }
    set outputs {}
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    if {$on_clock} {
        incr clock_cells
        continue
    }
    if {![llength $outputs] || [lvt_master $inst] eq "NULL"} {
        continue
    }
    set slack 1e9
    foreach pin $outputs {
        set pin_slack [get_property [get_pins $pin] slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {$slack >= $slack_floor} {
        lappend candidates [list $slack $inst]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt swap: [llength $candidates] candidates with $slack_floor ps of setup, $clock_cells SLVT cells on clocks left alone"

lassign [slvt_share] cells fast
set needed [expr {$fast - int(floor($share_target / 100.0 * $cells))}]
set swapped {}
set index 0
while {[llength $swapped] < $needed && $index < [llength $candidates] && $batch >= 1} {
    set take [expr {min($batch, $needed - [llength $swapped])}]
    set chunk [lrange $candidates $index [expr {$index + $take - 1}]]
    set undo {}
    foreach entry $chunk {
        set inst [lindex $entry 1]
        lappend undo $inst [$inst getMaster]
        swap_to $inst [lvt_master $inst]
    }
    if {[slacks_kept $before]} {
        foreach entry $chunk {
            set inst [lindex $entry 1]
            lappend swapped [list [$inst getName] [[$inst getMaster] getName]]
        }
        incr index [llength $chunk]
    } else {
        # a batch that costs slack is undone and tried again in halves
        foreach {inst master} $undo {
            swap_to $inst $master
        }
        if {$take == 1} {
            incr index
        } else {
            set batch [expr {max(1, $take / 2)}]
        }
    }
}
report_corner_slacks $scenes
report_share "after [llength $swapped] swaps"
if {[llength $swapped] < $needed} {
    puts "vt swap: only [llength $swapped] of $needed swaps keep every scene's slack"
}

set channel [open $swaps_file w]
foreach entry [concat $raised $swapped] {
    puts $channel $entry
}
close $channel
