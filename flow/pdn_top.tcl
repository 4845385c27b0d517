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
# The tile's supply is drawn at the middle of each of its M6 straps, so the M7
# straps near a tile's middle come in groups of four (VSS VDD VSS VDD) every
# 5.4 um, one group centred on that middle. Each supply then has a via 0.336 um
# on one side of the centre and 1.008 um on the other.
set m7_width     [setting PDN_M7_WIDTH]
set m7_space     0.128
set tile_width   [microns [[[ord::get_db] findMaster chu_tile] getWidth]]
set group_step   [expr {$m7_width + $m7_space}]
set group_pitch  [setting PDN_M6_PITCH]
set group_count  11
set group_offset [expr {$tile_width / 2 - 1.5 * $group_step - ($group_count - 1) / 2 * $group_pitch}]

# The edge ports' wires cross the tiles on M7 from 0 to 57 um and from 154 um
# on from a tile's west edge, where the core's M7 straps must stay as they are.
# The groups stay within 30 um of the middle. Each tile gets its own grid,
# because the core's straps fall at a different offset over each tile column.
set m7_pitch  [setting PDN_M7_PITCH]
set core_west [microns [[[ord::get_db_block] getCoreArea] xMin]]

foreach tile [instances_of chu_tile] {
    set name        [$tile getName]
    set tile_west   [microns [lindex [$tile getLocation] 0]]
    set core_offset [expr {fmod(fmod($core_west + 1.0 - $tile_west, $m7_pitch) + $m7_pitch, $m7_pitch)}]

    define_pdn_grid -name tile_$name -voltage_domains CORE -macro -instances $name
    add_pdn_stripe -grid tile_$name -layer M7 -width $m7_width -spacing $m7_space -pitch $group_pitch \
        -offset $group_offset -number_of_straps $group_count -nets {VSS VDD VSS VDD}
    add_pdn_stripe -grid tile_$name -layer M7 -width $m7_width -spacing $m7_space -pitch $m7_pitch \
        -offset $core_offset -starts_with GROUND
    add_pdn_connect -grid tile_$name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid tile_$name -layers {M7 M8}
}
