# Pin order for the hand-off, checked against the final layout
source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pin_list $::env(HANDOFF_PIN_LIST)
set pin_order $::env(HANDOFF_PIN_ORDER)

# Pin list of the pins stage
if {![file exists $pin_list]} {
  error "handoff_pins: no pin list $pin_list"
}
set source [open $pin_list]
set header [gets $source]
if {$header ne "port,edge,layer,x_um,y_um"} {
  error "handoff_pins: $pin_list begins with '$header', not the pin list's header"
}
set listed {}
while {[gets $source line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]
      || ![string is double -strict [lindex $fields 4]]} {
    error "handoff_pins: cannot read line '$line' of $pin_list"
  }
  dict set listed [lindex $fields 0] [lrange $fields 1 end]
}
close $source
if {[dict size $listed] == 0} {
  error "handoff_pins: $pin_list lists no port"
}

# Every signal port of the final layout, on the edge, layer and place listed
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set port [$bterm getName]
  if {![dict exists $listed $port]} {
    error "handoff_pins: port $port of the final layout is not in $pin_list"
  }
  lassign [dict get $listed $port] edge layer x y
  set box [$bterm getBBox]
  set final_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set final_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set final_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$final_x < 0.5} {
    set final_edge west
  } elseif {$final_x > $die_x1 - 0.5} {
    set final_edge east
  } elseif {$final_y > $die_y1 - 0.5} {
    set final_edge north
  } else {
    set final_edge south
  }
  if {$final_edge ne $edge || $final_layer ne $layer
      || abs($final_x - $x) > 0.001 || abs($final_y - $y) > 0.001} {
    error [format "handoff_pins: port %s is on %s %s at %.3f, %.3f in the final layout, not as listed (%s %s at %s, %s)" \
      $port $final_edge $final_layer $final_x $final_y $edge $layer $x $y]
  }
}
if {$ports != [dict size $listed]} {
  error "handoff_pins: $pin_list lists [dict size $listed] ports, the final layout has $ports"
}

# Order along each edge, from 1: the west edge from north to south, the
# north and south edges from west to east, the east edge from south to north
set by_edge {}
dict for {port fields} $listed {
  lassign $fields edge layer x y
  switch $edge {
    west { set along [expr {$die_y1 - $y}] }
    east { set along $y }
    default { set along $x }
  }
  dict lappend by_edge $edge [list $along $port]
}
set order [open $pin_order w]
puts $order "port,edge,layer,x_um,y_um,order"
foreach edge {west north east south} {
  if {![dict exists $by_edge $edge]} {
    continue
  }
  set position 0
  foreach entry [lsort -real -index 0 [dict get $by_edge $edge]] {
    set port [lindex $entry 1]
    incr position
    puts $order [join [list $port {*}[dict get $listed $port] $position] ,]
  }
  puts "handoff_pins: $position ports on the $edge edge"
}
close $order
