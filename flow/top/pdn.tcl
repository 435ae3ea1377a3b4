# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 mesh, joined to the tiles' M5 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 straps at 10.8 um over the channels and strips, and at 5.4 um over the tiles,
# where the broadcast leaves most of both layers free. The M8/M9 mesh carries only supply:
# 1.5 um straps on a 5 um pitch for each rail, which halves its resistance against the
# 1.6 um straps at 10 um of the first runs. VDD centres lie at x (M9) and y (M8) = 2 + 5k um
# and VSS centres 2.5 um further, so the feed points on a 20 um grid (2 + 20i um for VDD,
# 4.5 + 20i um for VSS) land on straps. Offsets count from the core origin (0.432, 0.54).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.71 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.818 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the cut pitches the deck's via spacing needs
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tile's M5 supply pins are crossed by M6 and M7 straps at twice the core's density.
# The sign-off drop analysis draws each tile's current from the middle of every pin strap,
# so the M5 between that point and the nearest M6 via carried 16 mV of the 32 mV at full
# load with the core's 10.8 um pitch.
define_pdn_grid -name tiles -macro -cells wga_tile -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 8.64
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.288 -pitch 5.4 -offset 8.64
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# Memories: M5 straps every 1.08 um cross their M4 supply pins. The result memories are
# only 8.36 um wide, so the core's 5.4 um straps would feed each through one or two columns
# of vias.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram_256x128} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
