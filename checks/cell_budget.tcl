# Cells and registers by group, in the synthesized netlist or in a layout
source [file join [file dirname [info script]] .. flow settings.tcl]

set input_file $::env(BUDGET_INPUT)
set counts_file $::env(BUDGET_COUNTS)

if {![file exists $input_file]} {
  error "cell_budget: no input $input_file"
}
switch -- [file extension $input_file] {
  .odb {
    read_db $input_file
  }
  .def - .v {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach macro $macro_masters {
      read_lef $platform_dir/lef/$macro.lef
    }
    if {[file extension $input_file] eq ".v"} {
      read_verilog $input_file
      link_design $design
    } else {
      read_def $input_file
    }
  }
  default {
    error "cell_budget: $input_file is neither a netlist (.v) nor a layout (.odb, .def)"
  }
}
set block [ord::get_db_block]
set layout [expr {[file extension $input_file] ne ".v"}]

# Groups in the order of the table. Layout cells go by the names that their stage
# gives them, ahead of the hierarchy, because hold repair puts its buffers below the
# module of the cell they drive (u_lag/hold123).
set groups {
  main      "main copy (u_main)"
  checker   "checker copy (u_checker)"
  lag       "lockstep lag (u_lag)"
  compare   "compare (u_compare)"
  bridge    "APB bridge (u_bridge)"
  flip      "read injection (u_read_flip)"
  top       "top-level rest"
  scan      "scan"
  port      "port buffers"
  repair    "repair buffers"
  clock     "clock tree"
  hold      "hold buffers"
  tap       "tap cells"
  fill      "fill cells"
  macro     "SRAM macros"
  unknown   "not classified"
}
set logic_groups {main checker lag compare bridge flip top scan port repair clock hold}

# Every group that must hold cells, and those that must hold registers
set needed {main checker lag compare bridge flip top macro}
if {$layout} {
  lappend needed port repair clock hold tap
}
set needed_registers {main checker lag compare bridge flip top}

set register_masters {DFF* SDF*}
set scan_masters {SDF*}
# Buffers, delay cells and ties, which sign-off's size check sets aside
set set_aside_masters {BUF* HB* TIE*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc group_of {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set leaf [lindex [split $name /] end]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $master_name]} {
    return tap
  }
  if {[matches $master_name {FILLER* DECAP*}]} {
    return fill
  }

  # Added in layout: hold repair, the clock tree with its macro trunk, the chain's
  # port buffers, placement's port buffers, then repair of slew, load and setup
  if {[regexp {^hold[0-9]+$} $leaf]} {
    return hold
  }
  if {[regexp {^(clkbuf|clkload|clock_macro|clock_leaf)_} $name]} {
    return clock
  }
  if {[regexp {^scan_out\[[0-9]+\]_buffer$} $name]} {
    return scan
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port
  }
  if {[regexp {^(rebuffer|load_slew)[0-9]+$} $leaf]} {
    return repair
  }

  # Synthesized, by hierarchy
  switch -regexp -- $name {
    {^u_main/} { return main }
    {^u_checker/} { return checker }
    {^u_lag/} { return lag }
    {^u_compare/} { return compare }
    {^u_bridge/} { return bridge }
    {^u_read_flip/} { return flip }
    {^u_(rst_sync_clk|rst_sync_pclk|data_w[0-3]_b[0-3]|check_w[0-3]|tag_w01|tag_w23)/} { return top }
    {^_[0-9]+_$} { return top }
  }
  return unknown
}

set cells {}
set registers {}
set set_aside {}
set scan_flops {}
foreach {key label} $groups {
  dict set cells $key 0
  dict set registers $key 0
  dict set set_aside $key 0
  dict set scan_flops $key 0
}
set unknown_names {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set group [group_of $inst]
  dict incr cells $group
  if {$group eq "unknown" && [llength $unknown_names] < 10} {
    lappend unknown_names [string map {\\ {}} [$inst getName]]
  }
  if {[matches $master_name $register_masters]} {
    dict incr registers $group
  }
  if {[matches $master_name $set_aside_masters]} {
    dict incr set_aside $group
  }
  if {[matches $master_name $scan_masters]} {
    dict incr scan_flops $group
  }
}

# Totals of the design, counted apart from the groups
set instances [$block getInsts]
set total [llength $instances]
set master_names [lmap inst $instances {[$inst getMaster] getName}]
set total_registers 0
foreach pattern $register_masters {
  incr total_registers [llength [lsearch -all -glob $master_names $pattern]]
}

