# Changed cones of the slice
# The new cones come from scripts/eco_cones.py, which compares the netlists synthesized from the RTL
# of the routed release and of the current RTL, and names each changed register or macro input with
# the net that must now drive it. Every gate of a changed cone is added, down to the registers, SRAM outputs
# and ports that it reads. Routed nets that seemed to carry a gate's function were not taken: random
# values could not tell a carry chain's rare difference, and the equivalence check found four.

source $::env(ECO_CONES)
set block [ord::get_db_block]
set eco_log [open $::build_dir/reports/7_eco_edits.txt w]

# Objects of the routed layout by their netlist names, which the database keeps with escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { error "eco: no instance $name in the routed layout" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm [db_name $pin]] }
  if {$iterm eq "NULL"} { error "eco: no pin $pin on [$inst getName]" }
  return $iterm
}

proc find_or_create_net {name} {
  foreach candidate [list [db_name $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  if {![string match eco_* $name]} { error "eco: routed net $name is missing" }
  return [odb::dbNet_create $::block $name]
}

# Only the endpoints that the change names may move
set expected $::env(ECO_EXPECTED)
foreach endpoint $eco_endpoints {
  set name [lindex $endpoint 0]
  set known 0
  foreach pattern $expected {
    if {[string match $pattern $name]} { set known 1 }
  }
  if {!$known} { error "eco: endpoint $name lies outside the debt accounting" }
}

# New cells, unplaced for now
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    [find_iterm $inst $pin] connect [find_or_create_net $net_name]
  }
  lappend new_insts $inst
}
puts $eco_log "cells added: [llength $new_insts]"

# Changed endpoints move to their new drivers
set loosened [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin net_name
  set iterm [find_iterm [find_inst $inst_name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set loosened [$old getName] $old }
  $iterm disconnect
  set new [find_or_create_net $net_name]
  $iterm connect $new
  dict set loosened [$new getName] $new
  puts $eco_log "endpoint $inst_name/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}
puts $eco_log "endpoints moved: [llength $eco_endpoints]"

# Dead logic
# A gate whose outputs reach no pin is removed, and then the gates that fed only it. Registers,
# macros, clock gates, taps and fill never are.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
  if {[string match TAP* [$master getName]] || [string match FILL* [$master getName]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {$other ne $iterm} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

set candidates [dict values $loosened]
set removed {}
while {[llength $candidates] > 0} {
  set next {}
  foreach net $candidates {
    if {[catch {$net getName}]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![is_dead $inst]} continue
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && ![$input_net isSpecial]} {
          lappend next $input_net
          dict set loosened [$input_net getName] $input_net
        }
      }
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {$output_net ne "NULL" && ![$output_net isSpecial]} {
          dict set loosened [$output_net getName] $output_net
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set candidates $next
}
puts $eco_log "cells removed: [llength $removed]"
foreach name [lsort $removed] { puts $eco_log "removed $name" }

# Wires of the nets whose pins changed are routed again, and nets left without pins go.
set emptied 0
dict for {name net} $loosened {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts $eco_log "nets with changed pins: [dict size $loosened], of which removed: $emptied"

# Placement beside the logic
# Each new cell is drawn to the mean of the pins that it connects to, standing cells fixed and new
# cells where the previous round put them, until the new cones settle between their registers and
# the SRAM. The detailed placement then moves them to free sites, most of them those that the removed
# gates left. Nets of more than 16 pins pull nothing, so that a register with a wide fanout does not
# gather the cones around itself.
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
foreach inst $new_insts { dict set position [$inst getName] $centre }
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
        } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
          lassign [$other_inst getLocation] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}
close $eco_log
