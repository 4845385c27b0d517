# -----------------------------------------------------------------------------
# vt_swap.tcl : SLVT twins on the last setup misses
# -----------------------------------------------------------------------------
# Sourced by final.tcl after the repair on extracted wires, where VT_SWAP_SLACK
# is set. Every cell on a path that misses that slack at the slow corner takes
# its SLVT twin, which has the same footprint and pins, so no wire moves. The
# launching flop is included: repair may not choose a scan flop, but its twin
# is the same cell. Rounds go on while a round swaps and paths still miss.
# A swapped cell on a hold path under the routed repair's hold margin at the
# fast corner takes its own master back, since a faster scan flop can break the
# shift path that its output feeds directly.

set vt_swap_slack [setting VT_SWAP_SLACK none]
if {$vt_swap_slack ne "none"} {
    set block   [ord::get_db_block]
    set swapped  {}
    set original [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                       -slack_max $vt_swap_slack -corner slow]
        set done 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set cell [[get_property $point pin] instance]
                if {$cell eq ""} continue
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
                set name [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name - stem]} continue
                set twin [[ord::get_db] findMaster ${stem}SL]
                if {$twin eq "NULL"} continue
                if {[$inst swapMaster $twin]} {
                    incr done
                    lappend swapped "[$inst getName] $name"
                    dict set original [get_full_name $cell] $name
                }
            }
        }
        puts "vt_swap: round $round, [llength $paths] paths under $vt_swap_slack ps, $done cells to SLVT"
        if {$done == 0} break
        extract_parasitics -ext_model_file [setting RCX_RULES]
    }

    # Hold kept
    set hold_margin [setting ECO_HOLD_MARGIN]
    set restored {}
    for {set round 0} {$round < 4} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                       -slack_max $hold_margin -corner fast]
        set done 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set cell [[get_property $point pin] instance]
                if {$cell eq ""} continue
                set name [get_full_name $cell]
                if {![dict exists $original $name]} continue
                set inst [$block findInst $name]
                if {[$inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]]} {
                    incr done
                    lappend restored "$name [dict get $original $name]"
                    dict unset original $name
                }
            }
        }
        puts "vt_swap: hold round $round, [llength $paths] paths under $hold_margin ps, $done cells restored"
        if {$done == 0} break
    }

    set out [open $report_dir/final_vt_swap.rpt w]
    puts $out "Cells swapped to their SLVT twins on paths under $vt_swap_slack ps at SS"
    foreach line $swapped { puts $out $line }
    puts $out "Cells given their own master back on hold paths under $hold_margin ps at FF"
    foreach line $restored { puts $out $line }
    close $out
}
