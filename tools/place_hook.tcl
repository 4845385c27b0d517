# -----------------------------------------------------------------------------
# place_hook.tcl : router options for timing repair at placement
# -----------------------------------------------------------------------------
# Sourced by flow/place.tcl before the timing-driven placement, with
# spare_rows set where cells fill under half of the rows.

# Repair pays up to ten percent of area for each percent of period there.
if {$spare_rows} {
    set_opt_config -area_per_period 10
}

# No cures of wires that switching neighbours could throw (see
# tools/route_hooks.tcl).
set_signoff_parts -noise_cures 0

# Column buses on the upper layers
# The column output registers drive their tiles over up to 640 um, so their
# nets and the repeaters on them keep to M6 and M7, whose wires have about
# half the resistance of M4 and M5.
set column_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_crossbar.g_column_out*_out\[*} [string map {\\ {}} [$inst getName]]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend column_nets [[$iterm getNet] getName] }
    }
}
puts "place: [llength $column_nets] column bus nets on M6 and M7"
set_net_routing -layers M6-M7 [get_nets $column_nets]
