# -----------------------------------------------------------------------------
# vt_cap.tcl : SLVT share held under its limit
# -----------------------------------------------------------------------------
# Sourced after each repair. Synthesis and repair choose SLVT freely where it
# pays; if its share of the cells passes SLVT_TARGET_SHARE, the SLVT cells with
# the most setup slack take their LVT twins, which have the same footprint.

set vt_limit     [setting SLVT_TARGET_SHARE]
set vt_min_slack [setting SLVT_SWAP_MIN_SLACK]
set logic_cells  {}
set slvt_cells   {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    lappend logic_cells $inst
    if {[string match *_ASAP7_75t_SL $name]} { lappend slvt_cells $inst }
}
set vt_total  [llength $logic_cells]
set vt_excess [expr {[llength $slvt_cells] - int(floor($vt_limit * $vt_total))}]
puts [format "vt_cap: SLVT %d of %d cells (%.1f%%), limit %.0f%%" \
          [llength $slvt_cells] $vt_total [expr {100.0 * [llength $slvt_cells] / max(1, $vt_total)}] [expr {100 * $vt_limit}]]

# Swaps go in rounds, each ranked by the slack that the last round left, since
# two swaps on one path spend its slack twice.
set vt_swapped 0
for {set round 0} {$round < 8 && $vt_swapped < $vt_excess} {incr round} {
    set ranked {}
    foreach inst $slvt_cells {
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
        set slack 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
        }
        lappend ranked [list $slack $inst]
    }
    set batch [expr {max(1, ($vt_excess - $vt_swapped + 3) / 4)}]
    set done 0
    foreach item [lsort -real -decreasing -index 0 $ranked] {
        lassign $item slack inst
        if {$done >= $batch || $slack < $vt_min_slack} break
        set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr done }
    }
    if {$done == 0} break
    incr vt_swapped $done
    estimate_parasitics -placement
}
if {$vt_excess > 0} {
    puts "vt_cap: $vt_swapped SLVT cells swapped to LVT, $vt_excess were needed"
}
