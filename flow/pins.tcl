source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/floorplan.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [floorplan_plan $block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan channel] channel_y0 channel_y1
set strip_west [dict get $plan strip_west]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Port names of one bus or scalar, lowest bit first
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> bus index] && $bus eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {$bits eq {}} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Ports of a group spread evenly between two points of one edge
proc place_group {block edge layer names from to} {
  global die_y1
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $block $name]
  }
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      north { set location [list $position $die_y1] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: core request and response beside the main region, clock and reset at the channel
place_group $block west $pin_layer(west) \
  {resp_data resp_replay resp_valid req_wdata req_mask req_addr req_write req_ready req_valid} \
  $channel_y1 $core_y1
place_group $block west $pin_layer(west) {rst_n clk} $channel_y0 $channel_y1

# North: L2 read, fill and eviction over the logic, data buses nearest the macros
place_group $block north $pin_layer(north) \
  {l2_rd_valid l2_rd_ready l2_rd_addr l2_evict_valid l2_evict_ready l2_evict_last l2_evict_addr \
   l2_fill_valid l2_fill_ready l2_fill_last l2_fill_data l2_evict_data} \
  $core_x0 $strip_west

# South: scan ports under the chains of their regions, then APB and faults
set chain_span [expr {($strip_west - $core_x0) * 0.55}]
set chain_ports {scan_en}
for {set i 0} {$i < $clk_chains_per_region} {incr i} {
  foreach chain [list $i [expr {$i + $clk_chains_per_region}]] {
    lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
place_group $block south $pin_layer(south) $chain_ports $core_x0 [expr {$core_x0 + $chain_span}]
set pclk_chain [expr {2 * $clk_chains_per_region}]
place_group $block south $pin_layer(south) \
  [list "scan_in\[$pclk_chain\]" "scan_out\[$pclk_chain\]" presetn pclk apb_psel apb_penable apb_pwrite \
   apb_paddr apb_pwdata apb_pready apb_pslverr apb_prdata fault_lockstep fault_uncorrected fault_corrected] \
  [expr {$core_x0 + $chain_span}] $strip_west

# Every port placed once
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}

# Pin order as a hand-off view, along each edge
set rows {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$x < 0.5} {
    set edge west
    set along [expr {$die_y1 - $y}]
  } elseif {$x > $die_x1 - 0.5} {
    set edge east
    set along $y
  } elseif {$y > $die_y1 - 0.5} {
    set edge north
    set along $x
  } else {
    set edge south
    set along $x
  }
  lappend rows [list $edge $along [$bterm getName] $layer $x $y]
}
set rows [lsort -command {apply {{a b} {
  set by_edge [expr {[dict get {west 0 north 1 east 2 south 3} [lindex $a 0]] - [dict get {west 0 north 1 east 2 south 3} [lindex $b 0]]}]
  if {$by_edge != 0} { return $by_edge }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]
}}} $rows]
set handoff [open $layout_dir/${design}_pins.csv w]
puts $handoff "port,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row edge along port layer x y
  puts $handoff [format "%s,%s,%s,%.3f,%.3f" $port $edge $layer $x $y]
}
close $handoff
write_pin_placement $layout_dir/${design}_pins.tcl

write_db $layout_dir/pins.odb
write_def $layout_dir/pins.def
