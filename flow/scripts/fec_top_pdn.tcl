# fec_top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails in the rows of the center band and the channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps stop at the tiles, which block M1 to M5, so they cover the band and
# cross the SRAMs' M4 supply pins.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35

# M6 and M7 over the whole die, over the tiles too, where M6 lands on their M5 straps
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4

# M8 and M9 mesh, fed from the bumps above
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays break the cut spacing from V6 up, so these connects
# get wider cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M5 straps join the M6 straps
define_pdn_grid -name tiles -macro -cells fec_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: their M4 supply pins join the band's M5 straps
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
