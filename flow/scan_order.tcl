# Scan chains ordered again once the tree stands. Each chain keeps its flops,
# its first and its last flop, but the flops between run leaf by leaf: the
# flops of one leaf net follow each other, and the leaves follow the order of
# their flops' mean place in the stitched chain. A shift path between two leaves
# missed hold at FF whenever the capture clock came over 10 ps after the
# launch clock, which half of the stitched paths risked, while a path inside one
# leaf kept about 20 ps.

set block [ord::get_db_block]

# Cells that layout added, which go once they drive nothing
proc added_cell {inst} {
  set leaf [lindex [split [plain_name $inst] /] end]
  return [expr {[is_buffer $inst] && [regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length|hold)} $leaf]}]
}

# Chains as stitched, from the stitch's own listing
set scan_chains {}
set stitched [open $layout_dir/${design}_scan_stitch.txt]
gets $stitched
while {[gets $stitched line] >= 0} {
  lassign $line index position name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan_order: $name of chain $index is not a stitched flop of this design"
  }
  if {$position != [llength [lindex $scan_chains $index]]} {
    error "scan_order: chain $index of the listing is out of order at $position"
  }
  if {$index == [llength $scan_chains]} {
    lappend scan_chains {}
  }
  lset scan_chains $index end+1 $inst
}
close $stitched

# New order of each chain's inner flops, leaf by leaf
proc leaf_order {chain} {
  set inner [lrange $chain 1 end-1]
  set leaves {}
  set position 0
  foreach inst $inner {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order [list [lindex $chain 0]]
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [lsort -integer -index 0 [lindex $entry 1]] {
      lappend order [lindex $member 1]
    }
  }
  lappend order [lindex $chain end]
  return $order
}

# Each SI onto the QN net of the flop before it. An added cell left without
# loads goes, and so does any added cell that fed only it.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq {} || ![added_cell $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set moved 0
set listing [open $layout_dir/${design}_scan_order.txt w]
puts $listing "chain position flop"
set index 0
foreach chain $scan_chains {
  set order [leaf_order $chain]
  if {[llength $order] != [llength $chain] || [lsort [lmap inst $order {plain_name $inst}]] ne [lsort [lmap inst $chain {plain_name $inst}]]} {
    error "scan_order: chain $index lost or gained flops"
  }
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    set previous [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      drop_unloaded $old
      incr moved
    }
  }
  set leaves [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
  set changes 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    if {[[[lindex $order $position] findITerm CLK] getNet] ne [[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  puts "scan_order: chain $index, [llength $order] flops on $leaves leaf nets, $changes leaf changes"
  set position 0
  foreach inst $order {
    puts $listing "$index $position [plain_name $inst]"
    incr position
  }
  incr index
}
close $listing
puts "scan_order: $moved SI pins moved in $index chains"
