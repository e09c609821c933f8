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

# Parasitics
# Extraction runs in openroad, as sign-off's does, on the layout read as DEF. The
# technology LEF gives the cuts no resistance, so each takes the platform's via
# value (kOhm there, ohms in the database).
set rc_file [open $platform_dir/setRC.tcl]
set via_values [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $rc_file]]
close $rc_file
if {[llength $via_values] == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}
set spef $views_dir/${design}_$view_corner.spef
set extraction_script $views_dir/extract_$view_corner.tcl
set script [open $extraction_script w]
puts $script "# Written by flow/views.tcl"
foreach lef [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters {string cat $platform_dir/lef/$macro.lef}]] {
  puts $script [list read_lef $lef]
}
puts $script [list read_def $layout_dir/final.def]
foreach {line via kilohms} $via_values {
  if {[[ord::get_db_tech] findLayer $via] eq "NULL"} {
    error "$platform_dir/setRC.tcl names the via $via, which the technology lacks"
  }
  puts $script "\[\[ord::get_db_tech\] findLayer $via\] setResistance [expr {$kilohms * 1000.0}]"
}
puts $script "define_process_corner -ext_model_index 0 X"
puts $script [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
puts $script [list write_spef $spef]
close $script
file delete $spef
exec openroad -no_init -no_splash -exit -threads $thread_count $extraction_script \
  > $views_dir/extract_$view_corner.log 2>@1
if {![file exists $spef] || [file size $spef] == 0} {
  error "openroad wrote no $spef (log $views_dir/extract_$view_corner.log)"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view_corner $views_dir/${design}_$view_corner.lib

# Views that do not depend on the corner
if {$view_corner eq "ss"} {
  # Clock ports
  # The database marks the ports as signals, so the LEF would too. Mark the
  # sources of the constraints' clocks as clock pins before it is written.
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      if {$bterm eq "NULL"} {
        error "clock [get_name $clock] has a source that is not a port of $design"
      }
      $bterm setSigType CLOCK
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $layout_dir/final.v $views_dir/$design.v
  file copy -force $::env(FUNC_SDC) $::env(SHIFT_SDC) $views_dir
  file copy -force $layout_dir/${design}_pins.csv $views_dir

  # Physical netlist for LVS, with supplies, taps and fill
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
}
