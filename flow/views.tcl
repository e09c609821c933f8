# One session for each corner, named by VIEW_CORNER (ss or ff)
set view_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/final.odb
source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The timing views are written from the functional constraints without the port drivers,
# which name a cell of the slow library and would be counted into every arc
set source [open $::env(FUNC_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set view_sdc $views_dir/${design}_func_views.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$view_corner.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view_corner $views_dir/${design}_$view_corner.lib

# Views that do not depend on the corner
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $layout_dir/final.v $views_dir/$design.v
  file copy -force $::env(FUNC_SDC) $::env(SHIFT_SDC) $views_dir
  file copy -force $layout_dir/${design}_pins.csv $views_dir
}
