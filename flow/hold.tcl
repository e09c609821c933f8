set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/route.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extraction as sign-off runs it
foreach {layer ohms} $cut_resistances {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Each corner reads the SPEF on its own, as a sign-off run of that corner does
proc extract_for_timing {name} {
  global layout_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $layout_dir/$name.spef
  }
}

proc worst_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
  return [get_property $path slack]
}

proc report_corners {stage} {
  global timing_report
  with_output_to_variable setup_tns {report_tns -max -digits 1}
  with_output_to_variable hold_tns {report_tns -min -digits 1}
  set line [format "%s: setup ss %.1f ff %.1f tns %s, hold ss %.1f ff %.1f tns %s ps" $stage \
    [worst_slack ss max] [worst_slack ff max] [lindex $setup_tns end] \
    [worst_slack ss min] [worst_slack ff min] [lindex $hold_tns end]]
  puts "hold: $line"
  puts $timing_report $line
}

set timing_report [open $report_dir/hold_timing.rpt w]

# Timing of the routed layout. The constraints come after the SPEF, because the port
# budgets take their reference register from the clock arrivals when the SDC is read.
extract_for_timing hold_start
read_timing_constraints
report_corners routed

# Start state: each net's pins, each cell's master and place
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {iterm_name $iterm}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Hold repair on the extracted wires, with setup held to its own margin. The hold margin
# is added to the clocks' hold uncertainty and repair aims just under zero slack, so that
# only endpoints that miss the margin get buffers. Given the margin itself, repair also
# padded endpoints that already met it, which at a 6 ps margin on the release 1.2 layout
# took 204 buffers and 103 resized cells against 3, for 0.5 ps more at FF.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment
global_route -start_incremental
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $extracted_hold_margin}] [all_clocks]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin + $extracted_hold_margin}] $macro_clock_pins
repair_timing -hold -hold_margin -0.1 -setup_margin $extracted_setup_margin -skip_cell_moves -max_buffer_percent 25
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $macro_clock_pins

# Legalization of the new and resized cells, with every other cell locked. A locked cell
# also keeps its region: a repair buffer whose loads now include a new hold buffer can be
# given another region, which a cell that does not move would then break.
set start_groups [dict create]
foreach inst [$block getInsts] {
  dict set start_groups [$inst getName] [$inst getGroup]
}
source [file join [file dirname [info script]] buffer_regions.tcl]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    set group [dict get $start_groups $name]
    if {[$inst getGroup] ne $group} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells changed or moved, lose their wires
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend changed_nets $net
  }
}
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr new_cells
    continue
  }
  if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend changed_nets [$iterm getNet]
      }
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
set rerouted 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "hold: $new_cells new cells, [llength $changed_nets] nets changed, $rerouted of them still had wires"

# Global routes of the changed nets, then their detailed routes
global_route -end_incremental
detailed_route -output_drc $report_dir/hold_drc.rpt -verbose 1
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $report_dir/hold_antennas.rpt]

# The database is written ahead of extraction, which drops the router's patches
write_db $layout_dir/hold.odb
write_def $layout_dir/hold.def

extract_for_timing hold
report_corners repaired
close $timing_report
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/hold_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/hold_hold_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/hold_setup_ss.rpt
report_cell_mix hold
puts "hold: $new_cells buffers added, $resized cells resized, $drc_count routing violations, $antenna_count antenna violations"

# A layout that fails is kept under another name, so that the next stage can't take it
set faults {}
if {$drc_count > 0 || $antenna_count > 0} {
  lappend faults "$drc_count routing and $antenna_count antenna violations"
}
foreach corner {ss ff} {
  if {[worst_slack $corner min] < 0} {
    lappend faults [format "hold at %s %.1f ps" $corner [worst_slack $corner min]]
  }
}
if {[llength $faults] > 0} {
  file rename -force $layout_dir/hold.odb $layout_dir/hold_failed.odb
  file rename -force $layout_dir/hold.def $layout_dir/hold_failed.def
  error "hold: [join $faults {, }]"
}
