# Release 1.1 as an ECO on the routed database of release 1.0.1 (eco/rtl.patch)

set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
set start_dir $layout_dir
set layout_dir $::env(ECO_LAYOUT_DIR)
set report_dir $layout_dir/reports
read_db $start_dir/final.odb
source [file join [file dirname [info script]] common.tcl]
read_timing_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Start state
# Every cell of the start database, with its master and place, so that the end can
# show that none moved, went or changed master.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] cells at the start, fill aside"

remove_fillers
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment
global_route -start_incremental

# Registers by name without the suffix that synthesis gives their kind
proc register_name {inst} {
  return [regsub {\$_[A-Z0-9_]+_$} [plain_name $inst] {}]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [register_name $inst] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_inverter {inst} {
  return [string match *INV* [[$inst getMaster] getName]]
}

# Register behind a net, through buffers and inverters: the register and the count
# of inversions from its QN pin
proc source_of {net} {
  set inversions 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list NULL 0]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $inversions]
    }
    if {![is_buffer $inst]} {
      return [list $inst -1]
    }
    if {[is_inverter $inst]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Changes are recorded: new cells, and every net whose pins changed
set new_cells {}
set new_nets [dict create]
set touched_nets {}

proc touch {net} {
  global touched_nets
  lappend touched_nets $net
}

proc add_cell {copy name master inputs} {
  global block db new_cells new_nets
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master "$copy/eco_${name}_gate"]
  [$block findGroup [expr {$copy eq "u_main" ? "main" : "checker"}]] addInst $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [odb::dbNet_create $block "$copy/eco_$name"]
  dict set new_nets [$net getName] 1
  foreach mterm [$cell_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  touch $net
  lappend new_cells $inst
  return $net
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Copy's inputs
# Each copy decodes its own register access: the main copy from the bridge, the
# checker from the lag line two cycles later. The lag line packs the access below
# the core request and the L2 inputs, at bits 1312 to 1325.
proc access_sources {copy} {
  if {$copy eq "u_main"} {
    set request [register u_bridge/reg_req]
    set write [register u_bridge/reg_write]
    set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {register u_bridge/reg_addr\[$bit\]}]
  } else {
    set request [register u_lag/stage_two\[1325\]]
    set write [register u_lag/stage_two\[1324\]]
    set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {register u_lag/stage_two\[[expr {1312 + $bit}]\]}]
  }
  return [list $request $write {*}$address]
}

# Net of a register's buffer tree nearest a point that carries its QN level, so
# that new gates load the tree where it already runs. Nets in skip are passed by.
proc nearest_tap {register x y {skip {}}} {
  set best {}
  set best_distance {}
  set queue [list [list [output_net $register] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$inversions % 2 == 0 && ![dict exists $skip [$net getId]]} {
      set distance 0
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {min($distance == 0 ? 1e12 : $distance, abs($load_x - $x) + abs($load_y - $y))}]
      }
      if {$best eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      lappend queue [list [output_net $inst] [expr {$inversions + [is_inverter $inst]}]]
    }
  }
  return $best
}

