# -----------------------------------------------------------------------------
# port_clock_lift.tcl : late port registers lifted one level of the clock tree
# -----------------------------------------------------------------------------
# Sourced by final.tcl on the routed database, before the repair on extracted
# wires, where PORT_CLOCK_SPREAD is set (ps). Sign-off holds the registers on
# port paths within 5% of the period of their mean late arrival at every
# corner. The tree builder aims the top's registers at the tiles' flops, and
# the scan stage registers beside the north tiles, which are port registers
# too, come out about 37 ps after the port registers' mean at SS (sign-off's
# clocks check on run 94). Each clock leaf that drives a port register later
# than the mean plus PORT_CLOCK_SPREAD at the slow corner takes its input from
# one level higher in the tree, which skips one buffer. The nets whose loads
# change lose their wires and are routed again by the incremental global route
# and the detailed router; the repair that follows sees the new arrivals.

source [file join [file dirname [info script]] clock_report.tcl]

proc late_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e20} {
        error "port_clock_lift: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc input_net_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { return [list $iterm $net [$other getInst]] }
            }
            return [list $iterm $net NULL]
        }
    }
    return [list NULL NULL NULL]
}

set port_spread [setting PORT_CLOCK_SPREAD none]
if {$port_spread ne "none"} {
    set block [ord::get_db_block]
    # The timer takes the extracted wires only from a SPEF file.
    extract_parasitics -ext_model_file [setting RCX_RULES]
    write_spef $level_dir/port_clock_lift.spef
    read_spef $level_dir/port_clock_lift.spef

    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        dict set arrivals [get_full_name [$pin instance]] [expr {[late_arrival $pin] * 1.0}]
    }
    set ports {}
    dict for {group found} [port_registers $arrivals] { set ports [dict merge $ports $found] }
    set mean [expr {[tcl::mathop::+ {*}[dict values $ports]] / double([dict size $ports])}]
    set bound [expr {$mean + $port_spread}]

    # Leaf buffers of the late port registers
    set leaves {}
    dict for {name arrival} $ports {
        if {$arrival <= $bound} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "port_clock_lift: no instance $name" }
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend leaves [[$iterm getInst] getName] $name }
        }
    }

    global_route -start_incremental
    set lifted {}
    set touched {}
    dict for {leaf names} $leaves {
        set inst [$block findInst $leaf]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lassign [input_net_driver $inst] leaf_input parent_net parent
        if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
        lassign [input_net_driver $parent] - grand_net grand
        if {$grand_net eq "NULL"} continue
        $leaf_input disconnect
        $leaf_input connect $grand_net
        lappend lifted "$leaf [$parent_net getName] [$grand_net getName] [llength $names]"
        lappend touched $parent_net $grand_net
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    if {[llength $lifted]} {
        detailed_route -output_drc $report_dir/final_lift_drc.rpt -droute_end_iter 64 -verbose 1
    }

    set out [open $report_dir/final_port_clock_lift.rpt w]
    puts $out [format "Port registers: %d, mean late arrival at SS %.1f ps, bound %.1f ps" \
                   [dict size $ports] $mean $bound]
    puts $out "Leaf, net it left, net it joined, late port registers on it"
    foreach line $lifted { puts $out $line }
    close $out
    puts "port_clock_lift: [llength $lifted] clock leaves lifted one level"
}
