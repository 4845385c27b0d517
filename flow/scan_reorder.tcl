# -----------------------------------------------------------------------------
# scan_reorder.tcl : scan chains reordered by clock tree leaf
# -----------------------------------------------------------------------------
# Sourced by cts.tcl once the tree is built, before hold repair.

set block    [ord::get_db_block]
set in_port  [setting SCAN_IN_PORT]
set out_port [setting SCAN_OUT_PORT]
set leaf_bin [dbu [setting SCAN_LEAF_BIN 10.8]]

if {[setting SCAN_SYNC_FIRST] ne "none"} {
    error "scan_reorder: chains with synchronizers are reordered only by scan_stitch.tcl"
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------
# Each chain is followed from its scan input through the buffers and inverter
# pairs that repair put on a link. The cells passed are kept, so that those left
# without loads can be removed after restitching.
proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }
proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc next_in_chain {net repeaters_name} {
    upvar $repeaters_name repeaters
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                if {$inverted} { error "scan_reorder: [$inst getName] takes its scan input inverted" }
                return $iterm
            }
            if {[is_repeater $inst]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend repeaters $inst
                    lappend queue [list [$out getNet] [expr {$inverted ^ [is_inverter $inst]}]]
                }
            }
        }
    }
    return NULL
}

# Repeaters between a flop and the scan output's port buffer
proc repeaters_behind {iterm repeaters_name} {
    upvar $repeaters_name repeaters
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} return
        lappend repeaters [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}

set chain_clocks [setting SCAN_CHAIN_CLOCK]
set port_base    [setting SCAN_PORT_BASE 0]
set repeaters   {}
set chains       {}
set heads        {}
set tails        {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set bit  [expr {$port_base + $index}]
    set port [$block findBTerm "$in_port\[$bit\]"]
    if {$port eq "NULL"} { error "scan_reorder: no port $in_port\[$bit\]" }

    # The port buffer's output, where the first flop's scan input hangs
    set head_net [$port getNet]
    set first [next_in_chain $head_net repeaters]
    if {$first eq "NULL"} { error "scan_reorder: chain $bit has no flop" }
    dict set heads $index [$first getNet]

    set chain {}
    set iterm $first
    while {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        lappend chain $inst
        set iterm [next_in_chain [[$inst findITerm QN] getNet] repeaters]
    }
    dict set chains $index $chain

    # The scan output keeps its port buffer, whose input moves to the new tail.
    set out [$block findBTerm "$out_port\[$bit\]"]
    set out_driver [net_driver [$out getNet]]
    if {$out_driver eq "NULL" || ![is_repeater [$out_driver getInst]] || [is_inverter [$out_driver getInst]]} {
        error "scan_reorder: $out_port\[$bit\] has no port buffer"
    }
    set tail [[$out_driver getInst] findITerm A]
    repeaters_behind $tail repeaters
    dict set tails $index $tail
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------
# Chains of one clock share their flops. Flops are grouped by the leaf net of
# the tree that clocks them, and a chain takes a leaf's flops one after the
# other, so that most links join flops of one leaf, which arrive within a few
# ps of each other and need no hold cells. As at stitching, the leaves are cut
# into vertical bands, and each band is climbed on its west half and descended
# on its east half, so that every chain starts and ends near the scan ports.
proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc manhattan {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Nearest neighbour walk through one leaf's flops from the given point
proc leaf_walk {insts x y} {
    set walk {}
    while {[llength $insts]} {
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $insts]} {incr index} {
            set value [manhattan [lindex $insts $index] $x $y]
            if {$value < $best_distance} { set best $index; set best_distance $value }
        }
        set inst [lindex $insts $best]
        lappend walk $inst
        set insts [lreplace $insts $best $best]
        lassign [$inst getLocation] x y
    }
    return $walk
}

