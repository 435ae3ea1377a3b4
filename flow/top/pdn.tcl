# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 mesh, joined to the tiles' M5 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 straps at 10.8 um take about 7% of the tracks over a tile and leave the rest
# to the broadcast and drain wires. The M8/M9 mesh has a 10 um pitch in die coordinates,
# so feed points on a 50 um grid land on straps: VDD centres at x (M9) and y (M8) = 5 + 10k um,
# VSS centres at 10k um. Offsets count from the core origin (0.432, 0.54).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.46 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.568 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the cut pitches the deck's via spacing needs
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: the core M6 straps cross their M5 supply pins
define_pdn_grid -name tiles -macro -cells wga_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# Memories: M5 straps every 1.08 um cross their M4 supply pins. The result memories are
# only 8.36 um wide, so the core's 5.4 um straps would feed each through one or two columns
# of vias.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram_256x128} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
