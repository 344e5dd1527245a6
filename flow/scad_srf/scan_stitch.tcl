# the top's four scan chains, stitched by location after global placement
# In shift mode tck reaches the flops on three trees of one clock: its own (the BIST status
# synchronizers), through the hclk root (the bus registers) and through the core root (the rest).
# The flops are ordered tree by tree. Within a tree the south strip goes first, from west to east,
# and the rest follows from east to west, each in tiles 60 um wide, each tile up its west half and
# down its east half in bands (as in the partitions), so that no step of a chain crosses the empty
# rows between the south strip and the spine. That order is cut into four chains of equal count;
# where a chain changes tree, a lockup latch on the clock of the flop before stands.
# No chain, and no run of one tree within a chain, ends on a synchronizer's first stage.
# Each chain ends in an AND with test mode, in place of the buffer that held its scan_out low.
proc tile_order {flops band tile direction} {
  set tiles [dict create]
  foreach flop $flops {
    dict lappend tiles [expr {[lindex [inst_center $flop] 0] / $tile}] $flop
  }
  set order {}
  foreach index [lsort -integer $direction [dict keys $tiles]] {
    lappend order {*}[order_stripe [dict get $tiles $index] $band]
  }
  return $order
}

proc tree_order {flops band tile south_edge} {
  set south {}
  set rest {}
  foreach flop $flops {
    if {[lindex [inst_center $flop] 1] < $south_edge} {
      lappend south $flop
    } else {
      lappend rest $flop
    }
  }
  concat [tile_order $south $band $tile -increasing] [tile_order $rest $band $tile -decreasing]
}

proc stitch_top_scan_chains {first_chain chains test_mode_pin south_edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(5.4 * $dbu)}]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set test_mode [[$block findITerm $test_mode_pin] getNet]
  set trees {tck hclk core_clk}

  # all_registers follows the clocks through the root muxes whatever the case analysis, so
  # core_clk reaches the bus registers through the hclk root's test input, and tck reaches
  # every register. A register counts as on the core tree only when hclk does not reach it,
  # and as on the tck tree only when neither root does.
  set tree_of [dict create]
  foreach tree {hclk core_clk} {
    foreach cell [all_registers -clock $tree -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $tree_of $inst]} {
        dict set tree_of $inst $tree
      }
    }
  }
  foreach cell [all_registers -clock tck -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $tree_of $inst]} {
      dict set tree_of $inst tck
    }
  }

  set by_tree [dict create]
  foreach tree $trees {
    dict set by_tree $tree {}
  }
  foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    set flop [sta::sta_to_db_inst $cell]
    if {![dict exists $tree_of $flop]} {
      error "scan flop [$flop getName] is on none of the trees $trees"
    }
    dict lappend by_tree [dict get $tree_of $flop] $flop
  }
  set flops {}
  foreach tree $trees {
    lappend flops {*}[tree_order [dict get $by_tree $tree] $band [expr {int(60 * $dbu)}] \
      [expr {int($south_edge * $dbu)}]]
  }
  set total [llength $flops]

  set lengths {}
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port_index [expr {$first_chain + $chain}]
    set order [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

    # a synchronizer's first stage at the end of a tree's run trades places with the
    # nearest flop before it on that tree that is no first stage
    set last [expr {[llength $order] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set flop [lindex $order $index]
      set tree [dict get $tree_of $flop]
      if {$index < $last && [dict get $tree_of [lindex $order $index+1]] eq $tree} {
        continue
      }
      if {![string match *.meta* [$flop getName]]} {
        continue
      }
      set other [expr {$index - 1}]
      while {$other >= 0 && [dict get $tree_of [lindex $order $other]] eq $tree
          && [string match *.meta* [[lindex $order $other] getName]]} {
        incr other -1
      }
      if {$other < 0 || [dict get $tree_of [lindex $order $other]] ne $tree} {
        error "chain $port_index: no flop on $tree to trade places with [$flop getName]"
      }
      lset order $index [lindex $order $other]
      lset order $other $flop
    }

    set previous [net_of "scan_in\[$port_index\]"]
    set before ""
    foreach flop $order {
      if {$before ne "" && [dict get $tree_of $flop] ne [dict get $tree_of $before]} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${port_index}_$latches]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
        set previous [odb::dbNet_create $block scan_lockup_q_${port_index}_$latches]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[inst_center $before]
        $latch setPlacementStatus PLACED
        incr latches
      }
      reconnect $flop SI $previous
      set previous [[$flop findITerm QN] getNet]
      set before $flop
    }

    # the buffer that held scan_out low gives way to the test mode gate
    set port [net_of "scan_out\[$port_index\]"]
    foreach iterm [$port getITerms] {
      if {![$iterm isOutputSignal]} {
        error "scan_out\[$port_index\] has loads inside the block"
      }
      set holder [$iterm getInst]
      $iterm disconnect
      set input [[$holder findITerm A] getNet]
      odb::dbInst_destroy $holder
      if {[llength [$input getITerms]] == 1} {
        set tie [[lindex [$input getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
      }
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$port_index]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $port
    set pin [lindex [[lindex [$port getBTerms] 0] getBPins] 0]
    set box [$pin getBBox]
    $gate setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
    $gate setPlacementStatus PLACED

    lappend lengths [llength $order]
  }
  puts "scan chains: [join $lengths /] flops, $latches lockup latches"
  return $lengths
}
