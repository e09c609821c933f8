# Clock arrivals at the macros and regions, skew and insertion of the clk tree, one corner a session
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file $::env(CLOCK_LAYOUT)
set corner [string toupper $::env(CLOCK_CORNER)]
set report_file $::env(CLOCK_REPORT)
set sdc_file constraints/cheget_l1d_func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set sdc_file $::env(FUNC_SDC)
}
set skew_limit 80.0
set insertion_limit 350.0
set largest_leaf 100

if {[lsearch {SS FF} $corner] < 0} {
  error "clock_report: corner $corner is neither SS nor FF"
}

# Views of the corner, the macros' typical-only views at both
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Layout
if {![file exists $layout_file]} {
  error "clock_report: no layout $layout_file"
}
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $layout_file
}
set block [ord::get_db_block]

# Constraints
source $platform_dir/setRC.tcl
read_sdc $sdc_file

# A built tree has no clock net with more sinks than a leaf cluster
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_pins [get_pins -of_objects $macro_cells -filter "name == clk"]
set flop_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_pins $pin
  }
}
set sink_nets {}
set sink_pins {}
foreach pin [concat $flop_pins $macro_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set sink_nets [$net getName] $net
  dict set sink_pins [$net getName] $pin
}
set widest 0
set widest_net {}
dict for {name net} $sink_nets {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks > $widest} {
    set widest $sinks
    set widest_net [string map {\\ {}} $name]
  }
}
set tree_built [expr {$widest > 0 && $widest <= $largest_leaf}]

# Timing with the tree's own delays
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "from $::env(CLOCK_SPEF)"

  # Every driver with a load must be annotated. Unloaded outputs (the spare
  # carry outputs of the adders) have no wire and are left out.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "clock_report: cannot read the parasitic annotation report"
  }
  if {$partial > 0} {
    error "clock_report: $partial drivers are partly annotated by $::env(CLOCK_SPEF)"
  }
  foreach line [split $text \n] {
    if {![string match " *" $line]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] > 0} {
      error "clock_report: [string trim $line] drives a load but has no parasitics in $::env(CLOCK_SPEF)"
    }
  }

  # Wire on every clock net that reaches a sink
  dict for {name pin} $sink_pins {
    with_output_to_variable text {report_net -digits 4 [get_nets -of_objects $pin]}
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire_cap] || $wire_cap <= 0} {
      error "clock_report: clock net $name has no wire capacitance in $::env(CLOCK_SPEF)"
    }
  }
} elseif {$routed} {
  # Extraction in this session annotated no wire (every macro pin had the same
  # arrival), so a routed layout is read only with sign-off's parasitics
  error "clock_report: a routed layout needs CLOCK_SPEF, the sign-off parasitics of this corner"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Rising arrival at a clock pin in ps from the clk port, the latest or the earliest
proc arrival {pin {which max}} {
  set value [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $value]} {
    error "clock_report: no arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [sta::time_ui_sta $value]}]
}

# Region of a flop: its placement group, or the top level
set region_names [lmap group [$block getGroups] {$group getName}]
if {[llength $region_names] == 0} {
  error "clock_report: the layout has no placement regions"
}
set regions {}
set early_arrivals {}
foreach pin $flop_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set region "top level"
  if {[$inst getGroup] ne "NULL"} {
    set region [[$inst getGroup] getName]
  }
  dict lappend regions $region [arrival $pin]
  lappend early_arrivals [arrival $pin min]
}
set macros {}
foreach pin $macro_pins {
  dict set macros [get_full_name [get_cells -of_objects $pin]] [arrival $pin]
  lappend early_arrivals [arrival $pin min]
}

foreach name $region_names {
  if {![dict exists $regions $name]} {
    error "clock_report: no clk flops in region $name"
  }
}

# pclk registers, from the pclk port
set pclk_arrivals [lmap pin [all_registers -clock pclk -clock_pins] {arrival $pin}]
if {[llength $pclk_arrivals] == 0} {
  error "clock_report: no pclk registers found"
}

