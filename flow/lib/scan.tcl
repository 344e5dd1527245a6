proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# The scan twin has two more pins, which swapMaster refuses, so each flop is made
# again under its own name. SI takes the flop's own QN until the chains are stitched.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set enable [net_of $scan_enable]
    set count 0
    foreach cell [get_cells -filter "ref_name =~ DFFHQN*" *] {
        set flop [sta::sta_to_db_inst $cell]
        set name [$flop getName]
        set twin [[ord::get_db] findMaster [regsub {^DFFHQN} [[$flop getMaster] getName] SDFH]]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$flop findITerm $pin] getNet]
        }
        odb::dbInst_destroy $flop

        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect [dict get $nets QN]
        incr count
    }
    return $count
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops of one stripe, up its west half and down its east half in bands, so the
# chain starts and ends at the south edge beside the scan ports
proc order_stripe {flops band} {
    set xs [lsort -integer [lmap flop $flops {lindex [inst_center $flop] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            set along [expr {$row % 2 ? -$x : $x}]
            lappend west [list $row $along $flop]
        } else {
            set along [expr {$row % 2 ? $x : -$x}]
            lappend east [list [expr {-$row}] $along $flop]
        }
    }
    set order {}
    foreach half [list $west $east] {
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# Stripes of equal count, from west to east, give balanced chains in placement
# order. Each chain closes with a lockup latch and an AND with test mode, which
# takes the place of the tie cell that held scan_out low.
proc stitch_scan_chains {chains scan_in scan_out test_mode} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {int(5.4 * $dbu)}]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

    set flops {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
        set flop [sta::sta_to_db_inst $cell]
        lappend flops [list [lindex [inst_center $flop] 0] $flop]
    }
    set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
    set total [llength $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set order [order_stripe [lrange $flops $first $last] $band]

        set previous [net_of "$scan_in\[$chain\]"]
        foreach flop $order {
            reconnect $flop SI $previous
            set previous [[$flop findITerm QN] getNet]
        }

        set tail [lindex $order end]
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
        set latched [odb::dbNet_create $block scan_lockup_q_$chain]
        [$latch findITerm Q] connect $latched
        $latch setLocation {*}[inst_center $tail]
        $latch setPlacementStatus PLACED

        set port [net_of "$scan_out\[$chain\]"]
        if {[llength [$port getITerms]] > 1} {
            error "scan_out\[$chain\] has loads inside the block"
        }
        foreach iterm [$port getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                odb::dbInst_destroy $tie
            }
        }
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
        [$gate findITerm A] connect [net_of $test_mode]
        [$gate findITerm B] connect $latched
        [$gate findITerm Y] connect $port
        set pin [lindex [[lindex [$port getBTerms] 0] getBPins] 0]
        set box [$pin getBBox]
        $gate setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
        $gate setPlacementStatus PLACED

        lappend lengths [llength $order]
    }
    return $lengths
}
