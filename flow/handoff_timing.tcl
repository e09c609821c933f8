# Timing of the hand-off set alone in OpenSTA, one mode and corner a session
foreach name {PLATFORM_DIR HANDOFF_DIR TIMING_MODE TIMING_CORNER TIMING_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_timing: FAIL, $name is not set"
    exit 1
  }
}
set design cheget_l1d
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(TIMING_MODE)
set corner [string tolower $::env(TIMING_CORNER)]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set netlist $handoff_dir/$design.v
set spef $handoff_dir/${design}_$corner.spef
set sdc $handoff_dir/${design}_${mode}_$corner.sdc

proc fail {message} {
  puts "handoff_timing: FAIL, $::mode $::corner, $message"
  exit 1
}

# Kit and macro views of the corner, in sign-off's order
set corner_name [string toupper $corner]
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      fail "no $group $vt Liberty at $corner_name in $lib_dir"
    }
    lappend libs [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  lappend libs $lib_dir/$macro.lib
}
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Clock-gate arcs
# The kit's clock gate conditions its falling CLK to GCLK arc on
# (ENA) + (!ENA * SE). OpenSTA takes that arc as disabled once scan_en is held
# at 1, so in the shift mode no clock edge would pass a gate. The
# condition is always true there, so the sequential views are read from
# copies without it, in both modes.
set liberty_dir [file join [file dirname $::env(TIMING_SLACKS)] liberty_$corner]
file mkdir $liberty_dir
set read_libs {}
foreach lib $libs {
  if {![string match *_SEQ_* [file tail $lib]]} {
    lappend read_libs $lib
    continue
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set dropped [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$dropped == 0} {
    fail "$lib has no conditioned clock-gate arc to open"
  }
  set copy $liberty_dir/[file tail $lib]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "handoff_timing: $mode $corner, [file tail $lib] read without the condition of $dropped clock-gate arcs"
  lappend read_libs $copy
}

# Hand-off set
# The kit's Liberty has timing groups on output ports (1212), which sign-off also silences.
suppress_msg 1212
foreach lib $read_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc

# Recovery, removal and clock-gating checks, as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every driver of a loaded net has parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
}
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "unannotated driver $name is not a pin of $design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
if {$loaded > 0 || $partial > 0} {
  fail "$loaded loaded nets and $partial partly are not annotated by $spef"
}

# Slack of every endpoint, and the worst of each side, in sign-off's rows
set_cmd_units -time ns
set rows [open $::env(TIMING_SLACKS) w]
foreach side {max min} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set start [get_property $end startpoint]
    puts $rows [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] [get_full_name $start]] \t]
    incr count
  }
  if {$count == 0} {
    fail "no $side path"
  }
  puts $rows [join [list worst $side [format %.6f [worst_slack -$side]]] \t]
}

# Worst path from or to each port, which the endpoint rows can hide behind a
# worse path into the same register
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set ends [find_timing_paths $key $port -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} continue
    set end [lindex $ends 0]
    puts $rows [join [list port $side [get_full_name $port] [format %.6f [expr {[$end slack] * 1e9}]]] \t]
  }
}
puts $rows end
close $rows
puts "handoff_timing: $mode $corner_name, setup [format %.1f [expr {[worst_slack -max] * 1000}]] ps,\
  hold [format %.1f [expr {[worst_slack -min] * 1000}]] ps"
