# Floorplan and scan targets, held against a placed DEF and the flow's settings
source [file join [file dirname [info script]] .. flow settings.tcl]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc load_def {path} {
  global tech_lef cell_lefs macro_masters platform_dir
  set db [odb::dbDatabase_create]
  odb::read_lef $db $tech_lef
  foreach lef $cell_lefs {
    odb::read_lef $db $lef
  }
  foreach macro $macro_masters {
    odb::read_lef $db $platform_dir/lef/$macro.lef
  }
  set chip [odb::read_def [$db getTech] $path]
  return [$chip getBlock]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}
proc is_tap {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

# The DEF keeps no core box: it lies the flow's margin inside the die
proc core_box {block} {
  global core_margin
  set die [$block getDieArea]
  set margin [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
  return [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
}

# Utilization as the floorplan sized it
set start [load_def $::env(START_DEF)]
lassign [core_box $start] x0 y0 x1 y1
set core_area [expr {[microns $start [expr {$x1 - $x0}]] * [microns $start [expr {$y1 - $y0}]]}]
set used 0.0
foreach inst [$start getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [microns $start [$box getDX]] * [microns $start [$box getDY]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - 100.0 * $target_utilization) <= 1.0}] \
  [format "%.1f%% of the core at the start, target %.0f%%" $utilization [expr {100.0 * $target_utilization}]]

set block [load_def $::env(PLACED_DEF)]
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set core_width [microns $block [expr {$core_x1 - $core_x0}]]
set core_height [microns $block [expr {$core_y1 - $core_y0}]]
set ratio [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
verdict outline [expr {$ratio <= $max_aspect_ratio && $core_height >= 4 * 42.0 + 2 * $stack_end_margin}] \
  [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $ratio]

# Macros: all facing west, data columns in way order eastward, check column and tags west of them
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  dict set macros $name $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend problems "$name turned [$inst getOrient]"
  }
  # R0 keeps the LEF's pins where they are drawn, so they must lie on the master's west edge
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry xMin] != 0} {
          lappend problems "$name pin [$mterm getName] off the west edge"
          break
        }
      }
    }
  }
}
proc macro_x {block macros name} {
  return [microns $block [[[dict get $macros "$name/u_macro"] getBBox] xMin]]
}
proc macro_y {block macros name} {
  return [microns $block [[[dict get $macros "$name/u_macro"] getBBox] yMin]]
}
if {[dict size $macros] != 22} {
  lappend problems "[dict size $macros] macros"
} else {
  for {set way 0} {$way < 4} {incr way} {
    for {set bank 0} {$bank < 4} {incr bank} {
      if {[macro_x $block $macros u_data_w${way}_b$bank] != [macro_x $block $macros u_data_w${way}_b0]} {
        lappend problems "u_data_w${way}_b$bank out of its column"
      }
      if {$bank > 0 && [macro_y $block $macros u_data_w${way}_b$bank] <= [macro_y $block $macros u_data_w${way}_b[expr {$bank - 1}]]} {
        lappend problems "u_data_w${way}_b$bank below bank [expr {$bank - 1}]"
      }
    }
    if {$way > 0 && [macro_x $block $macros u_data_w${way}_b0] <= [macro_x $block $macros u_data_w[expr {$way - 1}]_b0]} {
      lappend problems "way $way west of way [expr {$way - 1}]"
    }
    if {[macro_x $block $macros u_check_w$way] >= [macro_x $block $macros u_data_w0_b0]} {
      lappend problems "u_check_w$way not west of the data columns"
    }
  }
  foreach tag {u_tag_w01 u_tag_w23} {
    if {[macro_x $block $macros $tag] >= [macro_x $block $macros u_check_w0]} {
      lappend problems "$tag not west of the check column"
    }
  }
}
verdict macros [expr {$problems eq {}}] [expr {$problems eq {} ? "22 macros facing west in their columns" : [join [lrange $problems 0 4] ", "]}]

# Keep-outs: nothing on a macro, in the macro band or in the tags' pin channels
set band_west [expr {[macro_x $block $macros u_check_w0] - $pin_channel}]
set keep_outs [list [list band [expr {round($band_west * [$block getDbUnitsPerMicron])}] $core_y0 $core_x1 $core_y1]]
dict for {name inst} $macros {
  set box [$inst getBBox]
  set halo_x [expr {[string match u_tag* $name] ? $pin_channel : 0.0}]
  set halo_y [expr {[string match u_tag* $name] ? $tag_halo_y : 0.0}]
  set dbu [$block getDbUnitsPerMicron]
  lappend keep_outs [list $name [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [$box xMax] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "[plain_name $inst] in $name"
    }
  }
}
verdict keep_outs [expr {$intruders eq {}}] \
  [expr {$intruders eq {} ? [format "no cell east of x %.2f, on a macro or in a tag's pin channel" $band_west] : "[llength $intruders] cells, such as [lindex $intruders 0]"}]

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
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc scan_targets {net} {
  set targets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend targets $inst
    } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend targets {*}[scan_targets [output_net $inst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend targets [$bterm getName]
    }
  }
  return $targets
}
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list cell $driver]
    }
  }
  return {}
}

