# -----------------------------------------------------------------------------
# clock_report.tcl : register searches shared by the clock reports
# -----------------------------------------------------------------------------

# Registers among the instances of the given pins, with their values from a
# dict keyed by instance name
proc registers_among {pins values} {
    set found {}
    foreach pin $pins {
        set name [get_full_name [$pin instance]]
        if {[dict exists $values $name]} { dict set found $name [dict get $values $name] }
    }
    return $found
}

# Registers on the top's port paths by port group, with their values. Scan
# enable and scan mode reach every flop, so they are no port paths here.
proc port_registers {values} {
    set groups {}
    foreach {group patterns} {fill {fill_*} ray {ray_*} hit {hit_*} scan {scan_in[*] scan_out[*]}} {
        set inputs  [get_ports -quiet $patterns -filter "direction == input"]
        set outputs [get_ports -quiet $patterns -filter "direction == output"]
        set pins {}
        if {[llength $inputs]}  { lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat] }
        if {[llength $outputs]} { lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat] }
        set found [registers_among $pins $values]
        if {![dict size $found]} { error "port_registers: no register on the $group ports" }
        dict set groups $group $found
    }
    return $groups
}
