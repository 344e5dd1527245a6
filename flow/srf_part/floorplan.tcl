source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth.v
link_design $level
read_sdc $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / 0.56}]

# Sizes are in nanometres, which are the database units. The row count is 4 mod 8,
# so that the core top lies on the M4 pitch and the macro pins meet their tracks.
proc snap {value grid} {
    expr {int(round(double($value) / $grid)) * $grid}
}
set width [snap [expr {sqrt(1.5 * $core_area) * 1000}] 54]
set rows [expr {int(round($core_area * 1000 * 1000 / $width / 270))}]
set rows [expr {$rows - $rows % 8 + 4}]
set core_bottom 1080
set core_top [expr {$core_bottom + $rows * 270}]

# The die height is 32 nm plus a whole number of 192 nm steps. Every third M6 track
# then lies on the same 192 nm grid in R0 and in MX.
set height [expr {$core_top + (32 - $core_top) % 192}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die height %.3f um" \
    $cell_area $macro_area [expr {$width / 1000.0}] [expr {($core_top - $core_bottom) / 1000.0}] \
    [expr {$height / 1000.0}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width / 1000.0}] [expr {$height / 1000.0}]] \
    -core_area [list 0 [expr {$core_bottom / 1000.0}] [expr {$width / 1000.0}] [expr {$core_top / 1000.0}]]

# tracks, with every third M6 track left to the top
make_asap7_tracks M5
foreach offset {0.080 0.144} {
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $offset -y_pitch 0.192
}
set_routing_layers -signal M2-M6

# macros by master, in order of their hierarchical names
proc macros_of {master} {
    set names [lmap cell [get_cells -filter "ref_name == $master" *] {
        [sta::sta_to_db_inst $cell] getName
    }]
    lsort -dictionary $names
}
set banks [macros_of fakeram_256x128]
set kernels [macros_of fakeram_256x64]
if {[llength $banks] != 16 || [llength $kernels] != 6} {
    error "expected 16 banks and 6 kernel macros, found [llength $banks] and [llength $kernels]"
}

proc place_column {names x orientation} {
    set y $::core_top
    foreach name $names {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        set y [expr {$y - [$master getHeight]}]
        place_macro -macro_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -orientation $orientation -exact

        # Flush macros left the upper one's lowest pin too close to the lower one's
        # M4 blockage, so the router could not space it: keep four M4 pitches apart.
        set y [expr {$y - 192}]
    }
}

# Lane i owns banks i, i + LANES and so on, and a channel holds the lanes of its
# four banks, so the channel of bank b follows LANES in the package.
set package [open rtl/srf_pkg.sv]
regexp {LANES\s*=\s*(\d+)} [read $package] -> lanes
close $package

set macro_width 16720
set channel 18000
set pair_width [snap [expr {2 * $macro_width + $channel}] 54]
set members [dict create]
for {set bank 0} {$bank < 16} {incr bank} {
    dict lappend members [expr {($bank % $lanes) * 4 / $lanes}] [lindex $banks $bank]
}

# two pairs from the west edge and two from the east; the mirrored column faces east
dict for {pair names} $members {
    if {$pair < 2} {
        set left [expr {$pair * $pair_width}]
    } else {
        set left [expr {$width - (4 - $pair) * $pair_width}]
    }
    set right [expr {$left + $pair_width - $macro_width}]
    lassign $names lower_left lower_right upper_left upper_right
    place_column [list $upper_left $lower_left] $left MY
    place_column [list $upper_right $lower_right] $right R0
}

# kernel store in the centre as a facing pair of three
set left [snap [expr {$width / 2 - $channel / 2 - $macro_width}] 54]
set right [expr {$left + $pair_width - $macro_width}]
place_column [lrange $kernels 0 2] $left MY
place_column [lrange $kernels 3 5] $right R0

foreach name [concat $banks $kernels] {
    [$block findInst $name] setPlacementStatus FIRM
}

# scan flops in place of the plain ones
set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped"

# taps every 20 um in a checkerboard, with rows kept 1.08 um off the macros
tapcell -distance 20 -halo_width_x 1.08 -halo_width_y 1.08 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set strap_pitch_m5 2.88
set strap_offset_m5 2.16
# An M6 strap with its wide-metal spacing closes two or three of the top's tracks.
# With its lower edge 104 nm above a free track it closes only two. The offset
# counts from the core edge to the strap centre.
set strap_offset_m6 [expr {((104 + 144 - $core_bottom) % 192 + 9 * 192) / 1000.0}]
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch $strap_pitch_m5 -offset $strap_offset_m5

# Each row end beside a macro gets a strap pair of its own, because the clock
# buffers there draw their whole current along the rail from one side. A pair
# within 240 nm of a regular pair loses a strap in pdngen, so it is left out where
# that regular pair lies wholly on the rail, and set 240 nm inside it elsewhere.
proc add_end_pair {end inward} {
    set pitch [expr {round($::strap_pitch_m5 * 1000)}]
    set offset [expr {round($::strap_offset_m5 * 1000)}]
    set centre [expr {$inward > 0 ? $end + 180 : $end - 540}]
    set regular [expr {$offset + round(double($centre - $offset) / $pitch) * $pitch}]
    if {abs($centre - $regular) < 720} {
        if {($inward > 0 && $regular - 60 >= $end) || ($inward < 0 && $regular + 420 <= $end)} {
            return
        }
        set centre [expr {$regular + $inward * 720}]
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch $::strap_pitch_m5 \
        -number_of_straps 1 -offset [expr {$centre / 1000.0}]
    lappend ::end_pairs $centre
}
set core [$block getCoreArea]
set starts {}
set stops {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} {
        lappend starts [expr {[$box xMin] - [$core xMin]}]
    }
    if {[$box xMax] < [$core xMax]} {
        lappend stops [expr {[$box xMax] - [$core xMin]}]
    }
}
set end_pairs {}
foreach x [lsort -unique -integer $starts] {
    add_end_pair $x 1
}
foreach x [lsort -unique -integer $stops] {
    add_end_pair $x -1
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 3.552 -pitch 7.68 -offset $strap_offset_m6 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The core straps come within 0.54 um of a macro, so that they reach the rail
# 1.1 um below each bank.
define_pdn_grid -macro -name memories -cells $memories -halo 0.54
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.24 -pitch 4.32 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Ports lie on the south edge on M5 tracks in data-flow order: the dispatch link
# west of centre near the ingress, test and control at the centre, readout east.
proc bits {name count} {
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set groups [list \
    [list 0.10 0.40 [concat [bits in_data 64] in_header in_last in_valid in_ready]] \
    [list 0.42 0.50 [concat rst_n test_mode scan_en [bits scan_in 6] [bits scan_out 6] \
        core_clk bist_start bist_done bist_fail [bits status_phase 3] status_sample status_error]] \
    [list 0.52 0.96 [concat out_valid out_ready out_last [bits out_data 256]]]]

set placed {}
foreach group $groups {
    lappend placed {*}[lindex $group 2]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "port [$bterm getName] has no place on the edge"
    }
}

# pins keep off the M5 straps, whose feet reach the core edge 1.08 um above them
proc under_strap {x} {
    set pitch [expr {int($::strap_pitch_m5 * 1000)}]
    set phase [expr {($x - int($::strap_offset_m5 * 1000)) % $pitch}]
    if {$phase < 600 || $phase > $pitch - 100} {
        return 1
    }
    foreach centre $::end_pairs {
        if {$x > $centre - 100 && $x < $centre + 600} {
            return 1
        }
    }
    return 0
}
foreach group $groups {
    lassign $group from to names
    set start [expr {$from * $width}]
    set step [expr {($to - $from) * $width / [llength $names]}]
    set index 0
    set x 0
    foreach name $names {
        set x [expr {max($x + 96, 12 + 48 * int(($start + $index * $step) / 48))}]
        while {[under_strap $x]} {
            incr x 48
        }
        place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] 0] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        incr index
    }
}

report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
