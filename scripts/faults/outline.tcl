source flow/$::env(LEVEL)/setup.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
$block setCoreArea [odb::Rect 0 0 0 0]
set core [$block getCoreArea]
puts "core now [$core dx] x [$core dy]"

write_db $::env(DATABASE)
