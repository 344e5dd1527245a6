proc cell_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

# state of every placed standard cell, by name
proc cell_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set snapshot [$inst getName] [cell_state $inst]
        }
    }
    return $snapshot
}

proc unchanged_cells {snapshot} {
    set block [ord::get_db_block]
    set cells {}
    dict for {name state} $snapshot {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [cell_state $inst] eq $state} {
            lappend cells $inst
        }
    }
    return $cells
}

# The legalizer may otherwise shift any cell, and each shift costs that cell's wires.
proc lock_cells {snapshot} {
    foreach inst [unchanged_cells $snapshot] {
        $inst setPlacementStatus LOCKED
    }
}

proc unlock_cells {snapshot} {
    set block [ord::get_db_block]
    foreach name [dict keys $snapshot] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# signal nets on every cell that is new, moved, resized or connected anew
proc touched_nets {snapshot} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
            continue
        }
        if {[dict exists $snapshot $name] && [cell_state $inst] eq [dict get $snapshot $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict values $nets
}
