source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
source [file join [file dirname [info script]] common.tcl]
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc master_size {db name} {
  set master [$db findMaster $name]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $db fakeram_256x64] data_width data_height
lassign [master_size $db fakeram7_256x32] check_width check_height
lassign [master_size $db fakeram7_128x64] tag_width tag_height
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    set site_width [expr {double([$row_site getWidth]) / $dbu}]
    set row_height [expr {double([$row_site getHeight]) / $dbu}]
  }
}

# Area once scan is in, in total and for each copy's region
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set main_area 0.0
set checker_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [plain_name $inst]
  foreach pattern $main_region_cells {
    if {[string match $pattern $name]} {
      set main_area [expr {$main_area + $area}]
    }
  }
  foreach pattern $checker_region_cells {
    if {[string match $pattern $name]} {
      set checker_area [expr {$checker_area + $area}]
    }
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
puts [format "floorplan: cells %.1f um2 with %d scan flops, macros %.1f um2, core %.1f um2" \
  $cell_area $flop_count $macro_area $core_area]
puts [format "floorplan: main copy %.1f um2, checker side %.1f um2, top level %.1f um2" \
  $main_area $checker_area [expr {$cell_area - $main_area - $checker_area}]]

# Height from the data stack. The width was set at RTL freeze from the area of
# the frozen RTL at the target utilization (the plan's floorplan section), and
# stays so that later RTL changes keep the outline.
set stack_pitch [snap_up [expr {$data_height + $stack_gap}] $macro_y_grid]
set stack_height [expr {3 * $stack_pitch + $data_height + 2 * $stack_end_margin}]
set core_height [snap_up $stack_height $row_height]
set core_width $frozen_core_width
if {$core_width > $max_aspect_ratio * $core_height} {
  error "floorplan: the frozen width of $core_width um breaks the aspect limit"
}
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

puts [format "floorplan: core %.3f x %.3f um, %.1f um2, aspect %.2f, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {max($core_width, $core_height) / min($core_width, $core_height)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The plan below (macro columns, strip, regions, tags) is kept in the database for the
# later stages

# Macro columns from the east edge: ways 3 to 0, then the check column nearest the logic
set column_east $core_x1
foreach way {3 2 1 0} {
  set x [snap_down [expr {$column_east - $data_width}] $placement_grid]
  dict set plan data_x $way $x
  set column_east [expr {$x - $pin_channel}]
}
set check_x [snap_down [expr {$column_east - $check_width}] $placement_grid]
set band_west [expr {$core_margin + [snap_down [expr {$check_x - $pin_channel - $core_margin}] $site_width]}]
set strip_west [expr {$band_west - $macro_strip}]
dict set plan check_x $check_x
dict set plan band_west $band_west
dict set plan strip_west $strip_west

set stack_y0 [snap_up [expr {$core_margin + $stack_end_margin}] $macro_y_grid]
foreach bank {0 1 2 3} {
  dict set plan stack_y $bank [expr {$stack_y0 + $bank * $stack_pitch}]
}

# Regions share the logic area in proportion to their cells, the tags counted in the main one
set logic_x0 [expr {$core_margin + $region_inset}]
set logic_y0 [expr {$core_margin + $region_inset}]
set logic_y1 [expr {$core_y1 - $region_inset}]
set free_height [expr {$logic_y1 - $logic_y0 - $region_channel}]
set density [expr {($main_area + $checker_area) / (($strip_west - $logic_x0) * $free_height)}]
set tag_pitch [snap_up [expr {$tag_height + $stack_gap}] $macro_y_grid]
set tag_block [expr {($tag_width + $pin_channel) * ($tag_pitch + $tag_height + 2 * $tag_halo_y)}]
set main_share [expr {($main_area / $density + $tag_block) / \
  (($main_area + $checker_area) / $density + $tag_block)}]
set shared_y0 [expr {$logic_y0 + [snap_up [expr {(1.0 - $main_share) * $free_height}] $row_height]}]

# The channel stays where the frozen RTL's areas put it, so that the regions and the west
# pins, which spread from the channel, keep the places of release 1.1. The areas of 1.2
# would move it south by the difference that the report gives.
set channel_y0 $frozen_channel_y0
puts [format "floorplan: channel frozen at y %.3f, the areas would put it at %.3f" $channel_y0 $shared_y0]
set channel_y1 [expr {$channel_y0 + $region_channel}]
dict set plan checker_box [list $logic_x0 $logic_y0 $strip_west $channel_y0]
dict set plan main_box [list $logic_x0 $channel_y1 $strip_west $logic_y1]
dict set plan channel [list $channel_y0 $channel_y1]

# Tags at the north end of the main region's east edge, clear of the channel's east end,
# where the read data of the data macros fans out into both copies
set tag_y [snap_down [expr {$logic_y1 - $tag_halo_y - $tag_pitch - $tag_height}] $macro_y_grid]
dict set plan tag_x [snap_down [expr {$strip_west - $tag_width}] $placement_grid]
dict set plan tag_y u_tag_w23 $tag_y
dict set plan tag_y u_tag_w01 [expr {$tag_y + $tag_pitch}]
dict set plan core [list $core_margin $core_margin $core_x1 $core_y1]
odb::dbStringProperty_create $block floorplan_plan $plan

puts [format "floorplan: macro band from x %.3f, top-level strip from x %.3f, channel y %.3f to %.3f, logic density %.2f" \
  $band_west $strip_west $channel_y0 $channel_y1 $density]

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
