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

# Cell rails, thin M7 straps over them, and the M8 and M9 mesh. The rails rise to M7 by via
# stacks: a stack straight to M9 would have to pass the M8 straps of the other net, which
# leaves the rails under every M8 strap unconnected.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Macros: M5 straps over each macro pick up its M4 supply bars and rise to the M7 and M8 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/pdn.odb
write_def $layout_dir/pdn.def
