source flow/settings.tcl
set build_dir $env(BUILD_DIR)

read_kit
read_db $build_dir/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing $strap_spacing_m5 -pitch $strap_pitch_m5 \
  -offset [strap_offset_m5]
set m6_offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$strap_pitch_m6 / 2 - 0.288}] \
  -pitch $strap_pitch_m6 -offset $m6_offset
# M6 and M8 both run east to west, so narrow M7 straps join them where they cross. Vias stacked
# straight from M6 to M8 would run the length of the block and leave an M7 bar as long, far
# wider than M7's upright rule allows.
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] \
  -pitch $strap_pitch_m7 -offset $strap_offset_m7
# Each M8 strap is centred on an M6 strap of its net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$strap_pitch_m6 / 2 - 1.6}] \
  -pitch $strap_pitch_m8 -offset [expr {$m6_offset + 0.288 / 2 - 1.6 / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch $strap_pitch_m9 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V7 at pdngen's own pitch break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
# Likewise V8 between the wide M8 and M9 straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The banks have their supply on M4 stripes, which M5 straps over each bank pick up.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_pin_halo 0 $sram_back_halo $sram_top_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_sram -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
