source [file join [file dirname [info script]] settings.tcl]

# Pass 1 orders the scan chains; pass 2 places the stitched design for timing
set pass [expr {[info exists ::env(PLACE_PASS)] ? $::env(PLACE_PASS) : 1}]
if {$pass == 1} {
  read_db $layout_dir/scan_swap.odb
} else {
  read_db $layout_dir/scan_stitch.odb
}
source [file join [file dirname [info script]] common.tcl]
read_sdc $::env(FUNC_SDC)

if {$pass == 1} {
  global_placement -density $placement_density -skip_io
  set stage place_1
} else {
  # Every endpoint constrained and every register clocked, now that the chains are stitched
  if {![check_setup -unconstrained_endpoints -no_clock -verbose]} {
    error "place: the constraints leave endpoints untimed"
  }
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  # The buffers and sizes of the placer's timing passes are not kept: made at an
  # overflow of 0.3, they were 4,242 of the design's 6,083 repair buffers, and
  # the repair on the legal places adds what the final places need
  global_placement -density $placement_density -timing_driven -routability_driven \
    -keep_resize_below_overflow 0

  # Legal places already here, so that the checks of the floorplan can judge this stage
  source [file join [file dirname [info script]] buffer_regions.tcl]
  detailed_placement
  set stage place_2
}

report_design_area
write_db $layout_dir/$stage.odb
write_def $layout_dir/$stage.def
