# Placed-design gate: constraints, macros and supplies on a placed database

set database $::env(GATE_DB)
set failures 0

proc gate_fail {message} {
  global failures
  puts "GATE FAIL: $message"
  incr failures
}

read_db $database
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}

# Constraints of one mode
# A name that matches nothing is only a warning of the timer, so the shell
# wrapper also fails on those messages in the log.
set sdc $::env(GATE_SDC)
puts "GATE reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  gate_fail "$sdc: $message"
} elseif {![check_setup -unconstrained_endpoints -no_clock -verbose]} {
  gate_fail "$sdc leaves endpoints unconstrained or registers unclocked"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 22} {
  gate_fail "[llength $macros] macros, expected 22"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    gate_fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    gate_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst} {
      set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        gate_fail "macro $name overlaps [$other getName]"
      }
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  gate_fail "check_placement: $message"
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    gate_fail "check_power_grid $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      gate_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

if {$failures > 0} {
  puts "GATE FAIL: $failures problems in $database"
  exit 1
}
puts "GATE PASS: $database"
