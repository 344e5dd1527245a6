source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth.v
link_design $::env(LEVEL)
read_sdc constraints/$::env(LEVEL)/func.sdc

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# partition outline
set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster srf_part]
set dbu [[$block getTech] getDbUnitsPerMicron]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set parts [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srf_part"} { continue }
  $inst getName
}]]
if {[llength $parts] != 6} {
  error "expected six srf_part instances, found [llength $parts]"
}

# columns step on 0.432 um, the common multiple of the site (0.054) and the M5 pitch (0.048),
# so the partition pins stay on the top's M5 tracks and the channels stay within 12 um
set margin 1.08
set west_strip 24.0
set east_strip 48.0
set south_strip 20.0
set channel_limit 12.0
set column_step [snap_down [expr {$part_width + $channel_limit}] 0.432]
set column_x0 [snap_up [expr {$margin + $west_strip}] 0.432]

# the north row stands in R0 and the south row in MX, port edges facing the spine. the origins put
# the partition's M6 tracks (local 0.016 + 0.064 k) on the top's own, so its reserved tracks stay
# usable: y = 0 (mod 0.064) in R0, y + height = 0.032 (mod 0.064) in MX
set south_y [expr {[snap_up [expr {$margin + $south_strip + $part_height - 0.032}] 0.064] + 0.032 - $part_height}]
set north_y [snap_down [expr {$south_y + $part_height + $channel_limit}] 0.064]
set spine [expr {$north_y - $south_y - $part_height}]

set core_ux [expr {$column_x0 + 2 * $column_step + $part_width + $east_strip}]
set core_uy [expr {$north_y + $part_height}]
set die_ux [snap_up [expr {$core_ux + $margin}] 0.054]
set die_uy [snap_up [expr {$core_uy + $margin}] 0.27]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $margin $margin [expr {$die_ux - $margin}] [expr {$die_uy - $margin}]]
make_asap7_tracks M7

puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, column channel %.3f um, spine %.3f um" \
  $die_ux $die_uy $part_width $part_height [expr {$column_step - $part_width}] $spine]

# partitions
foreach name $parts {
  set index [string range $name end end]
  set column [expr {$index % 3}]
  set x [expr {$column_x0 + $column * $column_step}]
  if {$index < 3} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# scan flops, ahead of the regions because a swapped flop is a new instance
source [file join [file dirname [info script]] scan_swap.tcl]

# strips
# the input stream is held to the west strip, the collector's output register with the normalizer
# and output stream to the east strip, and the registers, TAP and BIST control to the south strip,
# each with the logic that only their own registers reach. without this the placer packs the
# normalizer into the spine beside the partition pins, 900 um long. the links stay free, because
# the placer keeps every cell outside a group out of all regions.
proc strip_region {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  return $group
}

proc is_boundary {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|srf_part)} [[$inst getMaster] getName]]
}

# walk the logic cones from each group's registers, forwards from outputs and backwards from
# data inputs, and add every cell that no other group reaches
proc grow_groups {groups} {
  set reach [dict create]
  foreach group $groups {
    set name [$group getName]
    set queue {}
    foreach inst [$group getInsts] {
      lappend queue $inst forward $inst backward
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue inst direction]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        if {$direction eq "forward" && ![$iterm isOutputSignal]} { continue }
        if {$direction eq "backward" && (![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI})} { continue }
        foreach other [$net getITerms] {
          set next [$other getInst]
          if {[is_boundary $next] || [dict exists $seen $next]} { continue }
          if {$direction eq "forward" && ![$other isInputSignal]} { continue }
          if {$direction eq "backward" && ![$other isOutputSignal]} { continue }
          dict set seen $next 1
          dict lappend reach $next $name
          lappend queue $next $direction
        }
      }
    }
  }
  set by_name [dict create]
  foreach group $groups {
    dict set by_name [$group getName] $group
  }
  dict for {inst names} $reach {
    if {[llength [lsort -unique $names]] == 1 && [$inst getGroup] eq "NULL"} {
      [dict get $by_name [lindex $names 0]] addInst $inst
    }
  }
  foreach group $groups {
    puts "region [$group getName]: [llength [$group getInsts]] instances"
  }
}

set halo 1.08
set east_x [expr {$column_x0 + 2 * $column_step + $part_width + $halo}]
set west_x [expr {$column_x0 - $halo}]
set right [expr {$die_ux - $margin}]
set top [expr {$die_uy - $margin}]
set spine_y [expr {$south_y + $part_height + $spine / 2}]

