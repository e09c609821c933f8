# Slow-corner views, wire values and shared procedures for every stage

file mkdir $layout_dir $report_dir
foreach lib $slow_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $thread_count

# Instance name without the escapes of a flattened netlist (u_main\/x becomes u_main/x)
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc floorplan_plan {block} {
  set property [odb::dbStringProperty_find $block floorplan_plan]
  if {$property eq "NULL" || $property eq ""} {
    error "no floorplan plan in the database"
  }
  return [$property getValue]
}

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
