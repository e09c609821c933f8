source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/hold.odb
source [file join [file dirname [info script]] common.tcl]

# Filler in every gap of every row, then every supply pin on its net
filler_placement $filler_cells
global_connect
check_placement -verbose

# The chains in the order that the clock-tree stage gave them, which this database holds
file copy -force $layout_dir/${design}_scan_order.txt $layout_dir/${design}_scan_chains.txt

# Spare cells for metal-only fixes
source [file join [file dirname [info script]] spare_list.tcl]
write_spare_list $layout_dir/${design}_spares.csv

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_cells $layout_dir/final.v

# GDS with the cells' own layouts as instances
set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters {string cat $platform_dir/lef/$macro.lef}]]
exec klayout -zz -rd design=$design -rd def_file=$layout_dir/final.def -rd gds_file=$layout_dir/final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=[join $lefs ,] \
  -rd libraries=[join [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}] ,] \
  -r [file join [file dirname [info script]] gds_merge.py] >@ stdout 2>@ stderr
