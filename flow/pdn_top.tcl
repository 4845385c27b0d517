# -----------------------------------------------------------------------------
# pdn_top.tcl : top grid on M7 to M9, SRAM and tile connections
# -----------------------------------------------------------------------------
# Sourced by pdn.tcl for the level chu, after the supply nets are connected.

# -----------------------------------------------------------------------------
# Spine and top straps
# -----------------------------------------------------------------------------
# Rails on M1 and M2 in the spine rows, M5 and M6 straps over the spine, and
# M7, M8 and M9 over the whole die. The supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins [setting PDN_PIN_LAYER]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [setting PDN_M7_WIDTH] -spacing 0.128 \
    -pitch [setting PDN_M7_PITCH] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width [setting PDN_M8_WIDTH] -spacing 1.0 \
    -pitch [setting PDN_M8_PITCH] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width [setting PDN_M9_WIDTH] -spacing 1.0 \
    -pitch [setting PDN_M9_PITCH] -offset 4.0

# Vias above M6 use explicit cut pitches: pdngen's default arrays there break
# the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Denser M5 straps cross each SRAM's M4 supply bars and join the spine's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 \
    -pitch [setting PDN_SRAM_M5_PITCH] -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# Each tile's M6 supply straps join the top's M7 straps above it.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells chu_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
