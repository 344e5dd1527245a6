source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/scan.tcl

# The fanin of a partition's inputs also yields the top's own instance, which has no
# database object and stops the shared launch_arrival. This copy leaves it out.
proc launch_arrival {inst scene} {
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set start_inst [sta::sta_to_db_inst $start]
        if {$start_inst eq "NULL" || [$start_inst isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $start -filter "is_register_clock == 1"] {
            lappend arrivals [clock_arrival [get_full_name $pin] $scene]
        }
    }
    if {![llength $arrivals]} {
        error "no register launches into [$inst getName]"
    }
    mean $arrivals
}

proc get_db_iterm {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
        error "no pin $name"
    }
    return $iterm
}

proc mean_register_arrival {clock scene} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
            lappend arrivals [clock_arrival [get_full_name $pin] $scene]
        }
    }
    if {![llength $arrivals]} {
        error "no register on $clock"
    }
    mean $arrivals
}

# In test mode the bus registers should see tck together with the core registers. The
# bus tree below its root mux is far shorter than the core tree, so the mux's test input
# is tapped off the core tree at the arrival that puts the bus registers at the core
# registers' mean. In the functional modes case analysis blocks that input.
proc tap_bus_test_clock {test_input core_root bus_input scene reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_mean [mean_register_arrival core_clk $scene]
    set bus_depth [expr {[mean_register_arrival hclk $scene] - [clock_arrival $bus_input $scene]}]
    set target [expr {$core_mean - $bus_depth}]

    lassign [inst_center [$test_input getInst]] mux_x mux_y
    set best NULL
    set best_miss 1e9
    foreach net [clock_subtree_nets [[get_db_iterm $core_root] getNet]] {
        set driver [net_driver $net]
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [inst_center [$driver getInst]] x y
        if {abs($x - $mux_x) + abs($y - $mux_y) > $reach * $dbu} {
            continue
        }
        set miss [expr {abs($target - [clock_arrival [iterm_name $driver] $scene])}]
        if {$miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    if {$best eq "NULL"} {
        error "no core tree buffer within $reach um of [[$test_input getInst] getName]"
    }
    $test_input connect $best
    estimate_parasitics -placement
    puts [format "bus test clock: tap %s, core mean %.1f, bus depth %.1f, missed by %.1f" \
        [$best getName] $core_mean $bus_depth $best_miss]
}

proc mean_macro_lead {detached scene} {
    set leads {}
    foreach {iterm net} $detached {
        lappend leads [expr {[launch_arrival [$iterm getInst] $scene] - [clock_arrival [iterm_name $iterm] $scene]}]
    }
    mean $leads
}

# The partition branch reaches its pins about 165 ps after the root at SS, so even from
# the root it cannot lead the top's registers by the partitions' insertion. Buffers at
# the root of the register tree then delay the top's registers, until the partition
# registers trail the top's by the given lag at most. Every port path pays the derates
# on these buffers at both ends, so the lag is not taken to zero.
proc delay_register_tree {root branch_root detached insertion lag buffer scene} {
    set block [ord::get_db_block]
    set root_net [[get_db_iterm $root] getNet]
    set keep [get_db_iterm $branch_root]
    set register_root ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $keep} {
            set register_root [$iterm getInst]
        }
    }
    set lead [mean_macro_lead $detached $scene]
    set count 0
    while {$lead < $insertion - $lag && $count < 12} {
        set net [odb::dbNet_create $block register_tree_root_$count]
        $net setSigType CLOCK
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $keep} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] register_root_delay_$count]
        [$delay findITerm A] connect $root_net
        [$delay findITerm Y] connect $net
        $delay setLocation {*}[inst_center $register_root]
        $delay setPlacementStatus PLACED
        set root_net $net
        incr count
        estimate_parasitics -placement
        set lead [mean_macro_lead $detached $scene]
    }
    puts [format "register tree: %d delay buffers, partition lead %.1f against an insertion of %.1f" \
        $count $lead $insertion]
}

set func_sdc constraints/$::env(LEVEL)/func.sdc
read_db $build/3_place.odb
set_mode func
set_opt_config -area_per_period 20 -close_reachable 1
read_sdc $func_sdc
free_test_inputs core_clk {scan_en scan_in[*]} {scan_in[*]}
set_asap7_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# register trees
# The tree builder would put the partitions' core_clk pins at the leaves of the
# register tree and delay every top register by their insertion delay, so the pins
# are taken off the net until the register trees stand.
# SLVT buffers bring the tree in about 110 ps earlier than LVT. This matters because
# every port path pays the derate on the whole tree at both ends.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set partition_clocks [detach_macro_clocks core_clk]
set bus_test_clock [get_db_iterm u_hclk_mux.u_mux/B1]
$bus_test_clock disconnect
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL -max_skew 25

# partition branch
# The partitions' registers should see the clock with the top's relay registers, so
# the pins lead these by the insertion delay of the slow view. The tree leaves have
# a slew near 40 ps, which picks the entry of the table.
set channel [open $part_views/srf_part_ss.lib]
set liberty [read $channel]
close $channel
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"} \
        $liberty -> insertion]} {
    error "no max_clock_tree_path on core_clk in srf_part_ss.lib"
}
set insertion [lindex [split $insertion ,] 4]
puts "partition insertion delay at ss: $insertion"
build_macro_branch $partition_clocks $clock_buffers $insertion ss 100
delay_register_tree u_core_clock_mux.u_mux/Y macro_clock_root/A $partition_clocks $insertion 55 \
    BUFx16f_ASAP7_75t_SL ss
tap_bus_test_clock $bus_test_clock u_core_clock_mux.u_mux/Y u_hclk_mux.u_mux/A1 ss 100
detailed_placement
report_macro_leads $partition_clocks ss

# port budgets follow the tree
set ::clock_tree_built 1
read_functional_mode
estimate_parasitics -placement
report_clock_tree {ss ff}
report_clock_skew -scenes ss -include_internal_latency

# repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5

# hold in the shift mode, once the functional repair stands
add_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_hold_buffers
report_corner_slacks {ss ff shift_ss shift_ff}
report_clock_tree {ss ff}
report_macro_leads $partition_clocks ss
report_macro_leads $partition_clocks ff
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $build/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout} \
    > $build/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_cts.odb
write_def $build/4_cts.def
