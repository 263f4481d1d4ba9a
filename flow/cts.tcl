# Clock tree, with the SRAM clock gates on the register tree, then timing and hold repair

source flow/setup.tcl
source flow/timing.tcl
read_stage $build_dir/3_place.odb

# The platform's mean wire overstates clock wires, which run on M5.
set_wire_rc -clock -layer M5

# SRAM clock gates off the tree
# Each SRAM clock pin is driven by the clock gate of its wrapper. The tree builder would put the
# gates on a tree of their own, clocked well apart from the registers that the SRAMs talk to, so the
# gates are hung on the register tree once it stands.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_srams} continue
  set gates {}
  set sram_pins {}
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {[[[$gate findITerm CLK] getNet] getName] ne "clk"} { error "cts: [$gate getName] is not clocked by clk" }
    if {$gate ni $gates} { lappend gates $gate }
    lappend sram_pins $iterm
  }
  set gate_pins {}
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    $pin disconnect
    lappend gate_pins $pin
  }
  lappend srams $inst $sram_pins $gates $gate_pins
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options

# Leaf buffers of the clk tree, those that drive register clock pins
set leaves {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      lappend next $output
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  set frontier $next
}
if {![llength $leaves]} { error "cts: no leaf buffer on the clk tree" }

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree nets from NET up its branch to the root, leaving out the port's own net
proc tree_taps {net} {
  set taps {}
  while {[$net getFirstOutput] ne "NULL"} {
    lappend taps $net
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $taps
}

# SRAM clock pins ahead of the registers
# Each SRAM's gates get a buffer of their own just outside its halo, fed from the input net of the leaf
# buffer nearest to it or from a tree net further up that leaf's branch, and the gates stand beside
# the buffer. The tap and the size that bring the SRAM's pins closest to their aim, sram_clock_lead
# ahead of the registers' mean arrival, are kept. The early edge helps the setup of the read path and
# the hold at the SRAM inputs. The gates, hung on a tree net directly, would slow every leaf below it.
set sram_buffers {}
foreach {inst sram_pins gates gate_pins} $srams {
  lassign [[lindex $sram_pins 0] getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set taps [tree_taps [[$nearest findITerm A] getNet]]

  # Just outside the halo, level with the clock pin, on the side of the SRAM's pins
  set box [$inst getBBox]
  set reach [expr {round(($macro_halo + 0.5) * $dbu)}]
  set buffer_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $reach : [$box xMax] + $reach}]
  set load_pins {}
  foreach pin $gate_pins {
    $pin connect [lindex $taps 0]
    lappend load_pins [[$pin getInst] getName]/CLK
  }
  set buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -load_pins $load_pins \
    -buffer_name sram_clock -net_name sram_clock -location [list [expr {double($buffer_x) / $dbu}] [expr {double($y) / $dbu}]]]
  foreach gate $gates {
    $gate setLocation $buffer_x $y
  }
  set sram_pin [$inst getName]/[[[lindex $sram_pins 0] getMTerm] getName]
  lappend sram_buffers [list [$inst getName] [get_full_name $buffer] $sram_pin $taps]
}
detailed_placement

# Each buffer loads the tree a little and so moves the registers' mean, so the choice is made twice.
set aim_scene [lindex $modes 0]_SS
foreach round {1 2} {
  estimate_parasitics -placement
  foreach {kind low high mean count} [clock_arrivals clk $aim_scene] {
    if {$kind eq "registers"} { set aim [expr {$mean - $sram_clock_lead}] }
  }
  foreach entry $sram_buffers {
    lassign $entry sram buffer load_pin taps
    set input [[$block findInst $buffer] findITerm A]
    set choice {}
    foreach tap $taps {
      $input disconnect
      $input connect $tap
      foreach cell $sram_clock_buffers {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set miss [expr {abs([pin_arrival [get_pins $load_pin] $aim_scene] - $aim)}]
        if {![llength $choice] || $miss < [lindex $choice 0]} { set choice [list $miss $tap $cell] }
      }
    }
    lassign $choice miss tap cell
    $input disconnect
    $input connect $tap
    replace_cell $buffer $cell
    puts [format "cts: %s by %s from %s, %.1f ps off its aim of %.1f ps" $sram $cell [$tap getName] $miss $aim]
  }
}
detailed_placement
estimate_parasitics -placement
report_stage 4_cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_cts -out_file $build_dir/reports/4_cts_clock.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $build_dir/reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
  > $build_dir/reports/4_cts_hold_paths.txt

write_db $build_dir/4_cts.odb
