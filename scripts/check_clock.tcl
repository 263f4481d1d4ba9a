# Clock insertion delay and skew of every partition instance, from a flat session of one corner

source [file join [file dirname [info script]] check_common.tcl]

set tag CLOCK
set level [check_input LEVEL hqs_top]
set clock_name [check_input CLOCK clk]

# The insertion limit is the slices' and holds for every instance and the top's own registers alike.
set insertion_limit [check_input INSERTION_LIMIT 600]
set skew_limit [check_input SKEW_LIMIT 80]
set hierarchy_skew_limit [check_input HIERARCHY_SKEW_LIMIT 100]

if {[catch {
  set ::env(MODE) [check_input MODE func]
  source [file join [file dirname [info script]] flat_session.tcl]

  set clock [get_clocks $clock_name]
  if {$clock eq ""} {
    error "no clock $clock_name"
  }
  set edge [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 0]]

  # Sinks: the registers of the clock, less clock gates, and the SRAM clock pins that it reaches
  set sinks {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin 0
    }
  }
  set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
  foreach cell $sram_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin] && $clock_name in [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} {
        lappend sinks $pin 1
      }
    }
  }
  if {![llength $sinks]} {
    error "$clock_name reaches no register"
  }

  # Arrival of the rising edge, midway between early and late, so that the derate cancels out
  set groups {}
  if {$level eq "hqs_top"} {
    set groups [dict keys $partition_instances]
  }
  set arrivals [dict create]
  set unreached {}
  foreach {pin is_sram} $sinks {
    set name [get_full_name $pin]
    set group [lindex [split $name /] 0]
    if {$group ni $groups} {
      set group $level
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend unreached $name
      continue
    }
    dict lappend arrivals $group [list [expr {($late + $early) / 2.0 - $edge}] $is_sram]
  }
  if {[llength $unreached]} {
    error "[llength $unreached] clock pins have no arrival of $clock_name, such as [lindex $unreached 0]"
  }

  puts "Clock $clock_name of $level at $corner, arrival from its clock pin (ps), the latest being the insertion delay"
  puts [format "  %-10s %6s %5s %9s %9s %9s %15s  %s" group sinks SRAMs earliest latest skew "SRAM pins" result]
  set failures {}
  set everything {}
  foreach group [concat $groups [list $level]] {
    if {![dict exists $arrivals $group]} {
      lappend failures "$group has no sinks"
      puts [format "  %-10s %6d  no sinks" $group 0]
      continue
    }
    set times [lmap entry [dict get $arrivals $group] {lindex $entry 0}]
    set sram_times [lmap entry [dict get $arrivals $group] {
      if {![lindex $entry 1]} continue
      lindex $entry 0
    }]
    lappend everything {*}$times
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    set sram_range -
    if {[llength $sram_times]} {
      set sram_range [format "%.0f to %.0f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    set result pass
    if {$latest > $insertion_limit} {
      set result "FAIL insertion"
      lappend failures [format "%s insertion %.0f ps" $group $latest]
    }
    if {$skew > $skew_limit} {
      set result [expr {$result eq "pass" ? "FAIL skew" : "$result, skew"}]
      lappend failures [format "%s skew %.0f ps" $group $skew]
    }
    puts [format "  %-10s %6d %5d %9.1f %9.1f %9.1f %15s  %s" $group [llength $times] [llength $sram_times] \
            $earliest $latest $skew $sram_range $result]
  }
  set hierarchy_skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
  if {$level eq "hqs_top"} {
    set summary [format "skew across the hierarchy %.1f ps (limit %s), within a partition limit %s, insertion limit %s" \
                   $hierarchy_skew $hierarchy_skew_limit $skew_limit $insertion_limit]
    if {$hierarchy_skew > $hierarchy_skew_limit} {
      lappend failures [format "skew across the hierarchy %.0f ps" $hierarchy_skew]
    }
  } else {
    set summary [format "skew %.1f ps (limit %s), insertion from the partition's clock pin limit %s" \
                   $hierarchy_skew $skew_limit $insertion_limit]
  }
  puts "  $summary"
  set passed [expr {![llength $failures]}]
  set where "$clock_name in [check_input MODE func] at $corner"
  set text [expr {$passed ? "$where, $summary" : "$where, [join $failures {; }]"}]
} message]} {
  verdict $tag $level 0 "$clock_name in [check_input MODE func] at [check_input CORNER SS], can't run: $message"
}
verdict $tag $level $passed $text
