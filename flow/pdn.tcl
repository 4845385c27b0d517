# -----------------------------------------------------------------------------
# pdn.tcl : power grid of the tile and the top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $level_dir/2_scan.odb

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m5_width [setting PDN_M5_WIDTH]
set m5_pitch [setting PDN_M5_PITCH]
set m6_width [setting PDN_M6_WIDTH]
set m6_pitch [setting PDN_M6_PITCH]

if {$level eq "chu_tile"} {
    # -------------------------------------------------------------------------
    # Tile grid
    # -------------------------------------------------------------------------
    # Rails on M1, doubled on M2 as the cells' pins need, and M5 and M6 straps.
    # The M6 straps are the tile's supply pins, which the top joins from M7.
    define_pdn_grid -name core -voltage_domains CORE -pins [setting PDN_PIN_LAYER]
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
} else {
    source [file join [file dirname [info script]] pdn_top.tcl]
}

pdngen

write_metrics pdn [list grid done]
save_stage 3_pdn
