# Top floorplan: the partitions in two rows around the spine, pins on their edges, taps in the top's rows

source flow/setup.tcl
read_stage $build_dir/1_synth.v

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} { expr {double($value) / $::dbu} }

# Outline from the partitions' own outlines
set widths [dict create]
set heights {}
foreach {name orient} [concat $north_row $south_row] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "top_floorplan: no partition $name" }
  set master [$inst getMaster]
  dict set widths $name [microns [$master getWidth]]
  lappend heights [microns [$master getHeight]]
}
if {[llength [lsort -unique -real $heights]] != 1} { error "top_floorplan: the partitions differ in height: $heights" }
set row_height [lindex $heights 0]

set row_widths {}
foreach row [list $north_row $south_row] {
  set width 0
  foreach {name orient} $row { set width [expr {$width + [dict get $widths $name]}] }
  lappend row_widths [expr {$width + ([llength $row] / 2 - 1) * $channel_width}]
}
# The south row ends in the top east region, which is as wide as the last partition of the north
# row and the channel before it.
set core_width [lindex $row_widths 0]
set core_height [expr {2 * $row_height + $spine_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "top_floorplan: die %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  $die_width $die_height $spine_height $channel_width]

# Partitions
set spine_low [expr {$core_margin_y + $row_height}]
set spine_high [expr {$spine_low + $spine_height}]
set places [dict create]
foreach row [list $south_row $north_row] y [list $core_margin_y $spine_high] {
  set x $core_margin_x
  foreach {name orient} $row {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    dict set places $name [list $x [expr {$x + [dict get $widths $name]}]]
    set x [expr {$x + [dict get $widths $name] + $channel_width}]
  }
}

# Pins
# West: the enqueue lanes, level with the spine, where the lane registers sit.
# East: decisions and credits, along the spine and the top east region.
# North: the ring, over the channel between u_slice0 and u_slice1.
# South: clock, reset and scan, under the channel between u_slice2 and u_slice3, with the clock pin
# in its middle, where the trunk of the tree starts.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}
proc span {edge from to} { format "%s:%.3f-%.3f" $edge $from $to }

set north_channel [list [lindex [dict get $places u_slice0] 1] [lindex [dict get $places u_slice1] 0]]
set south_channel [list [lindex [dict get $places u_slice2] 1] [lindex [dict get $places u_slice3] 0]]
set clock_x [expr {([lindex $south_channel 0] + [lindex $south_channel 1]) / 2}]

# A list of pin positions keeps the pins where the last release had them.
if {[info exists pin_positions]} {
  source $pin_positions
} else {
  place_pin -pin_name clk -layer [dict get $pin_layers bottom] -location [list $clock_x 0] -force_to_die_boundary

  set_io_pin_constraint -pin_names [ports_matching {enq*}] -region [span left $spine_low $spine_high]
  set_io_pin_constraint -pin_names [ports_matching {dec_* credit_ret*}] -region [span right $core_margin_y $spine_high]
  set_io_pin_constraint -pin_names [ports_matching {ring_*}] -region [span top {*}$north_channel]
  set_io_pin_constraint -pin_names [ports_matching {rst_n scan_*}] -region [span bottom {*}$south_channel]
  place_pins -hor_layers [dict get $pin_layers left] -ver_layers [dict get $pin_layers top]
}

# Spine kept half empty
# Every net between the west half and the top east region crosses the spine's east end, and the
# logic that the placer put there took the lower layers that those nets need. The global route then
# overflowed there, so the spine west of the top east region takes cells up to spine_density only.
set spine_east [expr {[lindex [dict get $places [lindex $south_row end-1]] 1] + $channel_width}]
set spine [odb::dbBlockage_create $block [expr {round($core_margin_x * $dbu)}] [expr {round($spine_low * $dbu)}] \
  [expr {round($spine_east * $dbu)}] [expr {round($spine_high * $dbu)}]]
$spine setMaxDensity $spine_density

# Taps in the spine, the channels and the top east region
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_1_floorplan.odb
