set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/cts.odb
source [file join [file dirname [info script]] common.tcl]
read_timing_constraints

# Global route on the signal layers, with no overflow accepted
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment
global_route -guide_file $layout_dir/route.guide -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes: setup, then hold, then slew and load. Hold keeps a wider
# margin than after the tree, because sign-off read the L2 inputs into the lag 7 ps worse
# than these wires did. The functional constraints hold scan_en at 0, and the timer then
# reports no slew on its tree, which reached 391 ps at the SE pins against 320 on the
# extracted layout, so its case is lifted for the slew repair, with a margin on slew. That
# repair comes last, because setup repair sizes cells for area too and shrank the tree's
# buffers, which no constrained path passes, to 359 ps at the SE pins.
global_route -start_incremental

# Clock trim on the global routes. The tree builder's estimate of its branches was off by up
# to 44 ps once the branches had routes: the macro branches are long wires whose layers the
# clock-tree stage could only guess, so the far column came out early, and leaves in the
# crowded east of the checker region came out late. At SS on the routes, every leaf whose
# earliest register lies more than clock_trim_window below the latest register, and every
# macro earlier than the clock-tree stage's aim, gets delay until it reaches that floor or aim.
# A leaf behind a clock buffer gets delay buffers ahead of that buffer. A leaf behind a clock
# gate first steps its gate down clock_gate_ladder, in place: a delay buffer ahead of a gate
# in the packed store-buffer rows was legalized up to 49 um away, which made that leaf 20 ps
# later than this estimate and the latest of the 1000 MHz layout. A step that takes the slew
# at any of the gate's loads over clock_trim_max_slew at SS is taken back in the next round,
# and that gate steps no further: sign-off holds register clock pins to 60 ps at TT, and gates
# of the smallest sizes gave up to 110 ps there. A gate at the ladder's end, or held back by
# the slew, gets delay buffers ahead of it, as a clock buffer does.
set block [ord::get_db_block]
set db [ord::get_db]

proc delay_ahead {input name} {
  global block db clock_delay_buffer
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] ${name}_buffer]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  lassign [[$input getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $input disconnect
  $input connect $net
}

# The next slower master of a clock gate on the ladder, or {} at its end
proc slower_gate {inst} {
  global clock_gate_ladder
  set at [lsearch -exact $clock_gate_ladder [[$inst getMaster] getName]]
  if {$at < 0 || $at == [llength $clock_gate_ladder] - 1} {
    return {}
  }
  return [lindex $clock_gate_ladder [expr {$at + 1}]]
}

# Worst slew at SS over the loads of a clock gate, in ps
proc gate_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [iterm_name $iterm]]
    foreach edge {rise fall} {
      set worst [expr {max($worst, 1e12 * [sta::time_ui_sta [get_property $pin slew_max_$edge]])}]
    }
  }
  return $worst
}

set trimmed_leaves 0
set trimmed_macros 0
set slowed_gates 0
set slew_backs 0
# Gates stepped in the last round, with the master they had before, and gates that step no further
set stepped {}
set ladder_end {}
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
  estimate_parasitics -global_routing
  set backs 0
  dict for {gate before} $stepped {
    if {[gate_load_slew $gate] > $clock_trim_max_slew} {
      $gate swapMaster [$db findMaster $before]
      dict set ladder_end $gate 1
      incr slowed_gates -1
      incr slew_backs
      incr backs
    }
  }
  set stepped {}
  if {$backs > 0} {
    continue
  }
  set leaf_first {}
  set register_arrivals {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] ss] {
    if {[string match *u_macro* [get_full_name $pin]]} {
      continue
    }
    lappend register_arrivals $time
    set leaf [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $leaf_first $leaf] || $time < [dict get $leaf_first $leaf]} {
      dict set leaf_first $leaf $time
    }
  }
  if {$round == 0} {
    set floor [expr {[tcl::mathfunc::max {*}$register_arrivals] - $clock_trim_window}]
    set macro_aim [expr {max([mean $register_arrivals] - $macro_clock_lead, $floor + $clock_trim_tolerance)}]
  }
  set changed 0
  dict for {leaf first} $leaf_first {
    if {$first >= $floor} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set slower {}
    if {![dict exists $ladder_end $driver]} {
      set slower [slower_gate $driver]
    }
    if {$slower ne {}} {
      dict set stepped $driver [[$driver getMaster] getName]
      $driver swapMaster [$db findMaster $slower]
      incr slowed_gates
    } else {
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      delay_ahead $input clock_leaf_trim$trimmed_leaves
      incr trimmed_leaves
    }
    set changed 1
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[clock_arrival [iterm_name [$inst findITerm clk]] ss] >= $macro_aim - $clock_trim_tolerance} {
      continue
    }
    set name [lindex [split [plain_name $inst] /] 0]
    delay_ahead [[$block findInst clock_macro_${name}_buffer] findITerm A] clock_macro_${name}_trim$trimmed_macros
    incr trimmed_macros
    set changed 1
  }
  if {!$changed} {
    break
  }
}
puts [format "route: clock floor %.1f ps and macro aim %.1f ps at SS, %d clock gate steps (%d taken back for slew), %d leaf and %d macro delay buffers in %d rounds" \
  $floor $macro_aim $slowed_gates $slew_backs $trimmed_leaves $trimmed_macros $round]
if {$round == $clock_trim_rounds} {
  error "route: clock trim still changing after $clock_trim_rounds rounds"
}

repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -max_buffer_percent 25
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $layout_dir/route.odb
write_def $layout_dir/route.def

# Timing on extracted wires; the database is written before, since extraction drops the
# router's patches. The timer sees the extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/route_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_clock_arrivals $report_dir/route_clock.rpt route
report_cell_mix route
