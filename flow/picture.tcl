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

set options {}
if {![info exists ::env(SHOW_GRID)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
