source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/regions.odb
source [file join [file dirname [info script]] common.tcl]

# Taps along every row piece
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rail positions from the first row: a row in N has VSS at its foot and VDD at its head
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set row_y [expr {double([[$first_row getBBox] yMin]) / $dbu}]
set row_height [expr {double([[$first_row getBBox] dy]) / $dbu}]
set vdd_at_foot [expr {[$first_row getOrient] ne "R0"}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# M8 straps in VDD and VSS pairs, each centred in the gap between two rails. The grid
# builder makes no via between a rail and a strap that runs along it, and no stack to M9
# from a rail under an M8 strap, so a strap laid on a rail would cut that rail off. The
# offset places the middle of the first strap.
set vdd_rail [expr {$row_y + ($vdd_at_foot ? 0.0 : $row_height)}]
set pair_offset [expr {fmod($vdd_rail - $core_y + $row_height / 2.0, 2 * $row_height) + $strap_offset}]
set pair_spacing [expr {$row_height - $m8_strap_width}]

# M9 pairs on a pitch that puts one pair in the strip beside the macros, whose short rows
# between the tags and the macro band reach no other strap
set plan [floorplan_plan $block]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair_span [expr {2 * $strap_width + $m9_pair_spacing}]
set strip_middle [expr {([dict get $plan strip_west] + [dict get $plan band_west]) / 2.0}]
set m9_offset [expr {fmod($strip_middle - $pair_span / 2.0 - $core_x, $m9_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $pair_spacing -pitch $m8_strap_pitch \
  -offset $pair_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $m9_pair_spacing -pitch $m9_strap_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $mesh_cut_pitch -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Macros: M5 straps inside each macro pick up its M4 supply bars and rise to the M8 straps.
# Joined straight to M9 as well, they stopped the core's M8 straps at the macro band.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch

puts [format "pdn: rows %.3f um, first VDD rail at %.3f, M8 pairs from %.3f, M9 pairs from %.3f" \
  $row_height $vdd_rail $pair_offset $m9_offset]
pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/pdn.odb
write_def $layout_dir/pdn.def
