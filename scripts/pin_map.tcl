# Pin map of a level's final layout, as reStructuredText tables in OUT

source [file join [file dirname [info script]] layout_views.tcl]

set tag PINMAP
set level [check_input LEVEL hqs_top]
set out_file [check_input OUT ""]

# Bits of a bus as ranges, highest first: {0 1 2 3 7} gives 7,3:0
proc bit_ranges {bits} {
  set bits [lsort -integer -decreasing -unique $bits]
  set ranges {}
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    set high $bit
    set low $bit
  }
  lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
  return [join $ranges ,]
}

proc list_table {caption header rows} {
  set text [list "" ".. list-table:: $caption" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      lappend text "   [expr {$first ? "*" : " "}] - $cell"
      set first 0
    }
  }
  return [join $text \n]
}

if {[catch {
  if {$out_file eq ""} {
    error "no OUT file given"
  }
  file delete -force $out_file
  set def_file [check_input DEF ""]
  if {$def_file eq ""} {
    set def_file [level_def $level {6_final}]
  }
  set block [load_layout $def_file]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]

  # Clock ports: those that the level's functional constraints define clocks on
  set sdc_file [check_input SDC constraints/$level.func.sdc]
  set clocks [check_input CLOCKS ""]
  if {$clocks eq ""} {
    set channel [open $sdc_file]
    foreach {match port} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+\{?([^\]\}\s]+)} [read $channel]] {
      lappend clocks $port
    }
    close $channel
  }
  if {![llength $clocks]} {
    error "no clock port in $sdc_file"
  }

  # Every signal pin on the edge that its shapes touch, with its layers and its place along the edge
  set groups [dict create]
  set supplies [dict create]
  set clock_rows [dict create]
  set off_edge {}
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers {}
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      incr pins
      lappend off_edge "$name (no shape)"
      continue
    }
    set layers [lsort -unique $layers]

    # Supply straps lie across the die, not on an edge
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [join $layers ", "] [llength $boxes]]
      continue
    }

    incr pins
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    if {$x0 <= [$die xMin]} {
      set edge west
      set along [expr {($y0 + $y1) / 2.0 / $micron}]
    } elseif {$x1 >= [$die xMax]} {
      set edge east
      set along [expr {($y0 + $y1) / 2.0 / $micron}]
    } elseif {$y1 >= [$die yMax]} {
      set edge north
      set along [expr {($x0 + $x1) / 2.0 / $micron}]
    } elseif {$y0 <= [$die yMin]} {
      set edge south
      set along [expr {($x0 + $x1) / 2.0 / $micron}]
    } else {
      lappend off_edge $name
      continue
    }

    if {$name in $clocks} {
      dict set clock_rows $name [list ``$name`` $edge [join $layers ", "] \
        [format %.3f [expr {($x0 + $x1) / 2.0 / $micron}]] [format %.3f [expr {($y0 + $y1) / 2.0 / $micron}]]]
    }

    # Bus bits collapse into one group per edge
    set base $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set key [list $base $edge]
    dict lappend groups $key [list $bit $layers $along]
  }

  # A pin off every edge ends the map with no file written.
  if {[llength $off_edge]} {
    verdict $tag $level 0 "[llength $off_edge] of $pins signal pins off every edge of $def_file, such as [lindex $off_edge 0]"
  }

  if {!$pins} {
    error "$def_file has no signal pins"
  }
  foreach clock $clocks {
    if {![dict exists $clock_rows $clock]} {
      error "no clock pin $clock"
    }
  }

  # Rows by edge, then along it
  set order {west 0 north 1 east 2 south 3}
  set rows {}
  dict for {key members} $groups {
    lassign $key base edge
    set bits [lsearch -all -inline -not -exact [lmap member $members {lindex $member 0}] ""]
    set layers [lsort -unique [concat {*}[lmap member $members {lindex $member 1}]]]
    set places [lmap member $members {lindex $member 2}]
    set first [tcl::mathfunc::min {*}$places]
    set last [tcl::mathfunc::max {*}$places]
    set ports [expr {[llength $bits] ? "${base}\[[bit_ranges $bits]\]" : $base}]
    lappend rows [list [dict get $order $edge] $first \
      [list ``$ports`` $edge [join $layers ", "] [llength $members] [format %.3f $first] [format %.3f $last]]]
  }
  set rows [lmap row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {lindex $row 2}]

  set inputs "LEVEL=$level"
  if {[check_input DEF ""] ne ""} {
    append inputs " DEF=$def_file"
  }
  set text [list \
    ".. Generated by scripts/pin_map.tcl from $def_file, do not edit:" \
    "   $inputs OUT=$out_file openroad -no_init -no_splash -exit scripts/pin_map.tcl"]
  lappend text [list_table \
    "Signal pins of $level (x on the north and south edges, y on the west and east, um from the die's south-west corner)" \
    {Ports Edge Layers Pins "From (um)" "To (um)"} $rows]
  lappend text [list_table "Clock pins of $level" {Port Edge Layer "x (um)" "y (um)"} \
    [lmap clock $clocks {dict get $clock_rows $clock}]]
  if {[dict size $supplies]} {
    lappend text [list_table "Supply pins of $level" {Net Layer Shapes} \
      [lmap {name entry} $supplies {list $name {*}$entry}]]
  }
  set channel [open $out_file w]
  puts $channel [join $text \n]
  close $channel

  set text [format "%d signal pins in %d groups, die %.3f x %.3f um, written to %s" $pins [llength $rows] \
    [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $out_file]
} message]} {
  verdict $tag $level 0 "can't map the pins: $message"
}
verdict $tag $level 1 $text
