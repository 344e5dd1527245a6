source flow/$::env(LEVEL)/setup.tcl
read_db $::env(DATABASE)

# two buffers named as repair names its hold buffers, in front of an address pin of three SRAMs
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]] && [llength $pins] < 3} {
        lappend pins [$inst getName]/addr_in\[0\]
    }
}
foreach pin $pins {
    foreach stage {1 2} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name hold_fault
    }
}
set added [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] hold_fault*]
puts "added [llength $added] buffers: [join $added]"

write_db $::env(DATABASE)
