# ECO on the routed database of the frozen release
# The routed level in BASE_DIR is read with its parasitics, the edits in eco/LEVEL.tcl (where there is
# one) are made, and rounds of timing and hold repair follow, the later ones on extracted parasitics.
# Cells that stood before stay where they are, and only the nets whose pins changed or moved are routed
# again. The result takes the place of the final stage in this build root.

source flow/setup.tcl
source flow/timing.tcl
set base_dir $::env(BASE_DIR)
read_tree_stage $base_dir/6_final.odb
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $base_dir/6_final.[lindex [split $scene _] end].spef
}
report_stage 7_eco_before

# The new nets' global routes read about 35 ps better than their extraction in the first ECO of the
# slice, so the first round keeps that much in hand.
set eco_setup_margin 40
set eco_rounds 3

set fill_cells {}
foreach vt {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Legalization of new cells and of cells that the repair made wider
# Every other cell stays where it stood.
proc legalize_changed {before} {
  set standing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    set old_master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    if {[$old_master getWidth] != [[$inst getMaster] getWidth]} continue
    lappend standing $inst
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $standing { $inst setPlacementStatus PLACED }
  check_placement
}

# What fails: scenes with negative setup or hold slack, and design-rule violations
proc failing_checks {} {
  set failing {}
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set handle [sta::find_scene $scene]
    foreach kind {max min} {
      if {[sta::worst_slack_scene $handle $kind] < 0} { lappend failing "$scene $kind" }
    }
  }
  foreach {rule count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                          fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} { lappend failing "$count $rule" }
  }
  return $failing
}

# Nets of the cells that are new, resized or moved since the round began, to be routed again
proc changed_nets {since} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $since $name] &&
        [dict get $since $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  return $touched
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set round_start [dict create]
  foreach inst [$block getInsts] {
    dict set round_start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # Edits, placed legally before the repair so that it sees their wires
  if {$round == 1 && [file exists eco/$level.tcl]} {
    source eco/$level.tcl
    legalize_changed $before
  }

  # Repair, only where a scene fails or a design rule is broken
  # The repair would otherwise pad paths that meet hold narrowly, and a level without edits would
  # change.
  set failing [failing_checks]
  puts "eco: round $round, [expr {[llength $failing] ? "repair for [join $failing {, }]" : "nothing to repair"}]"
  if {[llength $failing] > 0} {
    # Sign-off judges slew on the scan enable's tree as well, so its case is lifted for the design rules.
    foreach mode $modes {
      set_mode $mode
      unset_case_analysis [get_ports scan_en]
    }
    repair_design
    foreach mode $modes {
      set_mode $mode
      read_sdc -mode $mode constraints/$level.$mode.sdc
      set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
    repair_timing -setup -setup_margin [expr {$round == 1 ? $eco_setup_margin : $setup_margin}] -skip_cell_moves
    repair_hold $routed_hold_margin
    legalize_changed $before
  }

  # Routing of the nets whose pins changed or moved
  # The route stage's repair does the same, but its script stays as release 1.0 built its layouts.
  set touched [changed_nets $round_start]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round, [dict size $touched] nets routed again"
  global_route -end_incremental
  if {[dict size $touched] > 0 || $round == 1} {
    route_clean $build_dir/reports/7_eco_drc.rpt
  }
  if {[llength $failing] == 0} break

  # Parasitics of the routed round for the next
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/reports/7_eco_round.spef
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $build_dir/reports/7_eco_round.spef
  }
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set out [open $build_dir/reports/7_eco_moved.txt w]
puts $out "cells of the start layout moved: [llength $moved]"
foreach name [lsort $moved] { puts $out $name }
close $out

set antennas [check_antennas -report_file $build_dir/reports/7_eco_antennas.rpt]
if {$antennas > 0} { error "eco: $antennas antenna violations left, see reports/7_eco_antennas.rpt" }

# Fill, netlist, DEF and parasitics
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build_dir/6_final.$corner.spef
}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $build_dir/6_final.[lindex [split $scene _] end].spef
}
report_stage 7_eco
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/7_eco_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/reports/7_eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_eco_limits.txt
