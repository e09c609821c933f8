source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/macros.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [floorplan_plan $block]

# One exclusive fence for each copy. Cells of no region stay out of both in global placement
# too, so the edge margins, the channel between the copies and the strip beside the macros
# take the top level's cells.
foreach region {main checker} {
  set fence [odb::dbRegion_create $block $region]
  lassign [dict get $plan ${region}_box] x0 y0 x1 y1
  odb::dbBox_create $fence [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $fence setRegionType EXCLUSIVE
  odb::dbGroup_create $fence $region
}

# Cells by the copy that they belong to
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  foreach {region patterns} [list main $main_region_cells checker $checker_region_cells] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        [$block findGroup $region] addInst $inst
        dict incr members $region
      }
    }
  }
}
foreach region {main checker} {
  if {![dict exists $members $region]} {
    error "regions: no cells for $region"
  }
  puts "regions: [dict get $members $region] cells in $region"
}

write_db $layout_dir/regions.odb
write_def $layout_dir/regions.def
