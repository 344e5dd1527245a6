source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb

# the top's rows are mostly empty (free area over four times the cell area), so repair may spend
# area for slack past its default exchange rate, and goes on past the worst end
set_opt_config -area_per_period 20 -close_reachable 1
read_sdc constraints/$::env(LEVEL)/func.sdc
set_asap7_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# repair inside the placer is left out, because its buffers belong to no strip and would be
# crowded into the column channels. the strips are removed once the cells are placed, so that
# repair and legalisation can use any free site.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65 -pad_left 1 -pad_right 1
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the port registers were fixed beside the partition pins for global placement alone
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# scan chains by location, ahead of repair, so that the scan nets are buffered with the rest
source [file join [file dirname [file dirname [file normalize [info script]]]] lib scan.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
# the south strip ends below the south row of partitions
set south_box [[[ord::get_db_block] findInst u_part3] getBBox]
set south_edge [expr {double([$south_box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
stitch_top_scan_chains 36 4 u_part0/test_mode $south_edge

# electrical and timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal placement
detailed_placement
improve_placement
check_placement

# timing
estimate_parasitics -placement
foreach corner {ss ff} {
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay max -corner ss -digits 1
report_design_area

write_db $build/3_place.odb
write_def $build/3_place.def
