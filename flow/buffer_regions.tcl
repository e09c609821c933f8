# Region membership before every legalization. Netlist cells keep the region of their
# copy by name. Buffers made by repair or the tree go where their loads are: into the
# region of the one copy they drive, through trees of such buffers, if they stand in it
# or near it. Those that reach both copies, the top level, a macro or a port stay
# outside, and so does a repeater that stands far from its loads' region: it serves a
# net that enters the region from outside, and legalization would else drag it across
# the die. Synthesis names its own cells _N_, so the others are repair's.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare buffers and inverters are held from optimization and keep the group they were put in
proc made_by_repair {inst} {
  return [expr {[is_buffer $inst] && ![$inst isDoNotTouch] && ![string match _* [lindex [split [plain_name $inst] /] end]]}]
}

proc region_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "top" : [$group getName]}]
}

proc set_region {block inst region} {
  set current [region_of $inst]
  if {$current eq $region} {
    return 0
  }
  if {$current ne "top"} {
    [$inst getGroup] removeInst $inst
  }
  if {$region ne "top"} {
    [$block findGroup $region] addInst $inst
  }
  return 1
}

# Distance from a point to a region's nearest box, and how deep the point stands inside it
proc box_distance {region x y} {
  set distance {}
  set inside 0
  foreach box [$region getBoundaries] {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$distance eq {} || $dx + $dy < $distance} {
      set distance [expr {$dx + $dy}]
    }
    if {$dx == 0 && $dy == 0} {
      set inside [expr {max($inside, min($x - [$box xMin], [$box xMax] - $x, $y - [$box yMin], [$box yMax] - $y))}]
    }
  }
  return [list $distance $inside]
}

# Regions reached through repair's buffers, memoized; "top" stands for anything else
proc reached_regions {inst} {
  global reached_cache
  set key [$inst getId]
  if {[info exists reached_cache($key)]} {
    return $reached_cache($key)
  }
  set reached_cache($key) top
  set regions {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend regions top
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set sink [$load getInst]
      if {[made_by_repair $sink]} {
        lappend regions {*}[reached_regions $sink]
      } else {
        lappend regions [region_of $sink]
      }
    }
  }
  set reached_cache($key) [lsort -unique $regions]
  return $reached_cache($key)
}

# Netlist cells by name
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [made_by_repair $inst]} {
    continue
  }
  set name [plain_name $inst]
  foreach {region patterns} [list main $main_region_cells checker $checker_region_cells] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && [set_region $block $inst $region]} {
        dict incr moved $region
      }
    }
  }
}

# Repair's buffers by their loads and where they stand
array unset reached_cache
foreach inst [$block getInsts] {
  if {![made_by_repair $inst]} {
    continue
  }
  set regions [reached_regions $inst]
  set target top
  if {[llength $regions] == 1 && $regions ne "top"} {
    # Distance to the loads' region, and depth inside the other fence
    lassign [$inst getLocation] x y
    set to_region 0.0
    set depth 0.0
    foreach region [$block getRegions] {
      lassign [box_distance $region $x $y] distance inside
      if {[$region getName] eq $regions} {
        set to_region [expr {double($distance) / $dbu}]
      } elseif {$inside > 0} {
        set depth [expr {double($inside) / $dbu}]
      }
    }
    if {$depth > 0.0 ? $to_region <= $depth : $to_region <= $region_join_distance} {
      set target $regions
    }
  }
  if {[set_region $block $inst $target]} {
    dict incr moved $target
  }
}
puts "buffer_regions: [expr {$moved eq {} ? {no changes} : "moved $moved"}]"
