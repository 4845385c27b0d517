# -----------------------------------------------------------------------------
# clock_taps.tcl : macro clock pins on the register tree, clock figures
# -----------------------------------------------------------------------------

# Instance names in the database already carry the timer's escapes.
proc sta_name {name} { return $name }

proc pin_arrival {name} {
    set pin [get_pins -quiet [sta_name $name]]
    if {$pin eq ""} { error "clock_taps: no pin $name" }
    return [get_property $pin arrival_max_rise]
}

# -----------------------------------------------------------------------------
# Detach and attach
# -----------------------------------------------------------------------------
# Returns a list of {instance clock-net} of the macros whose pins were taken off.
proc detach_macro_clocks {pin_name masters} {
    if {$masters eq "none"} { return {} }
    set taken {}
    foreach inst [instances_of $masters] {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend taken [list $inst [$net getName]]
        $iterm disconnect
    }
    puts "clock_taps: [llength $taken] macro clock pins taken off the tree"
    return $taken
}

# Buffers and inverters of the tree that the clock port reaches without
# passing a clock gate
proc ungated_tree_outputs {net} {
    set outputs {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            if {[string match macro_clock_buffer_* [$inst getName]]} continue
            # The designed tree and its taps are walked through but offer no
            # tap: their nets keep the loads they were built for.
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    if {![$inst isDoNotTouch]} { lappend outputs $out }
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $outputs
}

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival that a macro's pin should have: its lead ahead of the mean of
# the registers that drive its inputs.
proc macro_clock_target {inst lead} {
    set arrivals {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [iterm_name $iterm]
        foreach cell [get_fanin -to [get_pins [sta_name $name]] -startpoints_only -only_cells -flat] {
            foreach clock_pin [get_pins -of_objects $cell] {
                if {[get_property $clock_pin is_clock]} {
                    lappend arrivals [get_property $clock_pin arrival_max_rise]
                }
            }
        }
        if {[llength $arrivals] >= 16} break
    }
    if {![llength $arrivals]} { return "" }
    set sum 0.0
    foreach value $arrivals { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $arrivals] - $lead}]
}

# Each macro's clock pin gets a buffer of its own beside the pin, fed from the
# ungated tree net within reach whose arrival, with the buffer's own delay,
# comes nearest its target. A pin wired straight to a leaf net would slow the
# registers on that net with the long wire.
proc attach_macro_clocks {taken pin_name lead} {
    if {![llength $taken]} return
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [setting SRAM_CLOCK_BUFFER]]
    set reach  [dbu [setting SRAM_CLOCK_REACH 250.0]]
    set delay  [setting SRAM_CLOCK_BUFFER_DELAY 30.0]
    set index 0
    set placed {}
    foreach pair $taken {
        lassign $pair inst net_name
        set root   [$block findNet $net_name]
        set iterm  [$inst findITerm $pin_name]
        set target [macro_clock_target $inst $lead]
        set box    [$iterm getBBox]
        set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
        set best [nearest_tap $root $pin_x $pin_y $target $delay $reach]
        set feed [expr {$best eq "" ? $root : [$best getNet]}]

        # The buffer stands just outside the macro's edge at the pin; detailed
        # placement moves it to the nearest free site.
        set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
        set net    [odb::dbNet_create $block "macro_clock_$index"]
        $net setSigType CLOCK
        set macro_box [$inst getBBox]
        set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
        set x [expr {$side < 0 ? [$macro_box xMin] - [dbu 3.0] - [$master getWidth] : [$macro_box xMax] + [dbu 3.0]}]
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        lappend placed [list $inst $buffer $root $pin_x $pin_y $target]
        incr index
        puts [format "clock_taps: %s from %s (target %s ps)" [$inst getName] [$feed getName] \
                  [expr {$target eq "" ? "none" : [format %.1f $target]}]]
    }
    global_connect

    # Then each buffer tries the taps that come nearest its target with the
    # delay that the buffer and its wire were seen to add, and keeps the one
    # that brings the pin nearest its target as it stands: that delay grows
    # with the way from the tap to the buffer.
    estimate_parasitics -placement
    set tries [setting SRAM_CLOCK_TRIES 16]
    foreach entry $placed {
        lassign $entry inst buffer root pin_x pin_y target
        if {$target eq ""} continue
        set input [$buffer findITerm A]
        set pin   "[$inst getName]/$pin_name"
        set feed  [driver_of [$input getNet]]
        set added [expr {[pin_arrival $pin] - [pin_arrival [iterm_name $feed]]}]
        set best_out  $feed
        set best_miss [expr {abs([pin_arrival $pin] - $target)}]
        foreach out [ranked_taps $root $pin_x $pin_y $target $added $reach $tries] {
            if {[$out getNet] eq [$input getNet]} continue
            $input disconnect
            $input connect [$out getNet]
            estimate_parasitics -placement
            set miss [expr {abs([pin_arrival $pin] - $target)}]
            if {$miss < $best_miss} { set best_out $out; set best_miss $miss }
        }
        if {[$best_out getNet] ne [$input getNet]} {
            $input disconnect
            $input connect [$best_out getNet]
        }
        estimate_parasitics -placement
        puts [format "clock_taps: %s from %s, %.1f ps from its target" [$inst getName] [[$best_out getNet] getName] \
                  [expr {[pin_arrival $pin] - $target}]]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock_taps: net [$net getName] has no driver"
}

# The ungated tree outputs within reach whose arrival plus the given delay
# comes nearest the target, the nearest first, at most count of them
proc ranked_taps {root pin_x pin_y target delay reach count} {
    set ranked {}
    foreach out [ungated_tree_outputs $root] {
        lassign [iterm_xy $out] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
        lappend ranked [list [expr {abs([pin_arrival [iterm_name $out]] + $delay - $target)}] $out]
    }
    return [lmap pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $pair 1 }]
}

# The ungated tree output within reach whose arrival plus the given delay comes
# nearest the target; the nearest one if no target or none within reach.
proc nearest_tap {root pin_x pin_y target delay reach} {
    set best ""
    set best_cost 1e30
    foreach out [ungated_tree_outputs $root] {
        lassign [iterm_xy $out] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$target eq "" || $distance > $reach} {
            set cost [expr {1e9 + $distance}]
        } else {
            set cost [expr {abs([pin_arrival [iterm_name $out]] + $delay - $target)}]
        }
        if {$cost < $best_cost} { set best $out; set best_cost $cost }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc report_macro_clocks {taken pin_name file} {
    set out [open $file w]
    puts $out [format "%-40s %10s %10s %10s" macro clock_ps inputs_ps lead_ps]
    foreach pair $taken {
        set inst [lindex $pair 0]
        set arrival [pin_arrival "[$inst getName]/$pin_name"]
        set target [macro_clock_target $inst 0.0]
        if {$target eq ""} { set target $arrival }
        puts $out [format "%-40s %10.1f %10.1f %10.1f" [$inst getName] $arrival $target [expr {$target - $arrival}]]
    }
    close $out
}

# Insertion and skew over the register clock pins of the main clock
proc clock_figures {} {
    set low 1e30
    set high -1e30
    foreach pin [all_registers -clock_pins -clock [get_clocks [setting CLOCK_PORT]]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $low} { set low $arrival }
        if {$arrival > $high} { set high $arrival }
    }
    return [list insertion_min_ps [format %.1f $low] insertion_max_ps [format %.1f $high] \
                 register_skew_ps [format %.1f [expr {$high - $low}]]]
}