# Checks
set faults {}
foreach group $needed {
  if {[dict get $cells $group] == 0} {
    lappend faults "[dict get $groups $group] has no cells"
  }
}
foreach group $needed_registers {
  if {[dict get $registers $group] == 0} {
    lappend faults "[dict get $groups $group] has no registers"
  }
}
if {[dict get $cells unknown] > 0} {
  lappend faults "[dict get $cells unknown] cells are in no group, among them [join $unknown_names {, }]"
}
set sum [tcl::mathop::+ {*}[dict values $cells]]
set sum_registers [tcl::mathop::+ {*}[dict values $registers]]
if {$sum != $total} {
  lappend faults "the groups hold $sum cells against $total in the design"
}
if {$sum_registers != $total_registers} {
  lappend faults "the groups hold $sum_registers registers against $total_registers in the design"
}

# Counts for the table: group, cells, registers, buffers and ties, scan flops
set counts [open $counts_file w]
puts $counts "# $input_file"
foreach {key label} $groups {
  puts $counts [join [list $key [dict get $cells $key] [dict get $registers $key] [dict get $set_aside $key] \
    [dict get $scan_flops $key]] \t]
}
close $counts

# Table of both inputs, once the netlist's counts are given
if {[info exists ::env(BUDGET_SYNTH_COUNTS)] && $::env(BUDGET_SYNTH_COUNTS) ne ""} {
  set synth_file $::env(BUDGET_SYNTH_COUNTS)
  if {![file exists $synth_file]} {
    error "cell_budget: no counts $synth_file"
  }
  set synth {}
  set source [open $synth_file]
  while {[gets $source line] >= 0} {
    if {[string match #* $line]} {
      set synth_input [string range $line 2 end]
    } elseif {[llength [split $line \t]] == 5} {
      dict set synth [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
    } else {
      error "cell_budget: unread line in $synth_file: $line"
    }
  }
  close $source
  foreach {key label} $groups {
    if {![dict exists $synth $key]} {
      error "cell_budget: $synth_file has no $key"
    }
  }

  proc figure {value} {
    return [expr {$value == 0 ? "-" : [regsub -all {\d(?=(\d{3})+$)} $value {&,}]}]
  }
  proc sum_of {table keys column} {
    set sum 0
    foreach key $keys {
      incr sum [lindex [dict get $table $key] $column]
    }
    return $sum
  }
  set layout_table {}
  foreach {key label} $groups {
    dict set layout_table $key [list [dict get $cells $key] [dict get $registers $key] [dict get $set_aside $key] \
      [dict get $scan_flops $key]]
  }

  set row "%-30s %10s %10s %10s %10s"
  set report [open $::env(BUDGET_REPORT) w]
  puts $report "Cells by group in $synth_input (synthesis) and $input_file (layout)"
  puts $report ""
  puts $report [format $row Group "Synthesis" "" "Layout" ""]
  puts $report [format $row "" Cells Registers Cells Registers]
  foreach {key label} $groups {
    if {$key eq "tap"} {
      set synth_logic [sum_of $synth $logic_groups 0]
      set layout_logic [sum_of $layout_table $logic_groups 0]
      set synth_aside [sum_of $synth $logic_groups 2]
      set layout_aside [sum_of $layout_table $logic_groups 2]
      puts $report [format $row "standard cells" [figure $synth_logic] [figure [sum_of $synth $logic_groups 1]] \
        [figure $layout_logic] [figure [sum_of $layout_table $logic_groups 1]]]
      puts $report [format $row "  buffers and ties" [figure $synth_aside] "" [figure $layout_aside] ""]
      puts $report [format $row "  other cells" [figure [expr {$synth_logic - $synth_aside}]] "" \
        [figure [expr {$layout_logic - $layout_aside}]] ""]
      puts $report [format $row "  scan flops" "" [figure [sum_of $synth $logic_groups 3]] \
        "" [figure [sum_of $layout_table $logic_groups 3]]]
    }
    if {$key eq "unknown" && [lindex [dict get $synth $key] 0] == 0 && [dict get $cells $key] == 0} {
      continue
    }
    lassign [dict get $synth $key] synth_cells synth_registers
    puts $report [format $row $label [figure $synth_cells] [figure $synth_registers] \
      [figure [dict get $cells $key]] [figure [dict get $registers $key]]]
  }
  puts $report [format $row "all instances" [figure [sum_of $synth [dict keys $layout_table] 0]] "" [figure $total] ""]
  foreach fault $faults {
    puts $report "FAIL: $fault"
  }
  close $report
}

set summary "[dict get $cells main] main, [dict get $cells checker] checker, $total instances in $input_file"
if {[llength $faults] == 0} {
  puts "cell_budget: PASS, $summary"
  exit 0
}
foreach fault $faults {
  puts "cell_budget: $fault"
}
puts "cell_budget: FAIL, $summary"
exit 1
