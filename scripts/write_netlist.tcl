source [file join [file dirname [info script]] .. flow lib asap7.tcl]

read_asap7_lefs
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
