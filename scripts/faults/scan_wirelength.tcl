source flow/$::env(LEVEL)/setup.tcl
read_db $::env(DATABASE)

# every other scan flop is mirrored through the die centre, away from its chain neighbours
set block [ord::get_db_block]
set die [$block getDieArea]
set index 0
set moved 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [incr index] % 2} {
        continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {[$die xMax] + [$die xMin] - [$box xMax]}] [expr {[$die yMax] + [$die yMin] - [$box yMax]}]
    incr moved
}
puts "moved $moved scan flops"

write_db $::env(DATABASE)
