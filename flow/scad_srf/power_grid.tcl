add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps stand on a 50 um grid centred on the die, VDD and VSS alternating in both directions
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - $bump_pitch * ($bump_columns - 1)) / 2}]
set bump_y0 [expr {($die_height - $bump_pitch * ($bump_rows - 1)) / 2}]

# m8 and m9 straps repeat every 5 um, ten to a bump pitch, so each net has three straps under
# every 16 um pad. straps this long need 1 um of space.
set strap_pitch 5.0
set strap_width 1.5
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set m9_offset [expr {fmod($bump_x0 - 1.25 - $core_x + 10 * $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod($bump_y0 - 1.25 - $core_y + 10 * $strap_pitch, $strap_pitch)}]

# top grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The top's own cells draw their current along the M1 and M2 rails to the nearest via stack,
# and in the strips that run set most of the drop. Narrow m7 straps at half the pitch of wide
# ones halve the run for the same metal and about the same blocked tracks below.
add_pdn_stripe -grid top -layer M7 -starts_with POWER -width 0.288 -spacing 0.416 -pitch 5.4 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer M8 -starts_with POWER -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -starts_with POWER -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 pins meet the top's M7 straps
# v6 cuts at 0.078 um pitch keep the 45 nm cut spacing that pdngen's default arrays break
define_pdn_grid -macro -cells srf_part -name partition -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# feed areas for the sign-off: points on each bump's own M9 straps under its pad
set sources [dict create VDD {} VSS {}]
set strap_x [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      dict lappend strap_x $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  dict set strap_x $net_name [lsort -real -unique [dict get $strap_x $net_name]]
}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    foreach strap [dict get $strap_x $net_name] {
      if {abs($strap - $x) > ($pad_size - $strap_width) / 2} { continue }
      foreach dy {-6 -2 2 6} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
      }
    }
  }
}
set stream [open $build/power_sources.toml w]
puts $stream "# feed points of the top's supply nets under the bumps, written by flow/scad_srf/power_grid.tcl"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "]\n\]"
}
close $stream
puts [format "bumps %d x %d at %.1f um, first at (%.3f, %.3f), %d VDD and %d VSS feed points" \
  $bump_columns $bump_rows $bump_pitch $bump_x0 $bump_y0 \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