# Leaves in serpentine order of their centres, climbing or descending
proc leaf_serpentine {leaves centres bin upward} {
    set keyed {}
    foreach leaf $leaves {
        lassign [dict get $centres $leaf] x y
        lappend keyed [list [expr {$y / $bin}] $x $leaf]
    }
    set bins [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {!$upward} { set bins [lreverse $bins] }
    set ordered {}
    set flip 0
    foreach row_bin $bins {
        set row [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $row_bin]]
        if {$flip} { set row [lreverse $row] }
        foreach item $row { lappend ordered [lindex $item 2] }
        set flip [expr {!$flip}]
    }
    return $ordered
}

# Leaves sorted by x and cut where the running flop count passes each share
proc cut_by_count {leaves centres sizes parts} {
    set keyed [lmap leaf $leaves { list [lindex [dict get $centres $leaf] 0] $leaf }]
    set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set total 0
    foreach leaf $sorted { incr total [dict get $sizes $leaf] }
    set pieces [lrepeat $parts {}]
    set running 0
    foreach leaf $sorted {
        set part [expr {min($parts - 1, ($running * $parts) / $total)}]
        lset pieces $part [concat [lindex $pieces $part] [list $leaf]]
        incr running [dict get $sizes $leaf]
    }
    return $pieces
}

set new_chains {}
foreach clock [lsort -unique $chain_clocks] {
    set indices [lsearch -all $chain_clocks $clock]
    set flops {}
    foreach index $indices { lappend flops {*}[dict get $chains $index] }

    set members {}
    foreach inst $flops {
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    set sizes {}
    dict for {leaf insts} $members {
        dict set centres $leaf [centre_of $insts]
        dict set sizes $leaf [llength $insts]
    }

    # One tour through every band, then cut into chains of equal length
    set tour {}
    foreach band [cut_by_count [dict keys $members] $centres $sizes [llength $indices]] {
        lassign [cut_by_count $band $centres $sizes 2] west east
        lappend tour {*}[leaf_serpentine $west $centres $leaf_bin 1] \
                        {*}[leaf_serpentine $east $centres $leaf_bin 0]
    }
    set sequence {}
    lassign [centre_of [dict get $members [lindex $tour 0]]] x y
    foreach leaf $tour {
        set walk [leaf_walk [dict get $members $leaf] $x $y]
        lappend sequence {*}$walk
        lassign [[lindex $walk end] getLocation] x y
    }
    if {[llength $sequence] != [llength $flops]} { error "scan_reorder: $clock lost flops in the new order" }

    set count [llength $sequence]
    set parts [llength $indices]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {($count * $part) / $parts}]
        set last  [expr {($count * ($part + 1)) / $parts - 1}]
        dict set new_chains [lindex $indices $part] [lrange $sequence $first $last]
    }
}

# -----------------------------------------------------------------------------
# Restitching
# -----------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set same_leaf 0
set links 0
dict for {index chain} $new_chains {
    set previous ""
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        if {$previous eq ""} {
            $si connect [dict get $heads $index]
        } else {
            $si connect [output_net $previous]
            incr links
            if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr same_leaf }
        }
        set previous $inst
    }
    set tail [dict get $tails $index]
    $tail disconnect
    $tail connect [output_net $previous]
}

# Repeaters that served only links of the old order, and scan output nets of
# their own with no load left, are removed.
proc unloaded {net} {
    expr {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}
}

set removed 0
set left [lsort -unique $repeaters]
set again 1
while {$again} {
    set again 0
    set kept {}
    foreach inst $left {
        set out [[$inst findITerm Y] getNet]
        if {[unloaded $out]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            set again 1
        } else {
            lappend kept $inst
        }
    }
    set left $kept
}
foreach net [$block getNets] {
    if {[string match *_scan_out [$net getName]] && [unloaded $net]} {
        odb::dbNet_destroy $net
    }
}

# -----------------------------------------------------------------------------
# Listing
# -----------------------------------------------------------------------------
set order_file [open $report_dir/scan_chains.txt w]
dict for {index chain} [lsort -integer -stride 2 -index 0 $new_chains] {
    set bit [expr {$port_base + $index}]
    puts $order_file "chain $bit [lindex $chain_clocks $index] [llength $chain]"
    foreach inst $chain { puts $order_file "  [$inst getName]" }
}
close $order_file
puts "scan_reorder: $same_leaf of $links links within one leaf, $removed repeaters of the old links removed"
