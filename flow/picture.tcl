# Picture of a level at one stage

source flow/kit.tcl
set level $::env(LEVEL)
set build_dir $::env(BUILD_ROOT)/$level
set stage $::env(STAGE)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lef [kit_sram_lefs] { read_lef $lef }
foreach lef [glob -nocomplain $::env(BUILD_ROOT)/*/abstract/*.lef] {
  if {![string match */$level/* $lef]} { read_lef $lef }
}
read_def $build_dir/$stage.def

# Partitions in colours of their own, and no supply grid or upper layers, so that the partitions and
# the level's own cells and wires can be told apart
set colours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $colours $master]} { dict set colours $master [dict size $colours] }
  select -type Inst -name [$inst getName] -highlight [dict get $colours $master]
}
set options {}
foreach option {Nets/Power Nets/Ground Layers/V6 Layers/M7 Layers/V7 Layers/M8 Layers/V8 Layers/M9} {
  lappend options -display_option [list $option false]
}
save_image {*}$options -width 1600 $build_dir/reports/$stage.png