set flop_arrivals [concat {*}[dict values $regions]]
set all_arrivals [concat $flop_arrivals [dict values $macros]]
if {[llength $flop_arrivals] == 0 || [dict size $macros] != 22} {
  error "clock_report: [llength $flop_arrivals] clk flops and [dict size $macros] macro clock pins found"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set earliest [tcl::mathfunc::min {*}$all_arrivals]
set latest [tcl::mathfunc::max {*}$all_arrivals]
set skew [expr {$latest - $earliest}]
set insertion $latest
set variation_skew [expr {$latest - [tcl::mathfunc::min {*}$early_arrivals]}]
set macro_offset [expr {[mean [dict values $macros]] - [mean $flop_arrivals]}]

# Report table
set skew_ok [expr {$tree_built && $skew <= $skew_limit}]
set insertion_ok [expr {$tree_built && $insertion <= $insertion_limit}]
set report [open $report_file w]
puts $report "Clock arrivals of clk at corner $corner"
puts $report "Layout $layout_file, constraints $sdc_file, clocks propagated, parasitics $parasitics."
puts $report "Times in ps from the clk port (the pclk port for pclk registers): the latest rising arrival, with the late derates of the constraints."
puts $report "Skew is the spread of these arrivals. The early derates count only in the info row below it."
puts $report ""
if {!$tree_built} {
  puts $report "The clock tree is not built: net $widest_net drives $widest clock sinks (a built tree has at most $largest_leaf)."
  puts $report ""
}
puts $report [format "%-24s %10s" Macro Arrival]
foreach name [lsort -dictionary [dict keys $macros]] {
  puts $report [format "%-24s %10.1f" $name [dict get $macros $name]]
}
puts $report ""
puts $report [format "%-24s %7s %10s %10s %10s" Region Flops Min Mean Max]
foreach region [lsort [dict keys $regions]] {
  set values [dict get $regions $region]
  puts $report [format "%-24s %7d %10.1f %10.1f %10.1f" $region [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
puts $report [format "%-24s %7d %10.1f %10.1f %10.1f" "all clk flops" [llength $flop_arrivals] \
  [tcl::mathfunc::min {*}$flop_arrivals] [mean $flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
puts $report [format "%-24s %7d %10.1f %10.1f %10.1f" "macro clock pins" [dict size $macros] \
  [tcl::mathfunc::min {*}[dict values $macros]] [mean [dict values $macros]] \
  [tcl::mathfunc::max {*}[dict values $macros]]]
puts $report ""
puts $report [format "%-24s %7s %10s %10s %10s" "Clock pclk" Flops Min Mean Max]
puts $report [format "%-24s %7d %10.1f %10.1f %10.1f" "pclk registers" [llength $pclk_arrivals] \
  [tcl::mathfunc::min {*}$pclk_arrivals] [mean $pclk_arrivals] [tcl::mathfunc::max {*}$pclk_arrivals]]
puts $report ""
puts $report [format "%-40s %10s %10s %s" Figure Value Limit Verdict]
puts $report [format "%-40s %10.1f %10.1f %s" "skew, clk flops and macro clock pins" $skew $skew_limit \
  [expr {$skew_ok ? "PASS" : "FAIL"}]]
puts $report [format "%-40s %10.1f %10.1f %s" "insertion delay" $insertion $insertion_limit \
  [expr {$insertion_ok ? "PASS" : "FAIL"}]]
puts $report [format "%-40s %10.1f %10s %s" "latest less earliest early arrival" $variation_skew - info]
puts $report [format "%-40s %10.1f %10s %s" "macro mean less flop mean" $macro_offset - info]
close $report

if {$skew_ok && $insertion_ok} {
  puts "clock_report: PASS at $corner, skew [format %.1f $skew] ps, insertion [format %.1f $insertion] ps"
  exit 0
}
if {!$tree_built} {
  puts "clock_report: FAIL at $corner, the clock tree is not built ($widest_net drives $widest sinks)"
} else {
  puts "clock_report: FAIL at $corner, skew [format %.1f $skew] ps, insertion [format %.1f $insertion] ps"
}
exit 1
