# Layout picture from a stage's DEF, for openroad with QT_QPA_PLATFORM=offscreen
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# Cells and signal wires; the supply mesh on M8 and M9 and the vias would hide them.
# SHOW_GRID=1 draws every layer, and SHOW_WIRES=0 leaves out the wires.
set hidden {}
if {![info exists ::env(SHOW_GRID)]} {
  set hidden {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
  if {[info exists ::env(SHOW_WIRES)] && !$::env(SHOW_WIRES)} {
    lappend hidden M2 M3 M4 M5 M6 M7
  }
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
