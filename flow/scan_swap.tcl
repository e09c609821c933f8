source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/pdn.odb
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives no net"
}

# Each flop with a scan twin takes its place under the same name, with D, CLK and QN on the
# same nets; odb's swapMaster refuses a master with more pins, so the instance is made anew
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $scan_twins $name]} {
    lappend kept $inst
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}

# Clock gates: every test enable on scan_en, those that synthesis inferred with SE tied low
# too, because their registers would otherwise hold their value in shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie eq $scan_enable} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
  if {$tie eq "NULL" || [llength [$tie getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan_swap: clock gate [plain_name $inst] has SE off scan_en"
  }
}
global_connect

# Only the reset synchronizers' flops and the clock gates may stay without scan
set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
foreach inst $kept {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  puts $report "kept $name $master"
  if {![string match $reset_sync_pattern $name] && ![string match ICG* $master]} {
    close $report
    error "scan_swap: $name ($master) has no scan twin"
  }
}
close $report
puts "scan_swap: $swapped flops swapped, $gates clock gate enables moved to scan_en, [llength $kept] sequential cells kept"

write_db $layout_dir/scan_swap.odb
write_def $layout_dir/scan_swap.def
