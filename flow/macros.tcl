source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/pins.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [floorplan_plan $block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# Macro instances by name, every one facing west (R0 keeps the LEF's pins on the west edge)
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^u_data_w([0-3])_b([0-3])/u_macro$} $name -> way bank]} {
    set location [list [dict get $plan data_x $way] [dict get $plan stack_y $bank]]
  } elseif {[regexp {^u_check_w([0-3])/u_macro$} $name -> way]} {
    set location [list [dict get $plan check_x] [dict get $plan stack_y $way]]
  } elseif {[regexp {^(u_tag_w01|u_tag_w23)/u_macro$} $name -> wrapper]} {
    set location [list [dict get $plan tag_x] [dict get $plan tag_y $wrapper]]
  } else {
    error "macros: no place for $name"
  }
  place_macro -macro_name [$inst getName] -location $location -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 22} {
  error "macros: placed $placed macros, expected 22"
}

# Rows stop short of a box; pieces narrower than a tap spacing are dropped later by the tap step
proc cut_rows_in_box {block x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x1 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Macro band: columns and their pin channels hold no cells
cut_rows_in_box $block [dict get $plan band_west] $core_y0 $core_x1 $core_y1

# Tags: a pin channel on the west, a row margin above and below, and a few sites on the east,
# where a rail that ended at the macro broke the M2 end-of-line rule
foreach wrapper {u_tag_w01 u_tag_w23} {
  set box {}
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq "$wrapper/u_macro"} {
      set box [$inst getBBox]
    }
  }
  cut_rows_in_box $block [expr {double([$box xMin]) / $dbu - $pin_channel}] \
    [expr {double([$box yMin]) / $dbu - $tag_halo_y}] \
    [expr {double([$box xMax]) / $dbu + $tag_halo_x}] \
    [expr {double([$box yMax]) / $dbu + $tag_halo_y}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macros: %-20s %-16s at %8.3f %8.3f %s" [plain_name $inst] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}

write_db $layout_dir/macros.odb
write_def $layout_dir/macros.def
