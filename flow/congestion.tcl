# Global routing of a placed stage, for its congestion only; the database is not written
source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/detail_place.odb
source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment M1-M7 $route_layer_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
