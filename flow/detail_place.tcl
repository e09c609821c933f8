source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/spares.odb
source [file join [file dirname [info script]] common.tcl]
read_sdc $::env(FUNC_SDC)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Slew, load and fanout first (scan_en among them), then setup at the slow corner. Setup
# repair neither moves cells nor takes buffers out: both put cells down anywhere, across
# the region fences, and legalization then drags them back across the die.
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_buffer_removal

source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
report_worst_slack -max

# A second round on legal places
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_buffer_removal
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/detail_place_setup.rpt

# Read cycle out of the macros, paths into them, and the port budgets
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
report_checks -from $macros -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/detail_place_macro_reads.rpt
report_checks -to $macros -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/detail_place_macro_inputs.rpt
report_checks -from [all_inputs] -group_path_count 10 -digits 1 > $report_dir/detail_place_inputs.rpt
report_checks -to [all_outputs] -group_path_count 10 -digits 1 > $report_dir/detail_place_outputs.rpt

# Cells by threshold voltage, against the specification's SLVT share
set thresholds {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  dict incr thresholds [lindex [split $master _] end]
}
puts "detail_place: cells by threshold $thresholds"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_place_electrical.rpt

write_db $layout_dir/detail_place.odb
write_def $layout_dir/detail_place.def
