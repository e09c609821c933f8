# Hold-buffer area and SLVT share of the standard cells
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file $::env(CELL_LAYOUT)
set report_file $::env(CELL_REPORT)
set hold_limit 10.0
set slvt_limit 25.0

# Fill, taps and decaps carry no logic and come in at different stages, so they
# count in neither figure.
set physical_masters {TAPCELL* FILLER* DECAP*}

# Hold repair names its buffers hold<N>, below the module of the cell it drives.
# Given the layout before hold repair, a cell is a hold buffer instead when it
# is a buffer or delay cell that that layout did not have.
set hold_pattern {(^|/)hold[0-9]+$}
set delay_masters {BUF* HB*}

if {![file exists $layout_file]} {
  error "cell_mix: no layout $layout_file"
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

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Instance names of the layout before hold repair, from its DEF
set before {}
if {[info exists ::env(CELL_BEFORE)] && $::env(CELL_BEFORE) ne ""} {
  if {![file exists $::env(CELL_BEFORE)]} {
    error "cell_mix: no layout $::env(CELL_BEFORE)"
  }
  set def [open $::env(CELL_BEFORE)]
  set inside 0
  while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set before [string map {\\ {}} $name] 1
    }
  }
  close $def
  if {[dict size $before] == 0} {
    error "cell_mix: no components in $::env(CELL_BEFORE)"
  }
  set method "buffers and delay cells that $::env(CELL_BEFORE) does not have"
} else {
  set method "instances named hold<N>"
}

set cells 0
set cell_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set hold_masters {}
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [matches $name $physical_masters]} {
    continue
  }
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[dict size $before] > 0} {
    set hold [expr {[matches $name $delay_masters] && ![dict exists $before [plain_name $inst]]}]
  } else {
    set hold [regexp $hold_pattern [plain_name $inst]]
  }
  if {$hold} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  }
}
if {$cells == 0} {
  error "cell_mix: no standard cells in $layout_file"
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_ok [expr {$hold_share < $hold_limit}]
set slvt_ok [expr {$slvt_share <= $slvt_limit}]

set report [open $report_file w]
puts $report "Cell mix of $layout_file"
puts $report "Standard cells without fill, taps and decaps. Hold buffers: $method."
puts $report ""
puts $report [format "%-32s %10s %12s" Item Cells "Area (um2)"]
puts $report [format "%-32s %10d %12.1f" "standard cells" $cells $cell_area]
puts $report [format "%-32s %10d %12.1f" "hold buffers" $hold_cells $hold_area]
dict for {name count} $hold_masters {
  puts $report [format "  %-30s %10d" $name $count]
}
puts $report [format "%-32s %10d" "SLVT cells" $slvt]
puts $report ""
puts $report [format "%-32s %8s %8s %s" Figure "Value" Limit Verdict]
puts $report [format "%-32s %7.2f%% %7.1f%% %s" "hold-buffer area, under" $hold_share $hold_limit \
  [expr {$hold_ok ? "PASS" : "FAIL"}]]
puts $report [format "%-32s %7.2f%% %7.1f%% %s" "SLVT share of cells, at most" $slvt_share $slvt_limit \
  [expr {$slvt_ok ? "PASS" : "FAIL"}]]
close $report

set summary [format "hold buffers %.2f%% of area (%d cells), SLVT %.2f%% of %d cells" \
  $hold_share $hold_cells $slvt_share $cells]
if {$hold_ok && $slvt_ok} {
  puts "cell_mix: PASS, $summary"
  exit 0
}
puts "cell_mix: FAIL, $summary"
exit 1
