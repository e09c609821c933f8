# Netlist, chain table and non-scan flops of a stitched layout, for the shift simulation
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set def_file $::env(SCAN_DEF)
set chain_file $::env(SCAN_CHAINS)
set out_dir $::env(SCAN_OUT)

# Layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# The instance that drives a net, through buffers
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Every input of the cell on a tie cell, as a spare has until a fix takes it into use
proc tied_off {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# Input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match *INV* $master] || [string match HB* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Flop or input port that drives a net through buffers and inverters, with a
# mark when an odd number of inverters stands between
proc link_source {net} {
  set odd 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $odd]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return [list {} $odd]
    }
    set master [[$driver getMaster] getName]
    if {[string match *INV* $master]} {
      set odd [expr {!$odd}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list [plain_name $driver] $odd]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list {} $odd]
}

proc clock_port {inst} {
  return [source_port [[$inst findITerm CLK] getNet]]
}

set failures {}

# Chain table: chain, position, flop
set chains {}
set listed {}
set table [open $chain_file]
gets $table
while {[gets $table line] >= 0} {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line chain position name
  if {[dict exists $listed $name]} {
    lappend failures "$name is listed twice"
  }
  dict set listed $name $chain
  dict lappend chains $chain [list $position $name]
}
close $table
if {[dict size $chains] != 17} {
  lappend failures "the chain table holds [dict size $chains] chains, not 17"
}

# Every scan flop in exactly one chain, every other sequential cell accounted for
set scan_flops 0
set non_scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set master_name [$master getName]
  if {[is_scan_flop $master]} {
    incr scan_flops
    if {![dict exists $listed $name]} {
      lappend failures "scan flop $name is in no chain"
    }
  } elseif {[string match ICG* $master_name]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend failures "clock gate $name has no test enable from scan_en"
    }
    dict lappend non_scan "clock gate, test enable held high in shift" "$name $master_name"
  } elseif {[string match *rst_sync* $name] && [$master findMTerm RESETN] ne "NULL"} {
    dict lappend non_scan "reset synchronizer, asynchronous clear, no scan flop has one" "$name $master_name"
  } elseif {[string match spare_* $name] && [tied_off $inst]} {
    dict lappend non_scan "spare flop, clock and data on tie cells" "$name $master_name"
  } else {
    dict lappend non_scan "NOT ALLOWED, no scan twin" "$name $master_name"
    lappend failures "flop $name ($master_name) has no scan and is no reset synchronizer"
  }
}

# Chain lengths and inversions, and the last flop of each chain
set lengths {}
set inversions {}
set summary {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [lsort -integer -index 0 [dict get $chains $chain]]
  set inverted 0
  set expected 0
  set previous "scan_in\[$chain\]"
  foreach entry $flops {
    lassign $entry position name
    if {$position != $expected} {
      lappend failures "chain $chain has no position $expected"
    }
    incr expected
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "chain $chain: $name is not in the layout"
      continue
    }
    set master [$inst getMaster]
    if {![is_scan_flop $master]} {
      lappend failures "chain $chain: $name is no scan flop"
      continue
    }
    lassign [link_source [[$inst findITerm SI] getNet]] source odd
    if {$source ne $previous} {
      lappend failures "chain $chain position $position: SI comes from '$source', not $previous"
    } elseif {$odd} {
      lappend failures "chain $chain position $position: an odd number of inverters before SI"
    }
    set previous $name

    # QN-only scan flops shift out the complement of SI
    if {[$master findMTerm Q] eq "NULL"} {
      set inverted [expr {!$inverted}]
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [link_source [$port getNet]] ne [list $previous 0]} {
    lappend failures "chain $chain: scan_out\[$chain\] is not driven by $previous through an even number of inverters"
  }
  lappend lengths [llength $flops]
  lappend inversions $inverted

  # A chain must not end on the first stage of a synchronizer
  set last [$block findInst [lindex $flops end 1]]
  set last_clock [clock_port $last]
  set first_stage 0
  if {[string match *u_sync_*meta* [plain_name $last]]} {
    set first_stage 1
  }
  set source [driver_through_buffers [[$last findITerm D] getNet]]
  if {$source ne {} && [[$source getMaster] isSequential] && ![[$source getMaster] isBlock]
      && ![string match ICG* [[$source getMaster] getName]] && [clock_port $source] ne $last_clock} {
    set first_stage 1
  }
  if {$first_stage} {
    lappend failures "chain $chain ends on synchronizer first stage [plain_name $last]"
  }
  lappend summary [format "%-5d %-6d %-5s %-8s %s" $chain [llength $flops] $last_clock \
    [expr {$inverted ? "yes" : "no"}] [plain_name $last]]
}

# Report
set report [open $out_dir/chains.rpt w]
puts $report "layout $def_file"
puts $report "chain table $chain_file"
puts $report "scan flops $scan_flops, listed [dict size $listed]"
puts $report ""
puts $report "chain flops clock inverted last"
foreach line $summary {
  puts $report $line
}
puts $report ""
puts $report "Sequential cells without scan"
dict for {reason cells} $non_scan {
  puts $report "  $reason: [llength $cells]"
  foreach cell $cells {
    puts $report "    $cell"
  }
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

# Chain shape for the testbench
set shape [open $out_dir/scan_chains.sv w]
puts $shape "// Written by checks/scan_shift/netlist.tcl from $chain_file"
puts $shape "`timescale 1ns/1ps"
puts $shape "package scan_chains;"
puts $shape "  localparam int CHAINS = [llength $lengths];"
puts $shape "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $shape "  localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
puts $shape "  localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $shape "endpackage"
close $shape

# Fill, decap and tap cells carry no logic and have no simulation model
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      lappend physical_masters $name
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/cheget_l1d.v

if {[llength $failures] > 0} {
  puts "scan_shift: [llength $failures] structural faults, see $out_dir/chains.rpt"
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  exit 1
}
puts "scan_shift: structure ok, $scan_flops scan flops in [llength $lengths] chains"