foreach copy {u_main u_checker} {
  set regs $copy/u_regs
  set valid_n [output_net [register $regs.info_valid]]
  set uncorrected_n [output_net [register $regs.info_uncorrected]]
  set any_n [output_net [register $regs.any_held]]
  set reset_register [expr {$copy eq "u_main" ? "u_rst_sync_clk/rst_sync_n" : "u_lag/stage_two\[1572\]"}]
  lassign [[register $regs.any_held] getLocation] regs_x regs_y

  # The record's flops. Gated ones load the data under reset or any_held: the
  # valid flop's data is the reset level, the others' a NOR of the held field and
  # the inverted reset. A free-running flop picks the held field or its own value
  # by any_held, in an AO33 gated by the reset.
  set gates {}
  set reset_pins {}
  set valid_pins {}
  set free_gates {}
  foreach name [dict keys $registers $regs.info_*] {
    set flop [dict get $registers $name]
    set clock_driver [driver_of [[$flop findITerm CLK] getNet]]
    set gated [expr {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]}]
    if {$gated} {
      lappend gates [$clock_driver getInst]
    }

    # Data cone behind the single-load buffers that hold repair put in
    set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
    while {[is_buffer $gate] && ![is_inverter $gate] && [llength [[output_net $gate] getITerms]] == 2} {
      set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
    }
    set master [[$gate getMaster] getName]
    lassign [source_of [output_net $gate]] source inversions

    if {$gated && $source ne "NULL" && [register_name $source] eq $reset_register} {
      if {$inversions % 2 == 0} {
        error "eco: $name takes the inverted reset"
      }
      lappend valid_pins [$flop findITerm D]
    } elseif {$gated && [string match NOR2* $master]} {
      set reset_pin {}
      foreach pin {A B} {
        lassign [source_of [[$gate findITerm $pin] getNet]] pin_source pin_inversions
        if {$pin_source ne "NULL" && [register_name $pin_source] eq $reset_register && $pin_inversions % 2 == 0} {
          set reset_pin [$gate findITerm $pin]
        }
      }
      if {$reset_pin eq {}} {
        error "eco: no reset input at [plain_name $gate] before $name"
      }
      lappend reset_pins $reset_pin
    } elseif {!$gated && [string match AO33* $master]} {
      lappend free_gates $gate
    } else {
      error "eco: no rule for $master before $name"
    }
  }

  # The inverted reset inputs take no_record. Where a buffer or inverter of the
  # reset tree feeds nothing but such inputs, its own input moves instead, so that
  # no cell is left without loads.
  set cut_pins [dict create]
  foreach pin $reset_pins {
    dict set cut_pins [$pin getId] $pin
  }
  set converted [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    set by_net [dict create]
    dict for {id pin} $cut_pins {
      dict lappend by_net [[$pin getNet] getId] $pin
    }
    dict for {net_id pins} $by_net {
      set net [[lindex $pins 0] getNet]
      set driver [[driver_of $net] getInst]
      if {[llength [$net getITerms]] == [llength $pins] + 1 && [is_buffer $driver]} {
        foreach pin $pins {
          dict unset cut_pins [$pin getId]
        }
        set input [$driver findITerm A]
        dict set cut_pins [$input getId] $input
        dict set converted $net_id 1
        set changed 1
      }
    }
  }

  # Taps near the registers, none of them inside the part of the reset tree that
  # changes its signal
  set address [lassign [access_sources $copy] request write]
  set qn [lmap reg $address {nearest_tap $reg $regs_x $regs_y}]
  set request_n [nearest_tap $request $regs_x $regs_y]
  set write_n [nearest_tap $write $regs_x $regs_y]
  set reset_n [nearest_tap [register $reset_register] $regs_x $regs_y $converted]

  # Clearing write to ERR_INFO (0x00C): no_clear is low for it
  set high [add_cell $copy clear_high AND4x1_ASAP7_75t_R [list A [lindex $qn 11] B [lindex $qn 10] C [lindex $qn 9] D [lindex $qn 8]]]
  set middle [add_cell $copy clear_middle AND4x1_ASAP7_75t_R [list A [lindex $qn 7] B [lindex $qn 6] C [lindex $qn 5] D [lindex $qn 4]]]
  set byte [add_cell $copy clear_byte AND2x2_ASAP7_75t_R [list A [lindex $qn 1] B [lindex $qn 0]]]
  set not_zero [add_cell $copy clear_zero NAND3x1_ASAP7_75t_R [list A $high B $middle C $byte]]
  set not_word [add_cell $copy clear_word OR2x2_ASAP7_75t_R [list A [lindex $qn 3] B [lindex $qn 2]]]
  set not_access [add_cell $copy clear_access OR2x2_ASAP7_75t_R [list A $request_n B $write_n]]
  set no_clear [add_cell $copy no_clear OR3x1_ASAP7_75t_R [list A $not_zero B $not_word C $not_access]]

  # Record and enable terms. A held uncorrected event is valid and uncorrected.
  # no_record is low when the events of the cycle before are recorded, and
  # no_update is low when the enable of the record's flops opens for anything
  # but reset.
  set held [add_cell $copy held NOR2x1_ASAP7_75t_R [list A $valid_n B $uncorrected_n]]
  set no_record [add_cell $copy no_record AO211x2_ASAP7_75t_R [list A1 $held A2 $no_clear B $any_n C $reset_n]]
  set record [add_cell $copy record INVx2_ASAP7_75t_R [list A $no_record]]
  set no_update [add_cell $copy no_update OA21x2_ASAP7_75t_R [list A1 $any_n A2 $held B $no_clear]]

  dict for {id pin} $cut_pins {
    lassign [source_of [$pin getNet]] pin_source pin_inversions
    move_pin $pin [expr {$pin_inversions % 2 ? $record : $no_record}]
  }
  foreach pin $valid_pins {
    move_pin $pin $record
  }
  if {[llength $free_gates]} {
    set keep [add_cell $copy keep AND2x2_ASAP7_75t_R [list A $no_record B $no_clear]]
    foreach gate $free_gates {
      set moved 0
      foreach pin {A1 A2 A3 B1 B2 B3} {
        lassign [source_of [[$gate findITerm $pin] getNet]] pin_source pin_inversions
        if {$pin_source ne "NULL" && [register_name $pin_source] eq "$regs.any_held"} {
          move_pin [$gate findITerm $pin] [expr {$pin_inversions % 2 ? $record : $keep}]
          incr moved
        }
      }
      if {$moved != 2} {
        error "eco: $moved any_held inputs at [plain_name $gate]"
      }
    }
  }
  puts "eco: $copy fields [llength $reset_pins] by NOR, [llength $valid_pins] by reset level, [llength $free_gates] free-running; reset tree cut at [dict size $cut_pins] pins"

  # Enable of the record's clock gates: its any_held input takes the update term
  set gates [lsort -unique $gates]
  set enable_net [[[lindex $gates 0] findITerm ENA] getNet]
  foreach gate $gates {
    if {[[$gate findITerm ENA] getNet] ne $enable_net} {
      error "eco: the clock gates of $regs have different enables"
    }
  }
  set enable_gate [[driver_of $enable_net] getInst]
  set moved 0
  foreach iterm [$enable_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$iterm getNet]] pin_source pin_inversions
    if {$pin_source ne "NULL" && [register_name $pin_source] eq "$regs.any_held"} {
      if {$pin_inversions % 2} {
        set update [add_cell $copy update INVx1_ASAP7_75t_R [list A $no_update]]
        move_pin $iterm $update
      } else {
        move_pin $iterm $no_update
      }
      incr moved
    }
  }
  if {$moved != 1} {
    error "eco: $moved any_held inputs at the enable gate [plain_name $enable_gate]"
  }

  # PSLVERR: a write of ERR_INFO is no error
  set error_pin [[register $regs.reg_error] findITerm D]
  move_pin $error_pin [add_cell $copy error AND2x2_ASAP7_75t_R [list A [$error_pin getNet] B $no_clear]]
}
puts "eco: [llength $new_cells] cells added"

