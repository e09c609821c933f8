set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/cts.odb
source [file join [file dirname [info script]] common.tcl]
read_timing_constraints

# Global route on the signal layers, with no overflow accepted
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment
global_route -guide_file $layout_dir/route.guide -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes: slew and load first, then setup, then hold. The functional
# constraints hold scan_en at 0, and the timer then reports no slew on its tree, which
# reached 391 ps at the SE pins against 320 on the extracted layout, so its case is lifted
# for this repair, with a margin on slew. Hold keeps a wider margin than after the tree,
# because sign-off read the L2 inputs into the lag 7 ps worse than these wires did.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -max_buffer_percent 25
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $layout_dir/route.odb
write_def $layout_dir/route.def

# Timing on extracted wires; the database is written before, since extraction drops the
# router's patches. The timer sees the extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/route_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_clock_arrivals $report_dir/route_clock.rpt route
report_cell_mix route
