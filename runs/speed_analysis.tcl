# Setup timing of a routed layout at SS by path group, for one functional SDC

set_thread_count 3

# Inputs
foreach name {SPEED_ODB SPEED_SPEF_SS SPEED_SDC SPEED_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {SPEED_ODB SPEED_SPEF_SS SPEED_SDC} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
# A second pass of this script times one other SDC in a fresh session, because the
# port budgets carry a reference pin, which OpenSTA can neither replace nor unset
set pass [expr {[info exists ::env(SPEED_PASS)] ? $::env(SPEED_PASS) : "full"}]
if {$pass ni {full ports worst}} {
  error "SPEED_PASS must be full, ports or worst"
}
set shift_sdc [file join [file dirname $::env(SPEED_SDC)] cheget_l1d_shift.sdc]
if {[info exists ::env(SPEED_SHIFT_SDC)] && $::env(SPEED_SHIFT_SDC) ne ""} {
  set shift_sdc $::env(SPEED_SHIFT_SDC)
}
if {$pass eq "full" && ![file isfile $shift_sdc]} {
  error "no shift SDC $shift_sdc"
}
set out_dir $::env(SPEED_OUT)
file mkdir $out_dir

# Libraries and layout
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  lappend slow_libs $lib_dir/$macro.lib
}
suppress_message STA 1212
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(SPEED_ODB)

# Parasitics
# The extractor writes a divider other than the netlist's, so it is read from the header.
set spef $::env(SPEED_SPEF_SS)
set divider /
set stream [open $spef]
for {set line 0} {$line < 50 && [gets $stream text] >= 0} {incr line} {
  if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Every driver with a load must be annotated. The dangling CON pins of the adders are not.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report"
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
  error "$spef does not annotate: [llength $missing] loaded drivers unannotated (first [lrange $missing 0 4]), $partial partially"
}
puts "parasitics: $unannotated unannotated drivers, none with a load"

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# A search frees the path ends of the one before, so only slacks and pins are kept.
proc find_ends {args} {
  return [lmap end [sta::find_timing_paths -path_delay max -group_path_count 100000000 {*}$args] {
    list [ps [$end slack]] [get_property $end startpoint] [$end pin]
  }]
}

