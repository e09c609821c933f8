# Clock leaves of a routed layout at one corner: for each net that drives clk register
# clock pins, its driver, the number of registers, their earliest and latest rising arrival
# and the worst slew at their clock pins, read with sign-off's parasitics.
#
#   LEAVES_ODB=.../layout/final.odb LEAVES_SPEF=.../parasitics/SS.spef LEAVES_CORNER=SS \
#   LEAVES_SDC=constraints/cheget_l1d_1000_func.sdc LEAVES_OUT=<file> PLATFORM_DIR=<platform> \
#   openroad -no_init -no_splash -exit runs/clock_leaves.tcl
#
# Arrivals are the latest rising arrivals with the late derates, as the clock report gives
# them. Used for the skew analysis in runs/release132.rst.

foreach name {LEAVES_ODB LEAVES_SPEF LEAVES_CORNER LEAVES_SDC LEAVES_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_leaves: $name is not set"
  }
}
foreach name {LEAVES_ODB LEAVES_SPEF LEAVES_SDC} {
  if {![file isfile $::env($name)]} {
    error "clock_leaves: no file $::env($name)"
  }
}
set corner $::env(LEAVES_CORNER)
if {[lsearch {SS TT FF} $corner] < 0} {
  error "clock_leaves: corner $corner is not SS, TT or FF"
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(LEAVES_ODB)
read_sdc $::env(LEAVES_SDC)
set_propagated_clock [all_clocks]
# The extractor writes a divider other than the netlist's, so it is read from the header
set divider /
set stream [open $::env(LEAVES_SPEF)]
for {set line 0} {$line < 50 && [gets $stream text] >= 0} {incr line} {
  if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $::env(LEAVES_SPEF)
sta::set_path_divider /

# Every driver with a load must be annotated (as runs/speed_analysis.tcl checks)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "clock_leaves: cannot read the parasitic annotation report"
}
set missing {}
foreach text [split $annotation \n] {
  set name [string map {\\ {}} [string trim $text]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial > 0} {
  error "clock_leaves: [llength $missing] loaded drivers unannotated (first [lrange $missing 0 4]), $partial partially"
}

proc ps {value} {
  return [expr {1e12 * [sta::time_ui_sta $value]}]
}

set leaves {}
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [ps [get_property $pin arrival_max_rise]]
  set slew [expr {max([ps [get_property $pin slew_max_rise]], [ps [get_property $pin slew_max_fall]])}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    set driver "none none"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      }
    }
    dict set leaves $name [list $driver 0 $arrival $arrival 0.0]
  }
  lassign [dict get $leaves $name] driver sinks low high worst
  dict set leaves $name [list $driver [incr sinks] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] \
    [expr {max($worst, $slew)}]]
  incr count
}
if {$count == 0} {
  error "clock_leaves: no clk register clock pins found"
}

set rows {}
dict for {name row} $leaves {
  lassign $row driver sinks low high worst
  lappend rows [list $high $low $sinks $worst {*}$driver $name]
}
set out [open $::env(LEAVES_OUT) w]
puts $out "Clock leaves of clk at $corner, [file tail $::env(LEAVES_ODB)], [file tail $::env(LEAVES_SPEF)]: $count register clock pins on [llength $rows] nets"
puts $out [format "%8s %8s %5s %7s  %-40s %-22s %s" latest earliest pins slew driver master net]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row high low sinks worst inst master name
  puts $out [format "%8.1f %8.1f %5d %7.1f  %-40s %-22s %s" $high $low $sinks $worst $inst $master $name]
}
close $out
puts "clock_leaves: $count pins on [llength $rows] nets written to $::env(LEAVES_OUT)"
