# -----------------------------------------------------------------------------
# place_hook_top.tcl : top placement options of the router
# -----------------------------------------------------------------------------
# Sourced by flow/place.tcl for the level chu in place of place_hook.tcl.

source [file join [file dirname [info script]] place_hook.tcl]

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
if {![llength $column_nets]} { error "place_hook_top: no column bus nets found" }
puts "place: [llength $column_nets] column bus nets on M6 and M7"
set_net_routing -layers M6-M7 [get_nets $column_nets]
