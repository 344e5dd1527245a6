# the top's hand-off views, one corner a session, from the final database
source [file join [file dirname [info script]] .. lib asap7.tcl]
set corner $::env(CORNER)
set build $::env(BUILD)
set part_views [file join [file dirname $build] srf_part views]
set_thread_count 4

read_asap7_lefs
read_lef $part_views/srf_part.lef
read_asap7_corners [list $corner]
read_liberty -corner $corner $part_views/srf_part_$corner.lib
read_db $build/6_final.odb

# The driving cells would be counted into every arc of the model, so the views come from a
# copy of the views' own constraints without them. These hold no pin by case analysis, so
# that every port that some mode uses has an arc.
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
set sdc $views/scad_srf_views.sdc
set channel [open $sdc w]
puts -nonewline $channel [sdc_without_drivers constraints/views/scad_srf.sdc]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set_asap7_wire_rc
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
write_timing_model -library_name scad_srf_$corner -cell_name scad_srf $views/scad_srf_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/scad_srf.lef
}
