# Floorplan and scan targets of a placed level

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
# LEVEL names the level. The other variables replace its usual files, for the
# test cases and for levels whose partitions have views elsewhere.
set level [input LEVEL ""]
if {$level eq ""} {
  puts "FLOORPLAN FAIL: LEVEL is not set"
  exit 1
}
set def_file [input DEF build/$level/3_place.def]
set settings_file [input SETTINGS flow/$level.cfg.tcl]
set limits_file [input LIMITS signoff/$level.limits.toml]
set pending_file [input PENDING tb/pending]
set macro_lefs [input MACRO_LEFS ""]
set platform [input PLATFORM_DIR [input FLOW_HOME /opt/orfs/flow]/platforms/asap7]

source [file join [file dirname [info script]] utilization_tolerance.tcl]

# Results
set results {}
set not_judged {}

proc result {item passed text} {
  lappend ::results [list $item $passed $text]
}

proc fail_all {text} {
  foreach item $::items {
    result $item 0 "can't run: $text"
  }
  set ::ready 0
}

proc names {list {most 5}} {
  set shown [lrange $list 0 [expr {$most - 1}]]
  if {[llength $list] > $most} {
    lappend shown "and [expr {[llength $list] - $most}] more"
  }
  return [join $shown ", "]
}

# Settings
set items {utilization keepouts pin_edges macro_orientation scan_chains scan_coverage routing_layers}
set ready 1
foreach file [list $def_file $settings_file $limits_file] {
  if {$ready && ![file readable $file]} {
    fail_all "$file is missing"
  }
}

set settings [dict create]
if {$ready} {
  interp create flow_settings
  if {[catch {flow_settings eval [list source $settings_file]} message]} {
    fail_all "$settings_file: $message"
  } else {
    foreach name [flow_settings eval {info globals}] {
      if {[flow_settings eval [list array exists ::$name]] == 0} {
        dict set settings $name [flow_settings eval [list set ::$name]]
      }
    }
  }
  interp delete flow_settings
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$::settings_file does not set $name"
  }
  return [dict get $::settings $name]
}

proc has_setting {name} {
  return [dict exists $::settings $name]
}

# The level's layer limits
set limit_layers [dict create]
if {$ready} {
  set section ""
  set channel [open $limits_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[+([\w.]+)\]+} $line -> section]} {
      continue
    }
    if {$section eq "routing" && [regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> key layer]} {
      dict set limit_layers $key $layer
    }
  }
  close $channel
}

# Views
if {$ready} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }

  set channel [open $def_file]
  set def_text [read $channel]
  close $channel
  set components [lindex [regexp -inline {COMPONENTS.*?END COMPONENTS} $def_text] 0]
  foreach {- master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    if {!$ready || [string match *_ASAP7_75t_* $master] || [info exists lef_read($master)]} {
      continue
    }
    set lef_read($master) 1
    set found [lsearch -inline -glob $macro_lefs */$master.lef]
    foreach candidate [list $platform/lef/$master.lef build/$master/abstract/$master.lef] {
      if {$found eq "" && [file readable $candidate]} {
        set found $candidate
      }
    }
    if {$found eq ""} {
      fail_all "no LEF for the macro $master"
    } else {
      read_lef $found
    }
  }
}

# Design
if {$ready} {
  read_def $def_file
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set macros {}
  set cells {}
  set unplaced {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  if {$unplaced ne ""} {
    fail_all "[llength $unplaced] instances are not placed: [names $unplaced]"
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc um {dbu} {
  return [format %.2f [expr {double($dbu) / $::micron}]]
}

# Utilization: standard cells over the core less its macros
# A level whose settings give no utilization (the top) has no such target.
if {$ready && ![has_setting utilization]} {
  lappend not_judged "utilization: $settings_file gives no utilization target"
} elseif {$ready && [catch {
  set target [expr {100.0 * [setting utilization]}]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [overlap [box_of $inst] $core_box]}]
  }
  # Taps, fill and decap are physical only and stay out of the cell area.
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set free [expr {[$core dx] * double([$core dy]) - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free}]
  set utilization_tolerance [utilization_tolerance $target [expr {double([$core dy]) / $micron}] \
    [expr {$free / $micron / $micron}]]
  set text [format "%.1f%% (%.0f um2 of cells in %.0f um2 of core less macros), target %.1f%% within %.1f points" \
              $utilization [expr {$cell_area / $micron / $micron}] [expr {$free / $micron / $micron}] \
              $target $utilization_tolerance]
  result utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] $text
} message]} {
  result utilization 0 "can't run: $message"
}

