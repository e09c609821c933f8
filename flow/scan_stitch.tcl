source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/place_1.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set plan [floorplan_plan $block]
lassign [dict get $plan channel] channel_y0 channel_y1
set channel_middle [expr {($channel_y0 + $channel_y1) / 2.0 * [$block getDbUnitsPerMicron]}]

# Clock port and inversions behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_cache
  set start $net
  if {[info exists clock_cache($start)]} {
    return $clock_cache($start)
  }
  set inversions 0
  set source {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne {}} {
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_cache($start) [list $source [expr {$inversions % 2}]]
  return $clock_cache($start)
}

proc flop_clock {inst} {
  lassign [clock_source [[$inst findITerm CLK] getNet]] source inverted
  set falling [string match SDFL* [[$inst getMaster] getName]]
  return [list $source [expr {$inverted ^ $falling}]]
}

# Scan flops by clock, edge and region; top-level flops on clk join the nearer region
set scan_masters [dict values $scan_twins]
set chains {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [flop_clock $inst] source edge
  if {$source eq {}} {
    error "scan_stitch: no clock port found behind [plain_name $inst]"
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set region [$group getName]
  } elseif {$source eq "clk"} {
    lassign [$inst getLocation] x y
    set region [expr {$y > $channel_middle ? "main" : "checker"}]
  } else {
    set region top
  }
  dict lappend chains "$source $edge $region" $inst
}

# Synchronizer first stages: named so, or fed straight from a flop of another clock
proc first_stage {inst} {
  global sync_pattern
  if {[string match $sync_pattern [plain_name $inst]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
      if {[lindex [flop_clock $driver] 0] ne [lindex [flop_clock $inst] 0]} {
        return 1
      }
    }
  }
  return 0
}

# Chains of one region: equal-count slices by x, each run north on its west half and back south
proc order_chains {insts count} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $insts]
  set chains {}
  set total [llength $by_x]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set slice [lrange $by_x $first $last]
    set half [expr {[llength $slice] / 2}]
    set by_y {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}}
    set north [lsort -command $by_y [lrange $slice 0 [expr {$half - 1}]]]
    set south [lsort -decreasing -command $by_y [lrange $slice $half end]]
    set chain [concat $north $south]
    for {set turn 0} {$turn < [llength $chain] && [first_stage [lindex $chain end]]} {incr turn} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    if {[first_stage [lindex $chain end]]} {
      error "scan_stitch: chain $i of [llength $chain] flops holds synchronizers only"
    }
    lappend chains $chain
  }
  return $chains
}

set ordered {}
foreach key [dict keys $chains] {
  lassign $key source edge region
  set insts [dict get $chains $key]
  if {$source eq "clk" && $edge == 0 && $region eq "main"} {
    set first 0
    set count $clk_chains_per_region
  } elseif {$source eq "clk" && $edge == 0 && $region eq "checker"} {
    set first $clk_chains_per_region
    set count $clk_chains_per_region
  } elseif {$source eq "pclk" && $edge == 0} {
    set first [expr {2 * $clk_chains_per_region}]
    set count 1
  } else {
    error "scan_stitch: [llength $insts] flops on $source edge $edge in $region have no chain"
  }
  foreach chain [order_chains $insts $count] {
    dict set ordered $first $chain
    incr first
  }
}

# Scan-in port to the first flop, each QN to the next SI, the last QN to the scan-out port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc drive_output {block db port net} {
  global port_buffer
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  # The tie behind the port's buffer gives way to the chain
  if {$driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne {}} {
      set tie_net $port_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] ${port}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  # A tie left with no load goes
  if {[info exists tie_net] && $tie_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Every SDFH flop shifts out the complement of SI, so a chain of odd length delivers
# scan_in inverted at scan_out, as the report says for the shift test
set report [open $report_dir/scan_chains.rpt w]
puts $report "chain flops clock region inverted first last"
set listing [open $layout_dir/${design}_scan_chains.txt w]
puts $listing "chain position flop"
foreach index [lsort -integer [dict keys $ordered]] {
  set chain [dict get $ordered $index]
  set previous [port_net $block "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_${index}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $listing "$index $position [plain_name $inst]"
    incr position
  }
  drive_output $block $db "scan_out\[$index\]" $previous
  set first [lindex $chain 0]
  set regions [lsort -unique [lmap inst $chain {
    expr {[$inst getGroup] eq "NULL" ? "top" : [[$inst getGroup] getName]}
  }]]
  puts $report [format "%d %d %s %s %s %s %s" $index [llength $chain] [lindex [flop_clock $first] 0] \
    [join $regions +] [expr {[llength $chain] % 2 ? "yes" : "no"}] [plain_name $first] \
    [plain_name [lindex $chain end]]]
}
close $listing
close $report
# The clock-tree stage orders the chains again from this copy, and the final stage
# writes that order over the listing
file copy -force $layout_dir/${design}_scan_chains.txt $layout_dir/${design}_scan_stitch.txt
global_connect

write_db $layout_dir/scan_stitch.odb
write_def $layout_dir/scan_stitch.def
