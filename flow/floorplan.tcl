# Partition floorplan: outline, SRAM row, pins and taps

source flow/setup.tcl
read_stage $build_dir/1_synth.v

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline
# The width is fixed at RTL freeze. Widths go in steps of 0.432 um, a common multiple of the site and
# the M5 pitch, so that the pins of every placed copy stay on the top's tracks. Flops are counted at
# the area of their scan twin, since they are swapped before placement.
set step 0.432
if {abs($die_width / $step - round($die_width / $step)) > 1e-6} {
  error "floorplan: die width $die_width is not a multiple of $step um"
}
set twin_of [dict create {*}$kit_scan_twins]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin_of [$master getName]]} {
    set master [$db findMaster [dict get $twin_of [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_height [expr {$core_rows * $kit_row_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {$cell_area / ($core_width * $core_height - $macro_area)}]]

# SRAM row along the edge away from the pins
# Macros go in pairs, back to back, so that each channel between pairs holds the pins of two SRAMs
# and the logic that drives them. The first of a pair is mirrored so that its pins face east.
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set ordered {}
set left $macros
foreach name $macro_order {
  set at [lsearch -exact [lmap inst $left { [$inst getMaster] getName }] $name]
  if {$at < 0} { error "floorplan: no unplaced macro of $name" }
  lappend ordered [lindex $left $at]
  set left [lreplace $left $at $at]
}
if {[llength $left]} { error "floorplan: macros not in macro_order: [lmap inst $left { $inst getName }]" }

set widths [lmap inst $ordered { expr {double([[$inst getMaster] getWidth]) / $dbu} }]

# Each channel gets a share of the free width in proportion to the signal pins that face it, since
# the pins of a pair of register files crowd their channel far more than those of the other SRAMs.
set pins {}
foreach inst $ordered {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
  }
  lappend pins $count
}
set free [expr {$core_width - [tcl::mathop::+ {*}$widths]}]
set channels {}
foreach {first second} $pins {
  lappend channels [expr {$free * ($first + $second) / [tcl::mathop::+ {*}$pins]}]
}
puts "floorplan: SRAM channels [join [lmap width $channels { format %.2f $width }] {, }] um"
set core_ux [expr {$core_lx + $core_width}]

# The SRAMs' signal pins are 24 nm squares on M4 at their edge, and the register files' own M4 rails
# end 24 nm behind them. The router reaches such a pin cleanly with a via from an M5 track on the
# SRAM's edge or just outside it, whose M4 end then covers the pin and stays clear of the rails. A
# track a few nm inside the edge put the via's M4 end too close to the rails, and the router left
# spacing faults along the whole pin edge. Each SRAM is therefore placed with the nearest M5 track on
# or outside its pin edge as close to that edge as the site grid allows.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_step
proc pin_offset {inst x orient} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} break
  }
  set edge [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] xMin]
  set east [expr {$orient in {MY R180}}]
  if {$east} { set edge [expr {[$master getWidth] - $edge}] }
  set behind [expr {fmod(round($x * $::dbu) + $edge - $::track_origin, $::track_step)}]
  if {$east && $behind > 0} { return [expr {$::track_step - $behind}] }
  return $behind
}

set exact $core_lx
set last_end $core_lx
foreach inst $ordered width $widths index [lsearch -all $ordered *] {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set facing_east [expr {$index % 2 == 0}]
  if {$macro_edge eq "bottom"} {
    set orient [expr {$facing_east ? "MY" : "R0"}]
    set y $core_ly
  } else {
    set orient [expr {$facing_east ? "R180" : "MX"}]
    set y [expr {$core_uy - $height}]
  }
  # On the site grid, a site clear of the SRAM behind it, whose obstructions would otherwise stand
  # closer than the spacing rule allows, and the last one flush with the east edge
  set x [expr {round($exact / $kit_site_width) * $kit_site_width}]
  if {$index > 0} { set last_end [expr {$last_end + $kit_site_width}] }
  set x [expr {max($x, ceil($last_end / $kit_site_width - 1e-6) * $kit_site_width)}]
  if {$index == [llength $ordered] - 1} {
    set x [expr {floor(($core_ux - $width) / $kit_site_width + 1e-6) * $kit_site_width}]
  }
  # Within a step of eight sites, the site nearest that puts an M5 track on the pin edge
  if {$index < [llength $ordered] - 1} {
    set best ""
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
      set candidate [expr {$x + $shift * $kit_site_width}]
      if {$candidate < $last_end - 1e-6 || $candidate + $width > $core_ux + 1e-6} continue
      set offset [pin_offset $inst $candidate $orient]
      if {$best eq "" || $offset < $best_offset - 1e-6} {
        set best $candidate
        set best_offset $offset
      }
    }
    set x $best
  }
  if {$x + $width > $core_ux + 1e-6 || $x < $last_end - 1e-6} { error "floorplan: the SRAM row does not fit" }
  puts [format "floorplan: %s at %.3f %s, M5 track %.0f nm outside its pin edge" [$inst getName] $x $orient \
    [pin_offset $inst $x $orient]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set last_end [expr {$x + $width}]
  set exact [expr {$exact + $width + ($facing_east ? [lindex $channels [expr {$index / 2}]] : 0)}]
}

# Pins on the edge that faces the spine
# A level that has a list of pin positions keeps them, so that a new implementation fits the top and
# the chip as the last release did. Otherwise the clock pin sits at the middle of the edge, so that
# the trunk of the top reaches every copy alike, and the pin placer spreads the groups.
if {[info exists pin_positions]} {
  source $pin_positions
} else {
  set pin_y [expr {$pin_edge eq "top" ? $die_height : 0}]
  place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] $pin_y] -force_to_die_boundary
  set shares {west {0.02 0.30} middle {0.30 0.50} east {0.50 0.98}}
  foreach {group patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name ne "clk" && [string match $pattern $name]} { lappend names $name }
      }
    }
    lassign [dict get $shares $group] from to
    set_io_pin_constraint -pin_names $names \
      -region $pin_edge:[format %.3f [expr {$from * $die_width}]]-[format %.3f [expr {$to * $die_width}]]
  }
  set closed [lsearch -all -inline -not -exact {top bottom left right} $pin_edge]
  place_pins -hor_layers M4 -ver_layers $pin_layer {*}[concat {*}[lmap edge $closed { list -exclude $edge:* }]]
}

# Taps, with rows kept clear around every SRAM
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_1_floorplan.odb
