# -----------------------------------------------------------------------------
# vt_swap.tcl : SLVT twins on the last setup misses
# -----------------------------------------------------------------------------
# Sourced by final.tcl after the repair on extracted wires, where VT_SWAP_SLACK
# is set. Every cell on a path that misses that slack at the slow corner takes
# its SLVT twin, which has the same footprint and pins, so no wire moves. The
# launching flop is included: repair may not choose a scan flop, but its twin
# is the same cell. Rounds go on while a round swaps and paths still miss.
# Paths into VT_SWAP_WIDE_ENDPOINTS are swapped under VT_SWAP_WIDE_SLACK.
# A swapped cell on a hold path under the routed repair's hold margin at the
# fast corner takes its own master back, since a faster scan flop can break the
# shift path that its output feeds directly.
# Clock gates (CLOCK_GATE_MASTERS) keep their masters even where a gating
# check ends on them: an SLVT gate moves its registers' clock earlier, which
# both spreads the tree's arrivals and takes hold margin from those registers.

proc cells_on_paths {delay slack corner {endpoints {}}} {
    set cells {}
    set to {}
    if {[llength $endpoints]} { set to [list -to $endpoints] }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $slack -corner $corner {*}$to] {
        foreach point [get_property $path points] {
            set cell [[get_property $point pin] instance]
            if {$cell ne ""} { lappend cells [get_full_name $cell] }
        }
    }
    return [lsort -unique $cells]
}

set vt_swap_slack [setting VT_SWAP_SLACK none]
if {$vt_swap_slack ne "none"} {
    set block    [ord::get_db_block]
    set swapped  {}
    set original [dict create]
    set gate_patterns [setting CLOCK_GATE_MASTERS]

    # Endpoints under a wider slack
    set wide_slack [setting VT_SWAP_WIDE_SLACK none]
    set wide_endpoints {}
    if {$wide_slack ne "none"} {
        foreach pattern [setting VT_SWAP_WIDE_ENDPOINTS] {
            set wide_endpoints [concat $wide_endpoints [get_cells $pattern]]
        }
        if {![llength $wide_endpoints]} { error "vt_swap: VT_SWAP_WIDE_ENDPOINTS matches no cell" }
    }

    # Setup misses
    for {set round 0} {$round < 4} {incr round} {
        set done 0
        set names [cells_on_paths max $vt_swap_slack slow]
        if {[llength $wide_endpoints]} {
            set names [lsort -unique [concat $names [cells_on_paths max $wide_slack slow $wide_endpoints]]]
        }
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set master [[$inst getMaster] getName]
            set is_gate 0
            foreach pattern $gate_patterns {
                if {[string match $pattern $master]} { set is_gate 1 }
            }
            if {$is_gate} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master - stem]} continue
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin eq "NULL"} continue
            if {[$inst swapMaster $twin]} {
                incr done
                lappend swapped "[$inst getName] $master"
                dict set original $name $master
            }
        }
        puts "vt_swap: round $round, $done cells to SLVT on paths under $vt_swap_slack ps[expr {
            [llength $wide_endpoints] ? " or into the wide endpoints under $wide_slack ps" : ""}]"
        if {$done == 0} break
        extract_parasitics -ext_model_file [setting RCX_RULES]
    }

    # Hold kept
    set hold_margin [setting ECO_HOLD_MARGIN]
    set restored {}
    for {set round 0} {$round < 4} {incr round} {
        set done 0
        foreach name [cells_on_paths min $hold_margin fast] {
            if {![dict exists $original $name]} continue
            set master [dict get $original $name]
            if {[[$block findInst $name] swapMaster [[ord::get_db] findMaster $master]]} {
                incr done
                lappend restored "$name $master"
                dict unset original $name
            }
        }
        puts "vt_swap: hold round $round, $done cells restored on paths under $hold_margin ps"
        if {$done == 0} break
    }

    set out [open $report_dir/final_vt_swap.rpt w]
    puts $out "Cells swapped to their SLVT twins on paths under $vt_swap_slack ps at SS[expr {
        $wide_slack ne "none" ? ", and under $wide_slack ps into [setting VT_SWAP_WIDE_ENDPOINTS]" : ""}]"
    foreach line $swapped { puts $out $line }
    puts $out "Cells given their own master back on hold paths under $hold_margin ps at FF"
    foreach line $restored { puts $out $line }
    close $out
}
