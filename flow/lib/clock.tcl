proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches $pin"
    }
    expr {($early + $late) / 2}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tree builder would balance the memories against the registers, so their clock
# pins are taken off the clock net until the register tree stands.
proc detach_macro_clocks {pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set iterm [$inst findITerm $pin]
            lappend detached $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    return $detached
}

proc clock_subtree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# mean arrival at the registers that launch into a macro's inputs
proc launch_arrival {inst scene} {
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        if {[[sta::sta_to_db_inst $start] isBlock]} {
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

# The macros get a small tree of their own, built from the clock source. Its root is
# then moved to the register tree net whose arrival puts the macro pins the given
# lead ahead of their launching registers, on average, in the given scene.
proc build_macro_branch {detached buffers lead scene reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set branch [odb::dbNet_create $block macro_clock]
    $branch setSigType CLOCK
    set source ""
    set xs {}
    set ys {}
    foreach {iterm net} $detached {
        $iterm connect $branch
        set source $net
        lassign [inst_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }

    set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffers end]] macro_clock_root]
    $root setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $root setPlacementStatus PLACED
    [$root findITerm Y] connect $branch
    [$root findITerm A] connect $source
    clock_tree_synthesis -clk_nets macro_clock -buf_list $buffers -no_tree_balance
    estimate_parasitics -placement

    # branch delay and wanted arrival of each macro
    set root_arrival [clock_arrival macro_clock_root/A $scene]
    set wanted {}
    foreach {iterm net} $detached {
        set delay [expr {[clock_arrival [iterm_name $iterm] $scene] - $root_arrival}]
        lappend wanted [expr {[launch_arrival [$iterm getInst] $scene] - $lead - $delay}]
    }
    set target [mean $wanted]

    # nearest tap in time among the register tree's buffers within reach of the root
    set branch_nets [clock_subtree_nets $branch]
    lassign [inst_center $root] root_x root_y
    set best $source
    set best_miss [expr {abs($target - $root_arrival)}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net in $branch_nets} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [inst_center [$driver getInst]] x y
        if {abs($x - $root_x) + abs($y - $root_y) > $reach * $dbu} {
            continue
        }
        set miss [expr {abs($target - [clock_arrival [iterm_name $driver] $scene])}]
        if {$miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "macro clock: tap %s, wanted %.1f, missed by %.1f" [$best getName] $target $best_miss]
    return $best
}

# lead of each macro's clock over its launching registers
proc report_macro_leads {detached scene} {
    set leads {}
    foreach {iterm net} $detached {
        set inst [$iterm getInst]
        set lead [expr {[launch_arrival $inst $scene] - [clock_arrival [iterm_name $iterm] $scene]}]
        puts [format "macro lead %s %s %.1f" $scene [$inst getName] $lead]
        lappend leads $lead
    }
    puts [format "macro lead %s: min %.1f mean %.1f max %.1f" $scene \
        [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]
}