# the collector's output register takes the west side of the east strip beside the spine, so that
# the links arrive along the spine and the normalizer fans out from the middle of its strip
set collect_low [expr {$spine_y - 50}]
set collect_high [expr {$spine_y + 50}]
set collect_x [expr {$east_x + 16}]

# the stream input is held to the mouth of the spine. spread over the whole strip, the placer drew
# its error flags 170 um south towards the bus registers, and the clock tree reached them on the
# branch of the registers at the mouth, which made that branch's wire set its delay
set stream_low [expr {$spine_y - 40}]
set stream_high [expr {$spine_y + 40}]

# the BIST done and fail registers stay free, so that each stands beside its partition, and so does
# the reset synchronizer, which then finds the middle of its loads
set strips [list \
  [strip_region west_strip [list [list $margin $stream_low $west_x $stream_high]] {u_stream_in.*}] \
  [strip_region collect_strip [list [list $east_x $collect_low $collect_x $collect_high]] \
    {u_collect.beat_* u_collect.select*}] \
  [strip_region east_strip [list \
    [list $east_x $margin $right $collect_low] \
    [list $collect_x $collect_low $right $collect_high] \
    [list $east_x $collect_high $right $top]] \
    {u_normalizer.* u_stream_out.*}] \
  [strip_region south_strip [list [list $west_x $margin $east_x [expr {$south_y - $halo}]]] \
    {u_ahb_regs.* u_tap.* u_bist_ctrl.u_* u_bist_ctrl.reset_n* u_bist_ctrl.select_seen*
     u_core_clock_mux.* u_hclk_mux.*}]]
grow_groups $strips

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# port registers
# every register that meets a partition pin, straight or through one inverter or buffer, is fixed
# beside that pin in the spine for global placement, which otherwise pulls it towards the rest of
# its logic and leaves the long wire on the partition's side of the budget
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_registers {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set registers {}
  if {[$iterm isInputSignal]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set driver [net_driver [[$inst findITerm A] getNet]]
      if {$driver eq "NULL"} {
        return {}
      }
      set inst [$driver getInst]
    }
    if {[is_register $inst]} {
      lappend registers $inst
    }
    return $registers
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    if {[is_repeater $inst]} {
      foreach next [[[$inst findITerm Y] getNet] getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D" && [is_register [$next getInst]]} {
          lappend registers [$next getInst]
        }
      }
    } elseif {[[$load getMTerm] getName] eq "D" && [is_register $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

set spots [dict create]
set owners [dict create]
foreach name $parts {
  set part [$block findInst $name]
  set north [expr {[string range $name end end] < 3}]
  foreach iterm [$part getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|scan_|test_mode|status_)} [[$iterm getMTerm] getName]]} { continue }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$north ? [$box yMin] - round(3.0 * $dbu) : [$box yMax] + round(1.5 * $dbu)}]
    foreach register [pin_registers $iterm] {
      dict lappend owners $register $name
      dict set spots $register [list $x $y]
    }
  }
}
set fixed 0
dict for {register spot} $spots {
  if {[llength [lsort -unique [dict get $owners $register]]] > 1 || [$register getGroup] ne "NULL"} { continue }
  $register setLocation {*}$spot
  $register setPlacementStatus FIRM
  incr fixed
}
puts "port registers: $fixed fixed beside partition pins"

# readout chain
# each node register of the chain stands in the middle of the spine between the two out_data pins
# of its bit, for global placement alone. the mux ahead of it then sits at the pins, so that the
# short budget of the partition outputs covers only the spine's width, and the long hop is the full
# cycle from node to node.
set nodes 0
foreach inst [$block getInsts] {
  if {![regexp {^u_collect\.node\\\[(\d+)\\\]} [$inst getName] -> index]} { continue }
  set column [expr {$index / 256}]
  set pin [[$block findInst u_part$column] findITerm "out_data\[[expr {$index % 256}]\]"]
  set box [$pin getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {round(($spine_y - 0.5) * $dbu)}]
  $inst setPlacementStatus FIRM
  incr nodes
}
if {$nodes != 768} {
  error "expected 768 readout chain registers, found $nodes"
}
puts "readout chain: $nodes registers fixed between the partition pins"

# pins
set middle_x [expr {$die_ux / 2}]
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] \
  -region left:[expr {$spine_y - 20}]-[expr {$spine_y + 20}]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] \
  -region right:[expr {$spine_y - 30}]-[expr {$spine_y + 30}]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n hclk hresetn tck trst_n}] \
  -region bottom:[expr {$middle_x - 15}]-[expr {$middle_x + 15}]
set_io_pin_constraint -pin_names [get_ports {ahb_* tms tdi tdo tdo_en scan_*}] \
  -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# power grid
source [file join [file dirname [info script]] power_grid.tcl]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
