# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

# The hand-off views come from the final database. Earlier stages serve the top
# while the partition is not yet routed.
foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $build/$stage.odb]} {
        break
    }
}
puts "views of $corner from $stage"
read_db $build/$stage.odb

# The driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the SDC without it.
proc sdc_without_drivers {file} {
    set channel [open $file]
    set text ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_driving_cell} $line]} {
            continue
        }
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [sdc_without_drivers $inner]
            continue
        }
        append text $line \n
    }
    close $channel
    return $text
}
set views $build/views
file mkdir $views
set sdc $views/${level}_views.sdc
set channel [open $sdc w]
# the views' own constraints hold no pin by case analysis, so the views give the top an arc
# for every port that some mode uses: the start pulse, and the scan ports in the scan modes
puts -nonewline $channel [sdc_without_drivers constraints/views/$level.sdc]
close $channel
read_sdc $sdc

set_asap7_wire_rc
if {$stage in {5_route 6_final}} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
} else {
    if {$stage eq "4_cts"} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Every layer in use is closed over the block, M6 too. The closed M6 is then
# replaced by the block's own M6 wires, so the top can use the free tracks.
proc m6_signal_boxes {} {
    set boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"M6" in $layers} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

if {$corner eq "ss"} {
    set lef $views/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set channel [open $lef]
    set text [read $channel]
    close $channel
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set rects ""
    foreach box [m6_signal_boxes] {
        append rects "     RECT  [join [lmap value $box {expr {double($value) / $dbu}}]] ;\n"
    }
    if {$rects ne ""} {
        set rects "    LAYER M6 ;\n$rects"
    }
    if {![regsub {\n    LAYER M6 ;\n     RECT [^\n]*\n} $text "\n$rects" text]} {
        error "no closed M6 in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
}
