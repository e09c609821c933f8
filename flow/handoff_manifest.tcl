# Manifest of the hand-off set
package require json

set design cheget_l1d
set handoff_dir $::env(HANDOFF_DIR)
set run $::env(HANDOFF_RUN)
set gds_source $::env(HANDOFF_GDS)
set record_file $::env(HANDOFF_RECORD)
set views_dir $::env(VIEWS_DIR)
set layout_dir $::env(LAYOUT_DIR)

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

proc head {file {bytes 4096}} {
  set channel [open $file rb]
  set text [read $channel $bytes]
  close $channel
  return $text
}

proc contents {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc sha256 {file} {
  return [lindex [exec sha256sum $file] 0]
}

# Commit, marked dirty when tracked files differ from it
if {[catch {exec git rev-parse --short HEAD} commit]} {
  fail "no git commit: $commit"
}
if {[catch {exec git status --porcelain --untracked-files=no} changes]} {
  fail "git status failed: $changes"
}
if {$changes ne ""} {
  append commit -dirty
}

# File, target that made it, source
set files [list \
  $design.gds              "make final"   $gds_source \
  $design.lef              "make views"   $views_dir/$design.lef \
  ${design}_ss.lib         "make views"   $views_dir/${design}_ss.lib \
  ${design}_ff.lib         "make views"   $views_dir/${design}_ff.lib \
  $design.v                "make views"   $views_dir/$design.v \
  ${design}_physical.v     "make views"   $views_dir/${design}_physical.v \
  ${design}_ss.spef        "make views"   $views_dir/${design}_ss.spef \
  ${design}_ff.spef        "make views"   $views_dir/${design}_ff.spef \
  ${design}_func_ss.sdc    "make handoff" "$::env(FUNC_SDC) and the SS reference pins of $run" \
  ${design}_func_ff.sdc    "make handoff" "$::env(FUNC_SDC) and the FF reference pins of $run" \
  ${design}_shift_ss.sdc   "make handoff" "$::env(SHIFT_SDC) and the SS reference pins of $run" \
  ${design}_shift_ff.sdc   "make handoff" "$::env(SHIFT_SDC) and the FF reference pins of $run" \
  ${design}_pins.csv       "make handoff" "$views_dir/${design}_pins.csv and $layout_dir/final.odb" \
  ${design}_scan_chains.txt "make handoff" "$layout_dir/${design}_scan_chains.txt and $design.v" \
  ${design}_clock_arrivals_ss.rpt "make handoff" "$layout_dir/final.def and ${design}_ss.spef" \
  ${design}_clock_arrivals_ff.rpt "make handoff" "$layout_dir/final.def and ${design}_ff.spef" \
  ${design}_spares.csv     "make final"   $layout_dir/${design}_spares.csv \
]
foreach {name target source} $files {
  set path $handoff_dir/$name
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# Layout and netlist views
set path $handoff_dir/$design.gds
binary scan [head $path 4] H8 gds_header
if {$gds_header ne "00060002"} {
  fail "$path does not begin with a GDSII header record"
}
set pin_rows [lrange [split [string trim [contents $handoff_dir/${design}_pins.csv]] \n] 1 end]
if {[llength $pin_rows] == 0} {
  fail "$handoff_dir/${design}_pins.csv lists no port"
}
set lef [contents $handoff_dir/$design.lef]
if {![regexp -line "^MACRO $design\$" $lef]} {
  fail "$handoff_dir/$design.lef has no MACRO $design"
}
foreach row $pin_rows {
  set port [lindex [split $row ,] 0]
  if {[string first "\n  PIN $port\n" $lef] < 0} {
    fail "$handoff_dir/$design.lef has no pin $port"
  }
}
foreach corner {ss ff} {
  set path $handoff_dir/${design}_$corner.lib
  set text [contents $path]
  if {![regexp "library \\(${design}_$corner\\)" $text]} {
    fail "$path is not the library ${design}_$corner"
  }
  if {[string first "cell (\"$design\")" $text] < 0} {
    fail "$path has no cell $design"
  }
  set path $handoff_dir/${design}_$corner.spef
  if {![regexp "\\*DESIGN \"$design\"" [head $path]]} {
    fail "$path is not a SPEF of $design"
  }
}
if {![regexp "(^|\n)module $design\[ (\]" [head $handoff_dir/$design.v]]} {
  fail "$handoff_dir/$design.v does not begin with module $design"
}

# Physical netlist
# Every placed instance, fill and taps included, connects both supplies.
set def_head [head $layout_dir/final.def 1000000]
if {![regexp -line {^COMPONENTS (\d+) ;} $def_head -> placed]} {
  fail "$layout_dir/final.def has no COMPONENTS count in its first megabyte"
}
set physical [contents $handoff_dir/${design}_physical.v]
if {![regexp "(^|\n)module $design\[ (\]" $physical]} {
  fail "$handoff_dir/${design}_physical.v does not hold module $design"
}
foreach supply {VDD VSS} {
  if {![regexp -line "^ *inout $supply;" $physical]} {
    fail "$handoff_dir/${design}_physical.v has no supply port $supply"
  }
  set connected [regexp -all "\\.$supply\\($supply\\)" $physical]
  if {$connected != $placed} {
    fail "$handoff_dir/${design}_physical.v connects $supply on $connected instances, not on the $placed of final.def"
  }
}
unset physical

# Scan chains and clock arrivals
set chain_text [contents $handoff_dir/${design}_scan_chains.txt]
set chain_rows [regexp -all -line {^\d+ +scan_in\[\d+\] +scan_out\[\d+\] } $chain_text]
if {$chain_rows != 17} {
  fail "$handoff_dir/${design}_scan_chains.txt lists $chain_rows chains, not 17"
}
set clock_lines {}
foreach corner {ss ff} {
  set path $handoff_dir/${design}_clock_arrivals_$corner.rpt
  set text [contents $path]
  if {![regexp -line {^skew, clk flops and macro clock pins +([0-9.]+) +([0-9.]+) +(PASS|FAIL)$} $text -> skew skew_limit skew_verdict]
      || ![regexp -line {^insertion delay +([0-9.]+) +([0-9.]+) +(PASS|FAIL)$} $text -> insertion insertion_limit insertion_verdict]
      || ![regexp -line {^pclk registers +\d+ } $text]} {
    fail "$path lacks its skew, insertion or pclk rows"
  }
  lappend clock_lines [format "At %s, skew %s ps against %s (%s) and insertion %s ps against %s (%s)." \
    [string toupper $corner] $skew $skew_limit $skew_verdict $insertion $insertion_limit $insertion_verdict]
}

# The GDS that sign-off judged
if {![file exists $record_file]} {
  fail "no sign-off record $record_file"
}
set record [json::json2dict [contents $record_file]]
if {![dict exists $record inputs $gds_source]} {
  fail "the sign-off record $record_file did not judge $gds_source"
}
set gds_sum [sha256 $handoff_dir/$design.gds]
if {[dict get $record inputs $gds_source] ne $gds_sum} {
  fail "$gds_source is not the GDS that the sign-off record $record_file judged"
}
foreach check {drc lvs} {
  if {![dict exists $record checks $check status]} {
    fail "the sign-off record $record_file has no $check check"
  }
  set status($check) [dict get $record checks $check status]
}
set verdict [dict get $record verdict]

# SDC files that a timer reads alone
foreach mode {func shift} {
  foreach corner {ss ff} {
    set path $handoff_dir/${design}_${mode}_$corner.sdc
    set text [contents $path]
    if {![regexp -line {^# Written by flow/handoff_sdc.tcl } [head $path 1024]]} {
      fail "$path does not say that flow/handoff_sdc.tcl wrote it"
    }
    if {[regexp -line {^\s*source\s|at_mean_arrival|\{\*\}} $text line]} {
      fail "$path still needs the sign-off environment: $line"
    }
    if {![regexp {\-reference_pin} $text] || ![regexp -line {^set_propagated_clock } $text]} {
      fail "$path has no reference pin or no propagated clocks"
    }
  }
}

# Manifest
set manifest [open $handoff_dir/MANIFEST.txt w]
puts $manifest "Cheget-L1D hand-off for chip integration"
puts $manifest ""
puts $manifest "Run: $run"
puts $manifest "Commit: $commit"
puts $manifest "Written: [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -timezone :UTC] by make handoff"
puts $manifest ""
puts $manifest [format "%-33s %10s  %-13s %-10s %-16s %s" File Bytes Target Run Commit Source]
foreach {name target source} $files {
  puts $manifest [format "%-33s %10d  %-13s %-10s %-16s %s" $name [file size $handoff_dir/$name] \
    $target $run $commit $source]
}
puts $manifest ""
puts $manifest "SHA-256"
foreach {name target source} $files {
  set sum [expr {$name eq "$design.gds" ? $gds_sum : [sha256 $handoff_dir/$name]}]
  puts $manifest "$sum  $name"
}
puts $manifest ""
puts $manifest "Notes"
puts $manifest ""
puts $manifest "The GDS and the views were built by make final and make views for run $run, before this hand-off.\
  The commit above is the one from which make handoff gathered them, which need not be the one that built the layout."
puts $manifest ""
if {$verdict eq "PASS"} {
  puts $manifest "The sign-off record's verdict is PASS."
} else {
  puts $manifest "The block is not signed off: the sign-off record's verdict is $verdict."
}
puts $manifest "That run judged this GDS (its SHA-256 matches the run's record): drc $status(drc), lvs $status(lvs)."
puts $manifest ""
puts $manifest "The SRAM macros have typical-only timing views, which stand in at SS and at FF. The Liberty timing\
  models at both corners are therefore estimates, and so are the clock arrivals at the macro clock pins and\
  the skew and insertion figures that include them."
puts $manifest ""
puts $manifest "The SPEF files come from OpenROAD's extraction with the platform's via resistances, as sign-off's\
  does, and carry the coupling capacitances. The platform has one set of extraction rules, so the SS and FF\
  files hold the same extraction. The clock-arrival reports read these files."
puts $manifest ""
puts $manifest "The physical netlist is for LVS: it connects VDD and VSS on every instance and holds the tap and\
  fill cells. The logical netlist, without them, is for simulation and timing."
puts $manifest ""
puts $manifest [join $clock_lines " "]
puts $manifest ""
puts $manifest "Each SDC file holds one mode at one corner, and reads no other file. Its port budgets count from the\
  clock pin of the register that $run found nearest the mean clock arrival at that corner, so the SS and\
  FF files of a mode differ in those pins alone."
puts $manifest ""
puts $manifest "In the pin list, order counts from 1 along each edge: the west edge from north to south, the north\
  and south edges from west to east."
puts $manifest ""
puts $manifest "The logs of the hand-off sessions are in logs/."
close $manifest
puts "handoff: [expr {[llength $files] / 3}] files and MANIFEST.txt in $handoff_dir"
