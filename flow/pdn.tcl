# Power grid

source flow/setup.tcl
read_stage $build_dir/2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {![llength $blocks]} {
  # Partition: rails on M1 and M2, straps on M5 and M6, and the M6 straps become the supply pins
  # that the top joins from M7.
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAMs: their rails run on M4, so M5 straps at a tighter pitch cross each of them.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $kit_srams -halo $macro_halo
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
} else {
  # Top: rails on M1 and M2 in its own regions, M7 straps over everything, and M8 and M9 above. M7
  # reaches the M6 pins of each partition. The cut pitches keep V6 and V8 at the spacing that the
  # rule deck wants, which pdngen's default arrays break.
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0

  # M8 and M9 take the bump current across the die. Each net has a strap every 5.4 um on both, so
  # a 16 um bump pad covers two or three M9 straps of its own net wherever the bump map falls.
  # The deck allows at most 2 um of width on M8 and M9, so the metal comes from the pitch.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $blocks
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

write_db $build_dir/2_2_pdn.odb
