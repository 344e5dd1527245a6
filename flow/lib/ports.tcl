# The func constraints hold the scan and BIST inputs by case analysis, but these
# switch in the test and BIST modes, which the flow does not time. Freeing them lets
# repair mend their slew and hold as well. The scan inputs get an early budget of 0,
# as the other ports have.
proc free_test_inputs {clock held scan_inputs} {
    unset_case_analysis [get_ports $held]
    set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $scan_inputs]
}

proc buffer_like {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master]}
}

# Repair buffers no port under case analysis, so each port that does not meet a
# single buffer or inverter gets a buffer of its own. Clock ports are left to the tree.
proc buffer_bare_ports {buffer} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        # an input that no cell reads does not switch anything, and gets no buffer
        set iterms [$net getITerms]
        if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [buffer_like [lindex $iterms 0]])} {
            continue
        }
        insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer
        incr count

        # loads inside the block go back in front of an output's buffer
        if {[$bterm getIoType] eq "OUTPUT"} {
            set port_net [$bterm getNet]
            set driver [net_driver $port_net]
            set inside [[[$driver getInst] findITerm A] getNet]
            foreach iterm [$port_net getITerms] {
                if {$iterm ne $driver} {
                    $iterm disconnect
                    $iterm connect $inside
                }
            }
        }
    }
    puts "port buffers: $count added"
}
