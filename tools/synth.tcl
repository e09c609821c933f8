# Synthesis at the SS corner: gatesyn tools/synth.tcl OUT_DIR [PARAMETER=VALUE ..]

set out_dir [lindex $argv 0]
set overrides [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count $env(THREADS)

# Libraries
# The first library sets the units (ps, fF). SLVT is left out while RVT and
# LVT meet the clock, and the SRAM views come last because they are in ns.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cells kept out
# Every flop must have a scan twin for the swap after the floorplan, so the
# Q-output flops go. Scan flops themselves come only from that swap. The
# fractional sizes follow the platform's own list for placement and routing.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources
set sources {}
set includes {}
set list_file [open rtl/files.f]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes [string trimright $folder +]
    } else {
        lappend sources $line
    }
}
close $list_file

set read_options {}
foreach folder $includes {
    lappend read_options -include $folder
}
foreach override $overrides {
    lappend read_options -parameter $override
}
read_rtl -top cheget_l1d {*}$read_options $sources

# Hierarchy
# Both copies and every unit of the top stay apart, so the floorplan can
# find the copies by instance and no logic is shared across the lockstep.
set_keep_hierarchy -in_place {
    cheget_core cheget_lag cheget_compare cheget_apb_bridge cheget_read_flip
    cheget_sram_data cheget_sram_check cheget_sram_tag cheget_reset_sync
}

# Registers
# No register may merge with an equal one, or the checker copy would lean on
# the main copy's flops. Each register also stores its own value, not its
# complement, so the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $env(FUNC_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# ports take the clock as the registers do and lose no tree depth.
set_clock_latency 0 [all_clocks]

# Clock gates
# An instantiated gate that is always enabled would otherwise become a wire.
# More gates are inferred on enables shared by 32 bits or more, which keeps
# the gated branches of the clock tree under a hundred. Their test enable
# comes tied low and must be joined to scan_en when the flops are swapped.
set instantiated_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $instantiated_gates]} {
    set_dont_touch $instantiated_gates
}
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Results
write_netlist $out_dir/cheget_l1d.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_self_check > $out_dir/self_check.txt
