# Timing views, wire values and shared procedures for every stage

file mkdir $layout_dir $report_dir
# From the clock tree on, a stage sets both_corners and is timed at SS and FF together; the
# views are written one corner a session, named by view_corner
if {[info exists view_corner] && $view_corner eq "ff"} {
  foreach lib $fast_libs {
    read_liberty $lib
  }
} elseif {[info exists both_corners] && $both_corners} {
  define_corners ss ff
  foreach lib $slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
source $platform_dir/setRC.tcl

# The platform gives the supply layers no resistance, which stops any report that reads it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
set_thread_count $thread_count

# Instance name without the escapes of a flattened netlist (u_main\/x becomes u_main/x)
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc floorplan_plan {block} {
  set property [odb::dbStringProperty_find $block floorplan_plan]
  if {$property eq "NULL" || $property eq ""} {
    error "no floorplan plan in the database"
  }
  return [$property getValue]
}

proc is_buffer {inst} {
  global buffer_masters
  set master [[$inst getMaster] getName]
  foreach pattern $buffer_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Constraints once the tree stands: port budgets follow the tree, clocks are propagated, and
# the macros get extra hold margin, because their 50 ps hold comes from a typical-only view
proc read_timing_constraints {} {
  global hold_uncertainty macro_hold_margin
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $macro_clock_pins
}

proc iterm_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin_name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "no clk arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock arrivals at the clk registers and the macros, at both corners: spread, skew and
# insertion, in a report and in the log
proc report_clock_arrivals {file stage} {
  set block [ord::get_db_block]
  set macro_pins [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst findITerm clk
  }]
  set report [open $file w]
  set sinks [::clock_arrival::sinks clk]
  foreach corner {ss ff} {
    set registers [lmap {pin time} [dict get $sinks $corner] {
      if {[string match *u_macro* [get_full_name $pin]]} continue
      set time
    }]
    set macros [lmap pin $macro_pins {clock_arrival [iterm_name $pin] $corner}]
    set all [concat $registers $macros]
    set line [format "%s: registers %d from %.1f to %.1f mean %.1f, macros from %.1f to %.1f mean %.1f, skew %.1f, insertion %.1f ps" \
      $corner [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [mean $registers] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [mean $macros] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [tcl::mathfunc::max {*}$all]]
    puts $report $line
    puts "$stage: $line"
  }
  foreach pin $macro_pins {
    puts $report [format "%-28s ss %.1f ff %.1f" [plain_name [$pin getInst]] \
      [clock_arrival [iterm_name $pin] ss] [clock_arrival [iterm_name $pin] ff]]
  }
  close $report
}

# Hold buffers against the standard-cell area, and SLVT cells against all cells
proc report_cell_mix {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set thresholds {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [lindex [split [plain_name $inst] /] end]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    dict incr thresholds [lindex [split [$master getName] _] end]
    incr cells
  }
  puts [format "%s: hold buffers %.1f um2 of %.1f um2 (%.2f%%), SLVT %d of %d cells (%.2f%%), by threshold %s" \
    $stage $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] \
    [dict get $thresholds SL] $cells [expr {100.0 * [dict get $thresholds SL] / $cells}] $thresholds]
}