proc worst_setup {} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach end [find_ends] {
    set slack [lindex $end 0]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

if {$pass eq "worst"} {
  lassign [worst_setup] worst total failing
  set report [open $out_dir/worst.txt w]
  puts $report [format "%.1f %.1f %d" $worst $total $failing]
  close $report
  exit 0
}

# Endpoint classes
# Ports by interface, cells by unit. Names are those of the flattened netlist.
set port_classes {
  request_in   {req_valid req_write req_addr[*] req_wdata[*] req_mask[*]}
  l2_in        {l2_rd_ready l2_fill_valid l2_fill_data[*] l2_fill_last l2_evict_ready}
  apb_in       {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn}
  other_in     {rst_n scan_en scan_in[*]}
  response_out {req_ready resp_valid resp_data[*] resp_replay}
  l2_out       {l2_rd_valid l2_rd_addr[*] l2_fill_ready l2_evict_valid l2_evict_addr[*] l2_evict_data[*] l2_evict_last}
  fault_out    {fault_corrected fault_uncorrected fault_lockstep}
  apb_out      {apb_prdata[*] apb_pready apb_pslverr}
  other_out    {scan_out[*]}
}
set cell_classes {
  lookup_main    {u_main/u_lookup.* u_main/u_check.* u_main/u_replay.*}
  lookup_checker {u_checker/u_lookup.* u_checker/u_check.* u_checker/u_replay.*}
  fill           {u_main/u_fill.* u_main/u_plru.* u_checker/u_fill.* u_checker/u_plru.*}
  lag            {u_lag/* u_compare/*}
}

proc class_of_port {name} {
  foreach {class patterns} $::port_classes {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        return $class
      }
    }
  }
  error "port $name is in no class"
}

proc class_of_instance {instance} {
  if {[string match fakeram* [[$instance cell] name]]} {
    return macro
  }
  set name [get_full_name $instance]
  foreach {class patterns} $::cell_classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return register
}

proc class_of_pin {pin} {
  if {[$pin is_top_level_port]} {
    return [class_of_port [get_full_name $pin]]
  }
  return [class_of_instance [$pin instance]]
}

# Every timed endpoint, with its worst path
set all_ends [find_ends]
set members [dict create]
foreach class {macro lookup_main lookup_checker fill lag register} {
  dict set members $class {}
}
set seen [dict create]
foreach instance [concat [all_registers -cells] [lmap end $all_ends {
  set pin [lindex $end 2]
  if {[$pin is_top_level_port]} continue
  $pin instance
}]] {
  if {[dict exists $seen $instance]} {
    continue
  }
  dict set seen $instance 1
  dict lappend members [class_of_instance $instance] $instance
}
foreach {class patterns} $port_classes {
  dict set members $class [get_ports -quiet $patterns]
}

# Path groups
# Each group is a list of from and to classes. The groups share no path.
set registers {lookup_main lookup_checker fill lag register}
set outputs {response_out l2_out fault_out apb_out other_out}
set ends [concat $registers macro $outputs]
set groups [list \
  macro_read   "macro read to lookup and lag registers" [list [list macro $registers]] \
  lookup       "lookup, check and replay, register to register" \
    [list {lookup_main lookup_main} {lookup_checker lookup_checker}] \
  macro_inputs "into the macros (drain, fill, address, enables)" [list [list [concat $registers macro] macro]] \
  fill         "fill, eviction and pseudo-LRU" [list [list $registers fill]] \
  lag          "lag and compare" [list [list $registers lag]] \
  request_in   "request inputs" [list [list request_in $ends]] \
  response_out "response outputs" [list [list [concat $registers macro] response_out]] \
  l2_in        "L2 inputs" [list [list l2_in $ends]] \
  l2_out       "L2 outputs" [list [list [concat $registers macro] l2_out]] \
  fault_out    "fault outputs" [list [list [concat $registers macro] fault_out]] \
  apb          "APB" [list [list apb_in $ends] [list [concat $registers macro] apb_out]] \
  other        "all else" [list \
    [list $registers register] \
    [list {lookup_checker fill lag register} lookup_main] \
    [list {lookup_main fill lag register} lookup_checker] \
    [list other_in $ends] \
    [list [concat $registers macro] other_out]]]
set group_pairs [dict create]
foreach {key label pairs} $groups {
  dict set group_pairs $key $pairs
}
set port_groups {request_in response_out l2_in l2_out fault_out apb}

proc groups_of {start_class end_class} {
  set found {}
  foreach {key label pairs} $::groups {
    foreach pair $pairs {
      lassign $pair from to
      if {$start_class in $from && $end_class in $to} {
        lappend found $key
        break
      }
    }
  }
  return $found
}

proc objects {classes} {
  set found {}
  foreach class $classes {
    lappend found {*}[dict get $::members $class]
  }
  return $found
}

# Worst path to each endpoint within a group: {endpoint {slack start end}}
proc group_ends {key} {
  set pairs [dict get $::group_pairs $key]
  set found [dict create]
  foreach pair $pairs {
    lassign $pair from to
    set from_objects [objects $from]
    set to_objects [objects $to]
    if {![llength $from_objects] || ![llength $to_objects]} {
      continue
    }
    foreach end [find_ends -from $from_objects -to $to_objects] {
      set pin [get_full_name [lindex $end 2]]
      if {![dict exists $found $pin] || [lindex $end 0] < [lindex [dict get $found $pin] 0]} {
        dict set found $pin $end
      }
    }
  }
  return $found
}

# Unit of a path end: the block and, inside a copy, the submodule; for a macro its kind and pin
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [class_of_port $name]
  }
  if {[regexp {^u_(data|check|tag)_w[0-9_b]+/u_macro/([a-z]+)} $name -> kind port]} {
    return "$kind macro $port"
  }
  if {[regexp {^(u_[a-z_]+/u_[a-z_]+)\.} $name -> unit] || [regexp {^(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

# {worst tns failing worst_end count units}, units being {{start end} {failing tns worst}}
proc group_figures {key} {
  set worst ""
  set worst_end ""
  set total 0.0
  set failing 0
  set units [dict create]
  set found [group_ends $key]
  dict for {pin entry} $found {
    lassign $entry slack start end
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $entry
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
      set pair [list [unit_of $start] [unit_of $end]]
      lassign [expr {[dict exists $units $pair] ? [dict get $units $pair] : {0 0.0 0.0}}] count sum low
      dict set units $pair [list [incr count] [expr {$sum + $slack}] [expr {min($low, $slack)}]]
    }
  }
  return [list $worst $total $failing $worst_end [dict size $found] $units]
}

proc slack_text {value} {
  if {$value eq ""} {
    return -
  }
  return [format %+.1f $value]
}

if {$pass eq "ports"} {
  set report [open $out_dir/ports.tsv w]
  foreach key $port_groups {
    lassign [group_figures $key] worst total failing
    puts $report [join [list $key [slack_text $worst] [format %.1f $total] $failing] \t]
  }
  close $report
  exit 0
}

# Group table
set design [worst_setup]
set figures [dict create]
foreach {key label pairs} $groups {
  dict set figures $key [group_figures $key]
}

# Failing endpoints by the group of their worst path
set by_worst [dict create]
set astray {}
foreach end $all_ends {
  lassign $end slack start pin
  if {$slack >= 0} {
    continue
  }
  set matched [groups_of [class_of_pin $start] [class_of_pin $pin]]
  if {[llength $matched] != 1} {
    lappend astray [format "%-9s %+8.1f %s <- %s" [expr {[llength $matched] ? [join $matched ,] : "none"}] \
      $slack [get_full_name $pin] [get_full_name $start]]
    continue
  }
  dict lappend by_worst [lindex $matched 0] $slack
}

set report [open $out_dir/groups.rpt w]
puts $report "Setup at SS, [file tail $::env(SPEED_SDC)], [file tail $::env(SPEED_ODB)]"
lassign $design worst total failing
puts $report [format "design: worst %+.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total $failing]
puts $report ""
puts $report "All paths of a group: worst slack, TNS and failing endpoints, each endpoint by its worst path in the group."
puts $report "Worst-path share: failing endpoints whose worst path of all lies in the group, and their TNS."
puts $report ""
puts $report [format "%-4s %-48s %9s %11s %7s %8s | %7s %11s" row group worst TNS failing timed failing TNS]
set row 0
set shared_count 0
set shared_total 0.0
foreach {key label pairs} $groups {
  incr row
  lassign [dict get $figures $key] worst total failing worst_end count
  set share [expr {[dict exists $by_worst $key] ? [dict get $by_worst $key] : {}}]
  set share_total [expr {[llength $share] ? [tcl::mathop::+ {*}$share] : 0.0}]
  incr shared_count [llength $share]
  set shared_total [expr {$shared_total + $share_total}]
  puts $report [format "S%-3d %-48s %9s %11.1f %7d %8d | %7d %11.1f" $row $label [slack_text $worst] $total $failing \
    $count [llength $share] $share_total]
}
puts $report [format "%-53s %9s %11s %7s %8s | %7d %11.1f" "sum of the worst-path shares" "" "" "" "" $shared_count $shared_total]
puts $report ""
puts $report "Failing endpoints in no group or in more than one: [llength $astray]"
foreach line $astray {
  puts $report "  $line"
}
puts $report ""
puts $report "Failing endpoints of each group by start and end unit: worst slack, TNS, count"
set row 0
foreach {key label pairs} $groups {
  incr row
  set units [lindex [dict get $figures $key] 5]
  if {![dict size $units]} {
    continue
  }
  puts $report "S$row $label"
  foreach {pair entry} [lsort -stride 2 -index {1 2} -real $units] {
    lassign $entry count sum low
    puts $report [format "  %+8.1f %10.1f %5d  %s -> %s" $low $sum $count {*}$pair]
  }
}
close $report

# Make-up of a path
# Reads the expanded report of the worst path from its start to its end, whose lines
# each give an increment and a time, and sorts the increments by kind.
proc path_text {start end} {
  set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
  sta::redirect_string_begin
  report_checks -path_delay max -from $from -to $end -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 3
  return [sta::redirect_string_end]
}

proc instance_of {pin_name} {
  set at [string last / $pin_name]
  return [expr {$at < 0 ? $pin_name : [string range $pin_name 0 [expr {$at - 1}]]}]
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc makeup {text start_pin} {
  set parts [dict create launch 0 capture 0 external 0 drive 0 macro 0 flop 0 buffer 0 logic 0 wire 0 \
    setup 0 uncertainty 0 pessimism 0 R 0 L 0 SL 0 stages 0 arrival 0 required 0 edge 0]
  set start [instance_of $start_pin]
  set section launch
  set edge 0
  set state clock
  set previous ""
  set last_time 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time} $line -> time kind]} {
      dict set parts [expr {$kind eq "arrival" ? "arrival" : "required"}] $time
      if {$kind eq "arrival"} {
        set section capture
        set state clock
      } else {
        break
      }
      continue
    }
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} " $line" -> delay time mark pin master]} {
      set instance [instance_of $pin]
      if {$section eq "capture"} {
        dict set parts capture [expr {$time - $edge}]
        continue
      }
      if {$state eq "port"} {
        dict set parts drive $delay
        set state data
        set previous $pin
        continue
      }
      if {$state eq "clock"} {
        if {$instance eq $start && $master ne "in"} {
          dict set parts launch [expr {$time - $edge}]
          set state start
          set previous $instance
        }
        continue
      }
      if {$state eq "start"} {
        if {[string match fakeram* $master]} {
          dict set parts macro $delay
        } else {
          dict set parts flop $delay
          set vt [vt_of $master]
          if {$vt ne ""} {
            dict set parts $vt [expr {[dict get $parts $vt] + $delay}]
          }
        }
        set state data
        set previous $instance
        continue
      }
      if {$instance eq $previous && $master ni {in out}} {
        set kind logic
        foreach pattern {BUF* INV* HB* CKINV*} {
          if {[string match $pattern $master]} {
            set kind buffer
          }
        }
        dict set parts $kind [expr {[dict get $parts $kind] + $delay}]
        set vt [vt_of $master]
        if {$vt ne ""} {
          dict set parts $vt [expr {[dict get $parts $vt] + $delay}]
        }
        dict incr parts stages
      } else {
        dict set parts wire [expr {[dict get $parts wire] + $delay}]
      }
      set previous $instance
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?([a-z_].*\S)\s*$} $line -> delay time label]} {
      switch -glob -- $label {
        "clock * edge)" -
        max_delay {
          set edge $time
          if {$section eq "launch"} {
            dict set parts edge $time
          }
        }
        "input external delay" {
          dict set parts launch [expr {$time - $delay - $edge}]
          dict set parts external $delay
          set state port
        }
        "clock uncertainty" {
          dict set parts uncertainty $delay
        }
        "clock reconvergence pessimism" {
          dict set parts pessimism $delay
        }
        "clock source latency" {
        }
        default {
          dict set parts setup [expr {-$delay}]
        }
      }
    }
  }
  return $parts
}

set worst_report [open $out_dir/worst_paths.rpt w]
set makeup_report [open $out_dir/makeup.rpt w]
puts $makeup_report "Worst path of each group at SS (ps). launch and capture are the clock arrivals at the start and end"
puts $makeup_report "registers (at the reference register for a port), skew is capture less launch; the cell delays are"
puts $makeup_report "split once by kind (macro access, flop clock to output, inverter or buffer, logic) and once by Vt."
puts $makeup_report "margin is the setup time or the output budget, unc the uncertainty less the pessimism removed."
puts $makeup_report ""
puts $makeup_report [format "%-4s %8s %7s %7s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %4s" \
  row slack launch capture skew in_ext macro flop inv/buf logic wire margin unc R L SL arrive stg]
set row 0
set paths {}
foreach {key label pairs} $groups {
  incr row
  set worst_end [lindex [dict get $figures $key] 3]
  if {$worst_end eq ""} {
    puts $makeup_report [format "S%-3d no timed path" $row]
    continue
  }
  lassign $worst_end slack start end
  set text [path_text $start $end]
  puts $worst_report "S$row $label"
  puts $worst_report $text
  set parts [makeup $text [get_full_name $start]]
  dict with parts {
    set skew [expr {$capture - $launch}]
    puts $makeup_report [format "S%-3d %+8.1f %7.1f %7.1f %+6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %4d" \
      $row $slack $launch $capture $skew [expr {$external + $drive}] $macro $flop $buffer $logic $wire $setup \
      [expr {-$uncertainty - $pessimism}] $R $L $SL [expr {$arrival - $edge + 0.0}] $stages]
  }
  lappend paths [format "S%-3d %s -> %s" $row [get_full_name $start] [get_full_name $end]]
}
puts $makeup_report ""
foreach line $paths {
  puts $makeup_report $line
}
close $makeup_report
close $worst_report

# Clock arrivals
# Midway between the early and the late arrival of the rising edge, as the port budgets count them.
proc arrival_of {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list [expr {($early + $late) / 2.0}] $late]
}
set flop_times {}
set macro_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[class_of_instance [$pin instance]] eq "macro"} {
    lappend macro_pins $pin
    continue
  }
  lappend flop_times [lindex [arrival_of $pin] 0]
}
set flop_count [llength $flop_times]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / $flop_count}]
set flop_low [tcl::mathfunc::min {*}$flop_times]
set flop_high [tcl::mathfunc::max {*}$flop_times]
set report [open $out_dir/clock_arrivals.rpt w]
puts $report [format "clk flops at SS: %d, mean %.1f ps, from %.1f to %.1f ps (range %.1f ps), mean of the SDC helper %.1f ps" \
  $flop_count $flop_mean $flop_low $flop_high [expr {$flop_high - $flop_low}] [mean_clock_arrival clk]]
set macro_times {}
puts $report ""
puts $report [format "%-26s %8s %8s %9s  %s" "macro clock pin" midway late "to mean" "against the flops"]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
  lassign [arrival_of $pin] midway late
  lappend macro_times $midway
  set place within
  if {$midway < $flop_low} {
    set place [format "%.1f ps before the earliest" [expr {$flop_low - $midway}]]
  } elseif {$midway > $flop_high} {
    set place [format "%.1f ps after the latest" [expr {$midway - $flop_high}]]
  }
  puts $report [format "%-26s %8.1f %8.1f %+9.1f  %s" [get_full_name $pin] $midway $late [expr {$midway - $flop_mean}] $place]
}
set all_times [concat $flop_times $macro_times]
puts $report ""
puts $report [format "macros: mean %.1f ps, from %.1f to %.1f ps; flops and macros together: skew %.1f ps, insertion %.1f ps" \
  [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}] [tcl::mathfunc::min {*}$macro_times] \
  [tcl::mathfunc::max {*}$macro_times] [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] \
  [tcl::mathfunc::max {*}$all_times]]
close $report

# Port budgets held at the 850 MHz figures
# The second column times a copy of the SDC whose core-clock budgets are set back to the
# 850 MHz ones as absolute times, with the period left as it is.
set held_budgets {request_inputs 470 response_outputs 530 l2_inputs 640 l2_outputs 640 fault_outputs 530}
set stream [open $::env(SPEED_SDC)]
set sdc_text [read $stream]
close $stream
set budgets [dict create]
set held_lines {}
foreach line [split $sdc_text \n] {
  if {[regexp {^(set_(?:input|output)_delay\s+\{\*\}\$clk_ports\s+-max\s+)(\S+)(\s+\$(\w+))\s*$} $line -> head value tail list]
      && [dict exists $held_budgets $list]} {
    dict set budgets $list $value
    set line "$head[dict get $held_budgets $list]$tail"
  }
  lappend held_lines $line
}
if {[dict size $budgets] != [dict size $held_budgets]} {
  error "the SDC sets [dict size $budgets] of the [dict size $held_budgets] core-clock port budgets in the expected form"
}
set held_sdc $out_dir/budgets_850.sdc
set stream [open $held_sdc w]
puts -nonewline $stream [join $held_lines \n]
close $stream

proc run_pass {pass sdc dir} {
  file mkdir $dir
  set saved [array get ::env]
  set ::env(SPEED_PASS) $pass
  set ::env(SPEED_SDC) $sdc
  set ::env(SPEED_OUT) $dir
  set status [catch {exec openroad -no_init -no_splash -exit [info script] > $dir/log.txt 2>@1} message]
  array unset ::env SPEED_*
  array set ::env $saved
  if {$status} {
    error "the $pass pass on [file tail $sdc] failed, see $dir/log.txt: $message"
  }
}
run_pass ports $held_sdc $out_dir/held
set held [dict create]
set stream [open $out_dir/held/ports.tsv]
foreach line [split [string trim [read $stream]] \n] {
  dict set held [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
}
close $stream

set sdc_lists {request_in request_inputs response_out response_outputs l2_in l2_inputs l2_out l2_outputs fault_out fault_outputs}
set report [open $out_dir/ports.rpt w]
puts $report "Port groups at SS: worst slack, TNS (ps) and failing endpoints against the budgets of [file tail $::env(SPEED_SDC)],"
puts $report "and against the 850 MHz budgets held as absolute times ([file tail $held_sdc])."
puts $report ""
puts $report [format "%-18s %7s %9s %10s %7s | %7s %9s %10s %7s" group budget worst TNS failing budget worst TNS failing]
foreach key $port_groups {
  lassign [dict get $figures $key] worst total failing
  lassign [dict get $held $key] held_worst held_total held_failing
  if {$key eq "apb"} {
    set budget 4000
    set held_budget 4000
  } else {
    set budget [dict get $budgets [dict get $sdc_lists $key]]
    set held_budget [dict get $held_budgets [dict get $sdc_lists $key]]
  }
  puts $report [format "%-18s %7s %9s %10.1f %7d | %7s %9s %10s %7s" $key $budget [slack_text $worst] $total $failing \
    $held_budget $held_worst $held_total $held_failing]
}
close $report

# Shift mode
run_pass worst $shift_sdc $out_dir/shift
set stream [open $out_dir/shift/worst.txt]
lassign [read $stream] shift_worst shift_total shift_failing
close $stream
set report [open $out_dir/shift.rpt w]
puts $report [format "shift mode (%s) at SS: worst setup slack %+.1f ps, TNS %.1f ps, %d failing endpoints" \
  [file tail $shift_sdc] $shift_worst $shift_total $shift_failing]
close $report

lassign $design worst total failing
puts [format "speed analysis: worst %+.1f ps, TNS %.1f ps, %d failing endpoints, %d astray; reports in %s" \
  $worst $total $failing [llength $astray] $out_dir]
