source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/place_2.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster places
# Only the registers keep their unit's name in the flattened netlist, so each cluster goes to
# the mean place of its unit's registers.
set names {}
foreach inst [$block getInsts] {
  dict set names [plain_name $inst] $inst
}
set places {}
foreach {cluster region pattern} $spare_clusters {
  set xs {}
  set ys {}
  foreach inst [dict values [dict filter $names key $pattern]] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$xs eq {}} {
    error "spares: no cells match $pattern for cluster $cluster"
  }
  dict set places $cluster [list [mean $xs] [mean $ys]]
}

# Placed cells held, but for those near a cluster's place, so that legalization moves only
# the spares and their neighbours
set room [expr {$spare_room * $dbu}]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near 0
  foreach place [dict values $places] {
    lassign $place place_x place_y
    if {abs($x - $place_x) < $room && abs($y - $place_y) < $room} {
      set near 1
    }
  }
  if {!$near} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

proc add_spare {name master group x y} {
  global block db
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no cell $master in the libraries"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set box [$inst getBBox]
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
  $inst setPlacementStatus PLACED
  $group addInst $inst
  return $inst
}

# Cells of each cluster. Every input gets a tie cell of its own, as the flow's repair expects
# of a held constant, and a fix then frees a pin by removing one short net.
set spares {}
set tie_nets {}
foreach {cluster region pattern} $spare_clusters {
  set group [$block findGroup $region]
  lassign [dict get $places $cluster] x y
  set cells [list [add_spare spare_${cluster}_tiehi0 $spare_tie_high $group $x $y]]
  set numbers {}
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$number + 1}]
      lappend cells [add_spare spare_${cluster}_$kind$number $master $group $x $y]
    }
  }
  set ties {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [add_spare spare_${cluster}_tielo[llength $ties] $spare_tie_low $group $x $y]
        set net [odb::dbNet_create $block [$inst getName]_[[$iterm getMTerm] getName]]
        [output_iterm $tie] connect $net
        $iterm connect $net
        lappend tie_nets $net
        lappend ties $tie
      }
    }
  }
  dict set spares $cluster [concat $cells $ties]
}

detailed_placement

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The tie nets are held only now, because a dont_touch net takes no new pins
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Every spare fixed and held from optimization, inside its fence and near its place. FIRM is
# the database's name for DEF's FIXED.
set total_cells 0
set total_area 0.0
foreach {cluster region pattern} $spare_clusters {
  lassign [dict get $places $cluster] x y
  set fences [[$block findRegion $region] getBoundaries]
  set area 0.0
  set furthest 0.0
  foreach inst [dict get $spares $cluster] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    set inside 0
    foreach fence $fences {
      if {[$box xMin] >= [$fence xMin] && [$box yMin] >= [$fence yMin] && [$box xMax] <= [$fence xMax] && [$box yMax] <= [$fence yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      error "spares: [$inst getName] lies outside the $region region"
    }
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu}]
    if {$distance > $spare_max_distance} {
      error [format "spares: %s lies %.1f um from its cluster's place" [$inst getName] $distance]
    }
    set furthest [expr {max($furthest, $distance)}]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  set cells [llength [dict get $spares $cluster]]
  puts [format "spares: %s in %s at (%.2f, %.2f), %d cells, %.2f um2, furthest %.2f um" \
    $cluster $region [expr {$x / $dbu}] [expr {$y / $dbu}] $cells $area $furthest]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
puts [format "spares: %d clusters, %d cells, %.2f um2" [dict size $spares] $total_cells $total_area]

check_placement -verbose
report_design_area

write_db $layout_dir/spares.odb
write_def $layout_dir/spares.def
