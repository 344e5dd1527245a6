source flow/$::env(LEVEL)/setup.tcl
read_db $::env(DATABASE)

# the clock port is cut from its tree, so no mode clocks a register
set port [[ord::get_db_block] findBTerm core_clk]
$port disconnect
puts "core_clk net now [$port getNet]"

write_db $::env(DATABASE)
