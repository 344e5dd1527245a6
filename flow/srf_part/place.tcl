source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb
read_sdc $func_sdc
set_dont_use $dont_use
set_asap7_wire_rc

# rmw units beside their bank
# Timing-driven placement drew the rmw units of the banks nearest the centre to the
# far side of their macro. Their data nets then crossed the macro on M6, which
# overflowed there, and the global routes took long detours. Each unit, with the logic
# that feeds only it, is fenced to a strip along its macro's pins for global placement
# alone. A fence also keeps every other cell out, so the middle of the channel is left
# open to the lanes and the readout, and the fences go before repair adds buffers.
proc plain_name {object} {
    string map {\\ ""} [get_full_name $object]
}

set units {}
foreach macro [get_cells -filter "ref_name == fakeram_256x128" *] {
    dict set units [regsub {\.u_bank\.u_macro$} [plain_name $macro] .] $macro
}
set members {}
foreach cell [get_cells *] {
    set name [plain_name $cell]
    dict for {unit macro} $units {
        if {$cell ne $macro && [string equal -length [string length $unit] $unit $name]} {
            dict lappend members $unit $cell
            break
        }
    }
}

# logic between registers that feeds a single unit
set owners {}
dict for {unit cells} $members {
    set pins [get_pins -of_objects [concat $cells [dict get $units $unit]] -filter "direction == input"]
    set starts [get_fanin -to $pins -startpoints_only -only_cells -flat]
    foreach cell [get_fanin -to $pins -only_cells -flat] {
        if {$cell ni $starts} {
            dict set owners $cell $unit 1
        }
    }
}
dict for {cell found} $owners {
    if {[dict size $found] == 1} {
        dict lappend members [lindex [dict keys $found] 0] $cell
    }
}

# A unit takes about 220 um2. The strip of 7.02 um leaves 5.94 um of rows past the
# macro halo, so a unit fills about half of it.
set block [ord::get_db_block]
set strip 7020
dict for {unit cells} $members {
    set macro [sta::sta_to_db_inst [dict get $units $unit]]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        set west [$box xMax]
    } else {
        set west [expr {[$box xMin] - $strip}]
    }
    set region [odb::dbRegion_create $block "rmw_[$macro getId]"]
    odb::dbBox_create $region $west [$box yMin] [expr {$west + $strip}] [$box yMax]
    foreach cell [lsort -unique $cells] {
        $region addInst [sta::sta_to_db_inst $cell]
    }
}

# Density 0.6 in place of the default 0.7: setup is met either way, and global
# routing then finds 12% of the die over what detailed routing can fill, against 19%.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# scan chains by location
set lengths [stitch_scan_chains 6 scan_in scan_out test_mode]
puts "scan chains: $lengths"

# scan_en reaches every flop but is held by case analysis in this mode, so its
# net is buffered only on request
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $build/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_place.odb
write_def $build/3_place.def
