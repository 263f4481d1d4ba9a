# Utilization of a placed partition against its target

source [file join [file dirname [info script]] layout_views.tcl]
source [file join [file dirname [info script]] utilization_tolerance.tcl]

set level [check_input LEVEL ""]
set tag UTILIZATION

# Targets at RTL freeze, used where the level's settings give none
set specified {hqs_slice 54.0 hqs_mcast 52.0}

if {[catch {
  if {![dict exists $specified $level]} {
    error "no utilization target for the level '$level'"
  }

  # Target: TARGET in percent, else the level's settings, else the specification's
  set target [check_input TARGET ""]
  set origin argument
  set settings [check_input SETTINGS flow/$level.cfg.tcl]
  if {$target eq "" && [file readable $settings]} {
    interp create level_settings
    level_settings eval [list source $settings]
    if {[level_settings eval {info exists ::utilization}]} {
      set target [expr {100.0 * [level_settings eval {set ::utilization}]}]
      set origin $settings
    }
    interp delete level_settings
  }
  if {$target eq ""} {
    set target [dict get $specified $level]
    set origin specification
  }

  set def_file [check_input DEF ""]
  if {$def_file eq ""} {
    set def_file [level_def $level {3_place}]
  }
  set block [load_layout $def_file]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  # Cells and macros
  set cell_area 0.0
  set cells 0
  set macro_area 0.0
  set macros 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set width [expr {min([$box xMax], [lindex $core_box 2]) - max([$box xMin], [lindex $core_box 0])}]
      set height [expr {min([$box yMax], [lindex $core_box 3]) - max([$box yMin], [lindex $core_box 1])}]
      if {$width > 0 && $height > 0} {
        set macro_area [expr {$macro_area + double($width) * $height}]
      }
      incr macros
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
      incr cells
    }
  }
  if {$unplaced} {
    error "$unplaced instances are not placed"
  }
  if {$cells == 0} {
    error "no standard cells"
  }

  set square [expr {double($micron) * $micron}]
  set core_area [expr {[$core dx] * double([$core dy])}]
  set free [expr {$core_area - $macro_area}]
  if {$free <= 0} {
    error "the macros fill the core"
  }
  set utilization [expr {100.0 * $cell_area / $free}]
  set tolerance [utilization_tolerance $target [expr {double([$core dy]) / $micron}] [expr {$free / $square}]]

  puts "Utilization of $level ($def_file)"
  puts [format "  %-34s %12s" item value]
  puts [format "  %-34s %12.1f" "core area (um2)" [expr {$core_area / $square}]]
  puts [format "  %-34s %12.1f" "macro area in the core (um2)" [expr {$macro_area / $square}]]
  puts [format "  %-34s %12d" "macros" $macros]
  puts [format "  %-34s %12.1f" "standard-cell area (um2)" [expr {$cell_area / $square}]]
  puts [format "  %-34s %12d" "standard cells" $cells]
  puts [format "  %-34s %11.1f%%" "utilization" $utilization]
  puts [format "  %-34s %11.1f%%" "target ($origin)" $target]
  puts [format "  %-34s %12.1f" "tolerance (points)" $tolerance]

  set passed [expr {abs($utilization - $target) <= $tolerance}]
  set text [format "%.1f%% against a target of %.1f%% within %.1f points" $utilization $target $tolerance]
} message]} {
  verdict $tag $level 0 "can't run: $message"
}
verdict $tag $level $passed $text
