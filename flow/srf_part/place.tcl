source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb
read_sdc $func_sdc
set_dont_use $dont_use
set_asap7_wire_rc

# Density 0.6 in place of the default 0.7: setup is met either way, and global
# routing then finds 12% of the die over what detailed routing can fill, against 19%.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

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