# Keep-outs around macros
if {$ready && [catch {
  set halo [setting macro_halo]
  set reach [expr {round($halo * $micron)}]
  set inside {}
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    foreach inst $cells {
      if {[overlap [box_of $inst] $keepout] > 0} {
        lappend inside "[$inst getName] near [$macro getName]"
      }
    }
  }
  set text "[llength $inside] cells within $halo um of [llength $macros] macros"
  if {$inside ne ""} {
    append text ": [names $inside]"
  }
  result keepouts [expr {$inside eq ""}] $text
} message]} {
  result keepouts 0 "can't run: $message"
}

# Signal pins on their edges
proc edges_of {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$::die xMin]} { lappend edges left }
      if {[$box xMax] >= [$::die xMax]} { lappend edges right }
      if {[$box yMin] <= [$::die yMin]} { lappend edges bottom }
      if {[$box yMax] >= [$::die yMax]} { lappend edges top }
    }
  }
  return [lsort -unique $edges]
}

if {$ready && [catch {
  # One edge for every pin, or pattern and edge pairs where the first match counts
  if {[has_setting pin_edge]} {
    set rules [list * [setting pin_edge]]
  } else {
    set rules [setting pin_edges]
  }
  foreach {pattern edge} $rules {
    if {$edge ni {top bottom left right}} {
      error "the pin edge $edge is none of top, bottom, left and right"
    }
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    set edges [edges_of $bterm]
    if {$wanted eq ""} {
      lappend wrong "$name (no edge stated)"
    } elseif {$edges eq ""} {
      lappend wrong "$name (not on the boundary)"
    } elseif {$wanted ni $edges} {
      lappend wrong "$name ([join $edges /], not $wanted)"
    }
  }
  set text "[expr {$count - [llength $wrong]}] of $count signal pins on their edge"
  if {$wrong ne ""} {
    append text ": [names $wrong]"
  }
  result pin_edges [expr {$count > 0 && $wrong eq ""}] $text
} message]} {
  result pin_edges 0 "can't run: $message"
}

# Macro orientation
# Macros stand in a row along the stated edge, upright or mirrored about the
# vertical axis only, and the side that holds their signal pins faces a
# channel wider than two halos, never the core boundary or a close neighbour.
proc pin_side {master} {
  set box {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$box eq ""} {
    return ""
  }
  set x0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]]
  set reach [dict create left $x0 right [expr {[$master getWidth] - $x1}] \
               bottom $y0 top [expr {[$master getHeight] - $y1}]]
  return [lindex [lsort -integer -stride 2 -index 1 $reach] 0]
}

set mirror_of {
  R0 {} MY {left right right left} MX {top bottom bottom top}
  R180 {left right right left top bottom bottom top}
}

