# Layout settings by stage, sourced by every stage script

# Platform and inputs
foreach name {PLATFORM_DIR THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set: run the flow through make, which sets it"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib.gz]] 0]
  }
  lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The macros have typical views only, used at both corners
foreach macro $macro_masters {
  lappend slow_libs $lib_dir/$macro.lib
  lappend fast_libs $lib_dir/$macro.lib
}

set design cheget_l1d
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set report_dir $layout_dir/reports

# Cells that repair must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* *DC_ASAP7*}
set thread_count $::env(THREADS)

# Floorplan
set site asap7sc7p5t
set target_utilization 0.56
set frozen_core_width 220.536
set max_aspect_ratio 1.5
set routing_layers M2-M7
set core_margin 2.16
set stack_end_margin 4.0
set stack_gap 0.2
set placement_grid 0.432
set macro_y_grid 0.048

# Scan: twins swapped in after the floorplan, chains stitched after the first placement
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set reset_sync_pattern {*rst_sync*}
set sync_pattern {*u_sync_*}
set clk_chains_per_region 8
set buffer_masters {BUF* INV* HB* CKINV*}

# Pins
set pin_layer(west) M4
set pin_layer(north) M5
set pin_layer(south) M5

# Macros
set pin_channel 5.0
set tag_halo_y 1.08
set tag_halo_x 0.216

# Regions
set region_channel 10.8
set frozen_channel_y0 109.08
set region_inset 3.24
set macro_strip 6.48
set main_region_cells {u_main/*}
set checker_region_cells {u_checker/* u_lag/* u_compare/*}
set region_join_distance 10.8

# Power grid
set rail_width 0.018
set strap_width 1.1
set strap_offset 5.4
set m8_strap_pitch 1.08
set m8_strap_width 0.08
set m9_strap_pitch 5.4
set m9_pair_spacing 1.6
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set macro_strap_offset 0.2
set tap_distance 25

# Placement
set placement_density 0.62
set port_buffer BUFx4_ASAP7_75t_R

# Spare cells
# A cluster beside the registers of each unit that a late logic fix is likeliest to touch, in
# both copies, since a fix to the main copy must be repeated in the checker inside its own
# fence. The register file took the last functional change, and its clusters also cover the
# south of the checker region. The fill clusters cover the east of each region.
set spare_clusters {
  main_lookup     main     u_main/u_lookup.*
  main_check      main     u_main/u_check.*
  main_store      main     u_main/u_store_buffer.*
  main_fill       main     u_main/u_fill.*
  main_regs       main     u_main/u_regs.*
  checker_lookup  checker  u_checker/u_lookup.*
  checker_check   checker  u_checker/u_check.*
  checker_store   checker  u_checker/u_store_buffer.*
  checker_fill    checker  u_checker/u_fill.*
  checker_regs    checker  u_checker/u_regs.*
  compare         checker  u_compare/*
}
# Kind, cell and count in each cluster: 22 gates and flops with 48 inputs, a tie-low cell for
# each input and one tie-high cell, 4.8 um2 in all. The kit has no mux cell, so AO22 with one
# of the inverters on the select serves. The flops are plain ones with the clock tied low,
# because the chains are stitched before this stage and a dont_touch flop on the clock net
# stops the tree builder.
set spare_mix {
  inv   INVx2_ASAP7_75t_R     4
  nand  NAND2x1_ASAP7_75t_R   3
  nor   NOR2x1_ASAP7_75t_R    3
  aoi   AOI21x1_ASAP7_75t_R   1
  aoi   AOI22x1_ASAP7_75t_R   1
  oai   OAI21x1_ASAP7_75t_R   1
  oai   OAI22x1_ASAP7_75t_R   1
  xor   XOR2x1_ASAP7_75t_R    2
  mux   AO22x1_ASAP7_75t_R    2
  buf   BUFx4_ASAP7_75t_R     2
  flop  DFFHQNx1_ASAP7_75t_R  2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_max_distance 10.0
# Placed cells this close to a cluster's place may shift to make room for it, so that a
# cluster whose place is packed tight still lands in one piece. Every other cell is held.
set spare_room 6.0

# Clock tree
set clock_wire_layer M5
set clock_gate_cell ICGx5_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# The tree builder spends skew on timing up to this bound. At 60 the flops alone
# spread over 63 ps at SS, which left 3 ps of the 80 ps limit once the macros joined.
set clock_max_skew 40
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_R
# Macros are aimed this far ahead of the mean flop arrival at SS, for hold into
# their inputs. At 30 the earliest macro set the skew, the write data into the check
# macros was the worst setup path, and hold into the macros kept 50 ps at FF.
set macro_clock_lead 15
set macro_trunk_buffer BUFx16f_ASAP7_75t_SL
# Clock trim on the global routes (ps at SS): the spread that the leaves may keep below the
# latest register, and how far a macro may stay under its aim
set clock_trim_window 62
set clock_trim_tolerance 4
set clock_trim_rounds 20
# Masters of a clock gate, each slower than the one before (SS tables at a 45 ps input slew
# and 15 fF, a leaf's load: 36.7, 45.4, 59.7, 60.8, 65.4, 77.0 and 120.5 ps), all within the
# footprint of the first (the tree's size), so that a step keeps the gate where it stands.
# Threshold before size, because a smaller gate's slew grows faster than its delay: at TT
# and 15 fF the transitions are 26.0, 28.6, 33.1, 38.2, 48.3, 68.9 and 133.4 ps.
set clock_gate_ladder {
  ICGx5_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx3_ASAP7_75t_R
  ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_R
}
# Slew at SS (ps) that a gate step may give its loads. The tables' transitions at SS are about
# 1.5 times those at TT, so this keeps the loads near 50 ps at TT, under sign-off's 60.
set clock_trim_max_slew 75

# Timing repair after the tree (ps)
set hold_uncertainty 10
set hold_margin 8
set macro_hold_margin 20

# Congestion estimate
set route_layer_adjustment 0.3

# Routing
set clock_routing_layers M4-M7
set global_route_adjustment 0.25
set route_slew_margin 25
set route_hold_margin 15

# Hold repair on the extracted routes (ps), beyond the SDC's hold uncertainty. Endpoint by
# endpoint, the stage's extraction read FF hold up to 3.7 ps above or below sign-off's on the
# release 1.2 layout, and a margin of 8 ps here left 6.9 ps at sign-off where 10 left 10.2.
# Hold buffers go only where setup keeps its own margin.
set extracted_hold_margin 10
set extracted_setup_margin 10
# Cut resistances (ohm) as sign-off's extraction sets them. The platform's wire values give
# V1 to V8 the same and leave V9 at 0.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Final
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {TAPCELL* FILLER*}
