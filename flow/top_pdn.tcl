# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the top's own cells; M6 and M7 straps cross the
# whole die and meet the tiles' M5 pins; the M8 and M9 mesh takes the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -spacing $pdn_mesh_spacing -pitch $pdn_mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing $pdn_mesh_spacing -pitch $pdn_mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# TILES
# A tile's supply pins are its M5 straps; the M6 straps above join them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [list $tile_master] -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMS
# The SRAM supply pins run along M4: M5 straps over each macro pick them up.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_macros -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