# Placement of the new cells
# The block has no spare cells, so the new ones take sites that fill held. Each
# starts at the mean of the drivers of its inputs and the loads of its output, and
# is legalized in its copy's region while every start cell is locked.
proc place_near_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
    } elseif {[$iterm isOutputSignal]} {
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    } else {
      continue
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced $new_cells
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    if {![place_near_neighbours $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco: [llength $left] cells have no placed neighbour"
  }
  set unplaced $left
}

# Start cells locked, or back at the status that they came with
proc lock_start_cells {lock} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus [expr {$lock ? "FIRM" : [lindex [dict get $start_cells $name] 4]}]
    }
  }
}

lock_start_cells 1
detailed_placement

# Repair may change only what the ECO adds
proc hold_start {held} {
  global block start_cells new_nets
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]]} {
      $net setDoNotTouch $held
    }
  }
}
hold_start 1

# Global routes for the new nets, then repair of the new logic on them: slew and
# load, then setup, then hold, with the margins of the routing stage
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
repair_design -slew_margin $route_slew_margin
repair_timing -setup -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin -skip_last_gasp
source [file join [file dirname [info script]] buffer_regions.tcl]
detailed_placement
lock_start_cells 0
hold_start 0
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength [lsort -unique $touched_nets]] nets touched, $rerouted of them had wires"
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

# Fill, supplies and the end state
filler_placement $filler_cells
global_connect
check_placement -verbose

set moved 0
set gone 0
set resized 0
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  lassign [dict get $start_cells $name] master x y orient status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set added [expr {[llength [lsearch -all -inline -not -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]] - [dict size $start_cells] + $gone}]
puts "eco: start cells moved $moved, removed $gone, resized $resized; cells added $added"
if {$moved || $gone} {
  error "eco: start cells moved or removed"
}

# Every new cell stands inside the region of the copy that it serves
set outside {}
set new_count 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  incr new_count
  set group [$inst getGroup]
  set name [plain_name $inst]
  if {[string match */eco_* $name] && ($group eq "NULL" || [$group getName] ne [expr {[string match u_main/* $name] ? "main" : "checker"}])} {
    lappend outside $name
    continue
  }
  if {$group eq "NULL"} {
    continue
  }
  set inside 0
  foreach boundary [[$group getRegion] getBoundaries] {
    if {[$inst getBBox] ne "" && [$boundary xMin] <= [[$inst getBBox] xMin] && [[$inst getBBox] xMax] <= [$boundary xMax] &&
        [$boundary yMin] <= [[$inst getBBox] yMin] && [[$inst getBBox] yMax] <= [$boundary yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  error "eco: new cells outside their copy's region: [lrange $outside 0 9]"
}
puts "eco: $new_count new cells, each inside its copy's region"

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_cells $layout_dir/final.v

# Timing on extracted wires, as after routing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/eco_hold.rpt
set eco_outputs [get_pins -of_objects [get_cells *eco_*] -filter "direction == output"]
report_checks -path_delay max -through $eco_outputs -group_path_count 10 -digits 1 > $report_dir/eco_setup_patch.rpt
report_checks -path_delay min -through $eco_outputs -group_path_count 10 -digits 1 > $report_dir/eco_hold_patch.rpt

# GDS with the cells' own layouts as instances
set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters {string cat $platform_dir/lef/$macro.lef}]]
exec klayout -zz -rd design=$design -rd def_file=$layout_dir/final.def -rd gds_file=$layout_dir/final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=[join $lefs ,] \
  -rd libraries=[join [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}] ,] \
  -r [file join [file dirname [info script]] gds_merge.py] >@ stdout 2>@ stderr