# Regions: two fences at least the channel apart, each copy's cells inside its own
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc inside_region {boxes box} {
  foreach fence $boxes {
    lassign $fence x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set problems {}
if {[lsort [dict keys $fences]] ne {checker main}} {
  lappend problems "regions [dict keys $fences]"
} else {
  set gap {}
  foreach main [dict get $fences main] {
    foreach checker [dict get $fences checker] {
      lassign $main main_x0 main_y0 main_x1 main_y1
      lassign $checker checker_x0 checker_y0 checker_x1 checker_y1
      set dx [expr {max($main_x0 - $checker_x1, $checker_x0 - $main_x1, 0)}]
      set dy [expr {max($main_y0 - $checker_y1, $checker_y0 - $main_y1, 0)}]
      set apart [microns $block [expr {max($dx, $dy)}]]
      if {$gap eq {} || $apart < $gap} {
        set gap $apart
      }
    }
  }
  if {$gap < 10.0} {
    lappend problems [format "regions %.2f um apart" $gap]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_tap $inst]} {
      continue
    }
    set name [plain_name $inst]
    set expected {}
    foreach pattern $main_region_cells {
      if {[string match $pattern $name]} { set expected main }
    }
    foreach pattern $checker_region_cells {
      if {[string match $pattern $name]} { set expected checker }
    }
    set group [$inst getGroup]
    set actual [expr {$group eq "NULL" ? {} : [$group getName]}]
    # Repair's buffers go by the region of their loads, so only logic is held to its name
    if {$expected ne {} && $actual ne $expected && ![is_buffer $inst]} {
      lappend problems "$name not in $expected"
      continue
    }
    if {$actual ne {} && ![inside_region [dict get $fences $actual] [$inst getBBox]]} {
      lappend problems "$name outside $actual"
    }
  }
}
verdict regions [expr {$problems eq {}}] \
  [expr {$problems eq {} ? [format "main and checker fences %.2f um apart, every cell inside its own" $gap] : "[llength $problems] faults, such as [lindex $problems 0]"}]

# Pins by prefix
set sides {req_ west resp_ west clk west rst_n west l2_ north apb_ south fault_ south scan_ south pclk south presetn south}
set die [$block getDieArea]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set expected {}
  dict for {prefix edge} $sides {
    if {[string match $prefix* $name]} {
      set expected $edge
    }
  }
  if {$expected eq {} || $side ne $expected} {
    lappend problems "$name on $side"
  }
}
verdict pins [expr {$problems eq {}}] \
  [expr {$problems eq {} ? "[llength [$block getBTerms]] ports on their edges" : "[llength $problems] ports, such as [lindex $problems 0]"}]

# Scan chains, traced from each scan-in port through buffers
proc flop_clock {inst} {
  lassign [driver_through_buffers [[$inst findITerm CLK] getNet]] kind source
  return [expr {$kind eq "port" ? $source : {}}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set problems {}
set stitched 0
set lengths {}
for {set chain 0} {$chain <= 2 * $clk_chains_per_region} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      lappend problems "chain $chain splits or stops after [llength $flops] flops"
      break
    }
    set target [lindex $targets 0]
    if {$target eq "scan_out\[$chain\]"} {
      set ended 1
      break
    }
    if {[string match scan_out* $target]} {
      lappend problems "chain $chain ends on $target"
      break
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
  if {!$ended} {
    continue
  }
  incr stitched [llength $flops]
  set clocks [lsort -unique [lmap flop $flops {flop_clock $flop}]]
  set regions [lsort -unique [lmap flop $flops {
    expr {[$flop getGroup] eq "NULL" ? "top" : [[$flop getGroup] getName]}
  }]]
  set expected_clock [expr {$chain < 2 * $clk_chains_per_region ? "clk" : "pclk"}]
  if {$clocks ne $expected_clock} {
    lappend problems "chain $chain on clocks $clocks"
  }
  if {[lsearch $regions main] >= 0 && [lsearch $regions checker] >= 0} {
    lappend problems "chain $chain crosses the regions"
  }
  set home [expr {$chain < $clk_chains_per_region ? "main" : $chain < 2 * $clk_chains_per_region ? "checker" : "top"}]
  if {$home ne "top" && [lsearch $regions $home] < 0} {
    lappend problems "chain $chain outside the $home region"
  }
  lassign [driver_through_buffers [[[lindex $flops end] findITerm D] getNet]] kind source
  if {$kind eq "cell" && [[$source getMaster] isSequential] && [flop_clock $source] ne [flop_clock [lindex $flops end]]} {
    lappend problems "chain $chain ends on a synchronizer's first stage"
  }
  dict lappend lengths $home [llength $flops]
}
if {$stitched != $scan_flops} {
  lappend problems "$stitched of $scan_flops scan flops on chains"
}
foreach home {main checker} {
  if {![dict exists $lengths $home] || [llength [dict get $lengths $home]] != $clk_chains_per_region} {
    lappend problems "$home region has not $clk_chains_per_region chains"
    continue
  }
  set sorted [lsort -integer [dict get $lengths $home]]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    lappend problems "$home chains from [lindex $sorted 0] to [lindex $sorted end] flops"
  }
}
verdict scan [expr {$problems eq {}}] \
  [expr {$problems eq {} ? "17 chains, $stitched flops, region chains [dict get $lengths main] and [dict get $lengths checker]" : [join [lrange $problems 0 3] ", "]}]

# Layers: signals up to M7, the supply mesh on M8 and M9
set problems {}
lassign [split $routing_layers -] low high
if {$high ne "M7"} {
  lappend problems "signals routed up to $high"
}
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[lsearch $layers M8] < 0 || [lsearch $layers M9] < 0 || [lindex [lsort $layers] end] ne "M9"} {
    lappend problems "$net_name on [join $layers {, }]"
  }
}
verdict layers [expr {$problems eq {}}] \
  [expr {$problems eq {} ? "signals $routing_layers, supply mesh on M8 and M9" : [join $problems ", "]}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
