set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/detail_place.odb
source [file join [file dirname [info script]] common.tcl]
read_sdc $::env(FUNC_SDC)
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan [floorplan_plan $block]

# Clock gates at a stronger size. At x1 a gate and the subtree behind it came out up to
# 45 ps later than the free branches, which the tree builder does not see.
set gate_master [$db findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Macro clock pins off the clock net, so that the tree builder puts no separate macro
# tree under them; they join the register tree below
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -apply_ndr none
estimate_parasitics -placement
set ::clock_tree_built 1

proc micron {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc pin_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc add_buffer {name master input x y} {
  global block db
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  return $net
}

# The macros hang on a trunk of their own from the earliest tree net: a trunk buffer in the
# strip west of the macro band (the only rows there), a buffer for each level of the stack
# and for the tags, and a buffer for each macro. Each macro has a wire of its own, because a
# buffer that drove a whole level reached the far macro 105 ps after its own output. Delay
# buffers ahead of each macro's buffer then even out the wire lengths.
set strip_x [expr {([dict get $plan strip_west] + [dict get $plan band_west]) / 2.0}]
set levels {}
foreach pin $macro_pins {
  set name [plain_name [$pin getInst]]
  set level tags
  if {![string match u_tag* $name]} {
    lassign [[$pin getInst] getLocation] x y
    dict for {bank stack_y} [dict get $plan stack_y] {
      if {abs($y / double($dbu) - $stack_y) < 1.0} {
        set level level$bank
      }
    }
  }
  dict lappend levels $level $pin
}

# Aim of the macros: ahead of the mean register arrival at SS
set register_mean [mean [dict values [dict get [::clock_arrival::sinks clk] ss]]]
set macro_aim [expr {$register_mean - $macro_clock_lead}]
puts [format "cts: registers at %.1f ps on average at SS, macros aimed at %.1f ps" $register_mean $macro_aim]

# Earliest net of the register tree
set root {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [string match *pclk* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {![catch {clock_arrival [iterm_name $output] ss} arrival] && ($root eq {} || $arrival < [lindex $root 1])} {
    set root [list [$output getNet] $arrival]
  }
}
puts [format "cts: macro trunk from %s at %.1f ps" [[lindex $root 0] getName] [lindex $root 1]]

set pin_y {}
foreach pin $macro_pins {
  dict set pin_y $pin [lindex [pin_center $pin] 1]
}
set trunk_y [mean [dict values $pin_y]]
set trunk [add_buffer clock_macro_trunk $macro_trunk_buffer [lindex $root 0] $strip_x $trunk_y]
set macro_input {}
dict for {level pins} $levels {
  set level_net [add_buffer clock_macro_$level $macro_trunk_buffer $trunk $strip_x \
    [mean [lmap pin $pins {dict get $pin_y $pin}]]]
  foreach pin $pins {
    set name [lindex [split [plain_name [$pin getInst]] /] 0]
    set net [add_buffer clock_macro_$name $macro_clock_buffer $level_net $strip_x [dict get $pin_y $pin]]
    $pin connect $net
    dict set macro_input $pin [[$block findInst clock_macro_${name}_buffer] findITerm A]
  }
}

set tolerance 6.0
set added 0
for {set round 0} {$round < 30} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach pin $macro_pins {
    set arrival [clock_arrival [iterm_name $pin] ss]
    dict set macro_arrival $pin $arrival
    if {$arrival < $macro_aim - $tolerance} {
      set input [dict get $macro_input $pin]
      set source [$input getNet]
      lassign [pin_center $input] x y
      set name [lindex [split [plain_name [$pin getInst]] /] 0]
      incr added
      $input disconnect
      $input connect [add_buffer clock_macro_${name}_delay$added $clock_delay_buffer $source $x $y]
      dict set macro_input $pin [[$block findInst clock_macro_${name}_delay${added}_buffer] findITerm A]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
foreach pin $macro_pins {
  puts [format "cts: %s at %.1f ps at SS" [plain_name [$pin getInst]] [dict get $macro_arrival $pin]]
}
puts "cts: $added delay buffers on the macro branches"

source [file join [file dirname [info script]] scan_order.tcl]

# Port budgets follow the tree, so the constraints are read again
read_timing_constraints

source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair: slew and load, setup at SS, then hold at FF with a margin. As in placement,
# repair neither moves cells nor takes buffers out, to keep cells inside their fences.
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_buffer_removal
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -max_buffer_percent 25

source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

report_clock_arrivals $report_dir/cts_clock.rpt cts

report_cell_mix cts

write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
