# Spare cell list of the current block, as CSV

proc write_spare_list {path} {
  # Orientations by their DEF names
  set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FE MYR90 FW}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    lappend rows [join [list [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
      [dict get $def_orient [$inst getOrient]] [expr {$group eq "NULL" ? "top" : [$group getName]}]] ,]
  }
  # A layout without spares has lost its spare stage
  if {$rows eq {}} {
    error "write_spare_list: no spare cells in the block"
  }
  set file [open $path w]
  puts $file "instance,master,x_um,y_um,orientation,region"
  puts $file [join [lsort $rows] \n]
  close $file
  puts "write_spare_list: [llength $rows] spare cells in $path"
}
