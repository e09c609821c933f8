# Scan chain list for the hand-off, checked link by link against the netlist
source [file join [file dirname [info script]] settings.tcl]

set netlist $::env(HANDOFF_NETLIST)
set chain_list $::env(HANDOFF_CHAIN_LIST)
set chain_report $::env(HANDOFF_CHAINS)
foreach file [list $netlist $chain_list] {
  if {![file exists $file] || [file size $file] == 0} {
    error "handoff_scan: no $file"
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_buffer {master} {
  global buffer_masters
  foreach pattern $buffer_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Driver of a net: the input port or the instance behind it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# Flop or port behind a net through buffers and inverters, with the inverters passed
proc link_source {net} {
  set inverters 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $inverters]
    }
    if {$kind eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![is_buffer $master]} {
      return [list [plain_name $driver] $inverters]
    }
    if {[string match *INV* $master]} {
      incr inverters
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list {} $inverters]
}

# Clock port and active edge of a flop, through the tree's buffers, inverters and clock gates
proc flop_clock {inst} {
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return "$driver [expr {$inverted ? "fall" : "rise"}]"
    }
    if {$kind eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "handoff_scan: no clock port behind [plain_name $inst]"
}

# Scan flops of the netlist
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops [plain_name $inst] $inst
  }
}
if {[dict size $scan_flops] == 0} {
  error "handoff_scan: $netlist holds no scan flop"
}

# Chain list of the stitch: chain, position, flop
set chains {}
set source [open $chain_list]
if {[gets $source] ne "chain position flop"} {
  error "handoff_scan: $chain_list has no chain list header"
}
while {[gets $source line] >= 0} {
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]
      || ![string is integer -strict [lindex $line 1]]} {
    error "handoff_scan: cannot read line '$line' of $chain_list"
  }
  lassign $line chain position flop
  dict lappend chains $chain [list $position $flop]
}
close $source
set chain_count [expr {2 * $clk_chains_per_region + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    error "handoff_scan: chain $chain is not in $chain_list"
  }
}
if {[dict size $chains] != $chain_count} {
  error "handoff_scan: $chain_list holds [dict size $chains] chains, not $chain_count"
}

# Each chain from its scan_in port to its scan_out port, link by link
set on_chain {}
set rows {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [lsort -integer -index 0 [dict get $chains $chain]]
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set previous $scan_in
  set inverted 0
  set clocks {}
  set expected 0
  foreach entry $flops {
    lassign $entry position flop
    if {$position != $expected} {
      error "handoff_scan: chain $chain has no position $expected"
    }
    incr expected
    if {![dict exists $scan_flops $flop]} {
      error "handoff_scan: chain $chain position $position: $flop is no scan flop of $netlist"
    }
    if {[dict exists $on_chain $flop]} {
      error "handoff_scan: $flop is on two chains"
    }
    dict set on_chain $flop $chain
    set inst [dict get $scan_flops $flop]
    lassign [link_source [[$inst findITerm SI] getNet]] link inverters
    if {$link ne $previous} {
      error "handoff_scan: chain $chain position $position: SI of $flop comes from '$link', not $previous"
    }
    dict set clocks [flop_clock $inst] 1

    # A flop with only QN shifts out the complement of SI
    set inverted [expr {($inverted + $inverters + ([[$inst getMaster] findMTerm Q] eq "NULL")) % 2}]
    set previous $flop
  }
  set port [$block findBTerm $scan_out]
  if {$port eq "NULL"} {
    error "handoff_scan: $netlist has no port $scan_out"
  }
  lassign [link_source [$port getNet]] link inverters
  if {$link ne $previous} {
    error "handoff_scan: $scan_out is driven from '$link', not from the chain's last flop $previous"
  }
  set inverted [expr {($inverted + $inverters) % 2}]
  if {[dict size $clocks] != 1} {
    error "handoff_scan: chain $chain has flops on the clocks [dict keys $clocks]"
  }
  lappend rows [list $chain $scan_in $scan_out {*}[lindex [dict keys $clocks] 0] [llength $flops] \
    [expr {$inverted ? "yes" : "no"}] $flops]
}

# Every scan flop on a chain
foreach flop [dict keys $scan_flops] {
  if {![dict exists $on_chain $flop]} {
    error "handoff_scan: scan flop $flop of $netlist is on no chain"
  }
}

set report [open $chain_report w]
puts $report "Scan chains of $design, checked link by link against [file tail $netlist]"
puts $report "Shift with scan_en high, on the given edge of the chain's clock. Position 0 is the flop next to scan_in."
puts $report "Inverted: scan_out gives the complement of the bit that was shifted in."
puts $report ""
puts $report [format "%-5s %-12s %-13s %-5s %-4s %6s %s" chain scan_in scan_out clock edge length inverted]
foreach row $rows {
  lassign $row chain scan_in scan_out clock edge length inverted
  puts $report [format "%-5d %-12s %-13s %-5s %-4s %6d %s" $chain $scan_in $scan_out $clock $edge $length $inverted]
}
puts $report ""
puts $report "chain position flop"
foreach row $rows {
  foreach entry [lindex $row end] {
    puts $report "[lindex $row 0] [join $entry { }]"
  }
}
close $report
puts "handoff_scan: [llength $rows] chains, [dict size $scan_flops] scan flops, every link checked"
