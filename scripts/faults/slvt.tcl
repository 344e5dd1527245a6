source flow/$::env(LEVEL)/setup.tcl
read_db $::env(DATABASE)

# two in five cells of the other flavours go to the same cell in SLVT
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    set fast [$db findMaster ${stem}SL]
    if {$fast ne "NULL" && [incr index] % 5 < 2} {
        $inst swapMaster $fast
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(DATABASE)
