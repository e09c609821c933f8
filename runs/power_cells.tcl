# Standard cells of a layout for the power and area split of runs/power01.rst:
# for each cell its master, area and unit, and for each cell that layout
# added (buffers and inverters of repair, hold, ports and the clock tree) the
# unit of the cell that drives the buffered net and the units and pins that
# it reaches. Run in the router's Tcl shell with LAYOUT_DB and CELL_TABLE set.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(CELL_TABLE) w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Cells that layout added carry the name of the step that made them
proc is_added {inst} {
  set name [plain [$inst getName]]
  set leaf [lindex [split $name /] end]
  return [expr {[regexp {^(hold|rebuffer|load_slew|split|wire|max_cap|max_length|input|output)[0-9]+$} $leaf]
                || [regexp {^(clkbuf|clock_macro|clock_leaf)_} $leaf]}]
}

proc unit_of {inst} {
  set name [plain [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

# Driver of a net that is not an added cell: its unit and pin
proc root_driver {net depth} {
  if {$depth > 64} {
    return [list loop ""]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_added $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [root_driver [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [list [unit_of $inst] [plain [$inst getName]]/[[$iterm getMTerm] getName]]
  }
  return [list none ""]
}

# Pins that a net reaches through added cells
proc end_loads {net depth} {
  set loads {}
  if {$depth > 64} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_added $inst] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[end_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend loads [list [unit_of $inst] [plain [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

puts $table "instance\tmaster\tarea_um2\tunit\tdriver_unit\tdriver_pin\tload_units\tload_count\tfirst_load"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set driver_unit ""
  set driver_pin ""
  set load_units ""
  set load_count 0
  set first_load ""
  if {[is_added $inst] && ![string match clk* [plain [$inst getName]]] && ![string match clock_* [plain [$inst getName]]]} {
    set input_net "NULL"
    set output_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$input_net ne "NULL"} {
      lassign [root_driver $input_net 0] driver_unit driver_pin
    }
    if {$output_net ne "NULL"} {
      set loads [end_loads $output_net 0]
      set load_count [llength $loads]
      set load_units [join [lsort -unique [lmap load $loads {lindex $load 0}]] ,]
      set first_load [lindex [lsort [lmap load $loads {lindex $load 1}]] 0]
    }
  }
  puts $table [join [list [plain [$inst getName]] $name [format %.5f $area] [unit_of $inst] \
    $driver_unit $driver_pin $load_units $load_count $first_load] \t]
}
close $table
puts "power_cells: wrote $::env(CELL_TABLE)"