# Partitions at the top are placed in rows of instance and orientation pairs.
if {$ready && ![has_setting macro_edge] && ([has_setting north_row] || [has_setting south_row]) && [catch {
  set stated [dict create]
  foreach row {north_row south_row} {
    if {[has_setting $row]} {
      set stated [dict merge $stated [setting $row]]
    }
  }
  set wrong {}
  foreach macro $macros {
    set name [$macro getName]
    if {![dict exists $stated $name]} {
      lappend wrong "$name (in no row)"
    } elseif {[$macro getOrient] ne [dict get $stated $name]} {
      lappend wrong "$name ([$macro getOrient], not [dict get $stated $name])"
    }
  }
  set text "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros] partitions as the rows state"
  if {$wrong ne ""} {
    append text ": [names $wrong]"
  }
  result macro_orientation [expr {$macros ne "" && $wrong eq ""}] $text
} message]} {
  result macro_orientation 0 "can't run: $message"
} elseif {$ready && [lsearch -index 0 $results macro_orientation] < 0 && [catch {
  set edge [setting macro_edge]
  set upright [dict get {bottom {R0 MY} top {MX R180}} $edge]
  set halo [expr {round([setting macro_halo] * $micron)}]
  set wrong {}
  foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    lassign [box_of $macro] x0 y0 x1 y1
    if {$orient ni $upright} {
      lappend wrong "$name ($orient, not [join $upright " or "])"
      continue
    }
    if {($edge eq "bottom" && $y0 > [$core yMin] + $halo) || ($edge eq "top" && $y1 < [$core yMax] - $halo)} {
      lappend wrong "$name (not along the $edge edge)"
      continue
    }
    set side [pin_side [$macro getMaster]]
    set side [expr {[dict exists [dict get $mirror_of $orient] $side] ? [dict get $mirror_of $orient $side] : $side}]
    if {$side ni {left right}} {
      lappend wrong "$name (pins on its $side side)"
      continue
    }
    # Free width on the pin side, up to the core boundary or the next macro beside it
    set gap [expr {$side eq "left" ? $x0 - [$core xMin] : [$core xMax] - $x1}]
    foreach other $macros {
      lassign [box_of $other] u0 v0 u1 v1
      if {$other eq $macro || $v1 <= $y0 || $v0 >= $y1} {
        continue
      }
      if {$side eq "left" && $u1 <= $x0} {
        set gap [expr {min($gap, $x0 - $u1)}]
      } elseif {$side eq "right" && $u0 >= $x1} {
        set gap [expr {min($gap, $u0 - $x1)}]
      }
    }
    if {$gap <= 2 * $halo} {
      lappend wrong "$name ($orient, pins face [um $gap] um on the $side)"
    }
  }
  set text "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros] macros along the $edge edge with their pins facing a channel"
  if {$wrong ne ""} {
    append text ": [names $wrong]"
  }
  result macro_orientation [expr {$wrong eq ""}] $text
} message]} {
  result macro_orientation 0 "can't run: $message"
}

# Scan chains
proc is_flop {master} {
  return [regexp {^(S?DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc passes_through {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan inputs and scan outputs that a net reaches through buffers
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {$nets ne ""} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[passes_through [$inst getMaster]]} {
        lappend nets [output_net $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# The port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "(unconnected)"
    }
    if {[info exists ::clock_roots($net)]} {
      set root $::clock_roots($net)
      break
    }
    lappend path $net
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "(undriven)"
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set next NULL
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] eq "CLK"} {
        set next [$pin getNet]
      } elseif {[passes_through $master] && [$pin isInputSignal]} {
        set next [$pin getNet]
      }
    }
    if {$next eq "NULL"} {
      set root "([$master getName] [$inst getName])"
      break
    }
    set net $next
  }
  foreach net $path {
    set ::clock_roots($net) $root
  }
  return $root
}

if {$ready && [catch {
  # Chain number and its clock
  set stated [setting scan_chains]
  set faults {}
  set stitched 0
  set on_chain [dict create]
  foreach {number clock} $stated {
    set name "scan_in\[$number\]"
    set start [$block findBTerm $name]
    if {$start eq "NULL"} {
      lappend faults "no port $name"
      continue
    }
    set stage $start
    set roots {}
    set length 0
    while 1 {
      set sinks [scan_sinks [$stage getNet]]
      if {[llength $sinks] != 1} {
        lappend faults [expr {$sinks eq "" ? "$name stops after $length flops" : "$name forks after $length flops"}]
        break
      }
      set stage [lindex $sinks 0]
      if {[string match *dbBTerm* $stage]} {
        set roots [lsort -unique $roots]
        if {[$stage getName] ne "scan_out\[$number\]"} {
          lappend faults "$name ends at [$stage getName]"
        } elseif {$roots ne [list $clock]} {
          lappend faults "chain $number is clocked by [join $roots /], not $clock"
        } else {
          incr stitched
        }
        break
      }
      if {[dict exists $on_chain [$stage getName]]} {
        lappend faults "$name meets [$stage getName] a second time"
        break
      }
      dict set on_chain [$stage getName] $number
      incr length
      set output NULL
      foreach iterm [$stage getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          lappend roots [clock_root $iterm]
        } elseif {$pin in {Q QN}} {
          set output $iterm
        }
      }
      if {$output eq "NULL"} {
        lappend faults "$name stops at [$stage getName], which has no output"
        break
      }
      set stage $output
    }
  }
  set wanted [expr {[llength $stated] / 2}]
  set text "$stitched of $wanted chains run from scan_in to scan_out on their stated clock"
  if {$faults ne ""} {
    append text ": [names $faults]"
  }
  result scan_chains [expr {$stitched == $wanted && $wanted > 0 && $faults eq ""}] $text

  # Full scan: every register on a chain
  set off {}
  set flops 0
  foreach inst $cells {
    if {[is_flop [$inst getMaster]]} {
      incr flops
      if {![dict exists $on_chain [$inst getName]]} {
        lappend off [$inst getName]
      }
    }
  }
  set text "[dict size $on_chain] of $flops registers on a chain"
  if {$off ne ""} {
    append text ", not [names $off]"
  }
  result scan_coverage [expr {$flops > 0 && $off eq ""}] $text
} message]} {
  result scan_chains 0 "can't run: $message"
  result scan_coverage 0 "can't run: $message"
}

# Routing layers
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is no routing layer"
  }
  return [$layer getRoutingLevel]
}

if {$ready && [catch {
  if {![dict exists $limit_layers top_layer] || ![dict exists $limit_layers top_supply_layer]} {
    error "$limits_file gives no routing.top_layer and top_supply_layer"
  }
  set top_signal [dict get $limit_layers top_layer]
  set top_supply [dict get $limit_layers top_supply_layer]
  set faults {}

  # Layer ranges of the settings, such as M2-M6
  foreach {name top} [list signal_layers $top_signal clock_layers $top_signal pdn_pin_layer $top_supply] {
    set highest [lindex [split [setting $name] -] end]
    if {[routing_level $highest] > [routing_level $top]} {
      lappend faults "$name reaches $highest"
    }
  }

  foreach bterm [$block getBTerms] {
    set top [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [routing_level $top]} {
          lappend faults "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }

  # Wiring, read from the DEF since odb's Tcl has no wire iterator
  foreach {section top} [list NETS $top_signal SPECIALNETS $top_supply] {
    set wiring [lindex [regexp -inline "\n$section .*?\nEND $section" $def_text] 0]
    foreach {- layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON)\s+(\w+)} $wiring] {
      if {![info exists used($section,$layer)]} {
        set used($section,$layer) 1
        if {[routing_level $layer] > [routing_level $top]} {
          lappend faults "[string tolower $section] on $layer"
        }
      }
    }
  }
  set text "signals up to $top_signal, supplies up to $top_supply"
  if {$faults ne ""} {
    append text ": [names [lsort -unique $faults]]"
  }
  result routing_layers [expr {$faults eq ""}] $text
} message]} {
  result routing_layers 0 "can't run: $message"
}

# Open rows of the pending list
set open [dict create]
if {[file readable $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*floorplan/([\w.-]+)/(\w+)\s+(.*\S)} $line -> row_level item reason] && $row_level eq $level} {
      dict set open $item $reason
    }
  }
  close $channel
}

# Verdict
foreach item $items {
  if {[lsearch -index 0 $results $item] < 0 && [lsearch -glob $not_judged "$item:*"] < 0} {
    result $item 0 "can't run: the settings give nothing to judge it by"
  }
}
set verdict PASS
foreach row $results {
  lassign $row item passed text
  if {$passed && [dict exists $open $item]} {
    puts "FAIL  $item: $text (nothing fails under the pending row floorplan/$level/$item: remove the row)"
    set verdict FAIL
  } elseif {$passed} {
    puts "PASS  $item: $text"
  } elseif {[dict exists $open $item]} {
    puts "OPEN  $item: $text \[open: [dict get $open $item]\]"
    if {$verdict eq "PASS"} {
      set verdict OPEN
    }
  } else {
    puts "FAIL  $item: $text"
    set verdict FAIL
  }
}
foreach line $not_judged {
  puts "N/A   $line"
}
puts "FLOORPLAN $verdict $level ($def_file)"
exit [expr {$verdict eq "FAIL"}]
