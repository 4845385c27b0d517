# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and scan-enable tree
# -----------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement, in the same session.

set block      [ord::get_db_block]
set db         [ord::get_db]
set row_bin    [dbu [setting SCAN_ROW_BIN 2.16]]
set in_port    [setting SCAN_IN_PORT]
set out_port   [setting SCAN_OUT_PORT]
set port_base  [setting SCAN_PORT_BASE 0]
set sync_first [setting SCAN_SYNC_FIRST]

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------
# The clock net is followed back through clock gates, buffers and inverters to
# the port that drives it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set flops_of {}
foreach inst [instances_of {SDFH*}] {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops_of $root $inst
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# A clock's flops are cut into vertical bands of equal count, one a chain. In a
# band the chain climbs the west half row bin by row bin, in serpentine order,
# and comes down the east half, so that it starts and ends at the south edge
# where the scan ports are.
proc location {inst} { $inst getLocation }

proc serpentine {insts row_bin upward} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set bin [expr {$y / $row_bin}]
        lappend keyed [list $bin $x $inst]
    }
    set ordered {}
    set bins [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {!$upward} { set bins [lreverse $bins] }
    set flip 0
    foreach bin $bins {
        set row [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $bin]]
        if {$flip} { set row [lreverse $row] }
        foreach item $row { lappend ordered [lindex $item 2] }
        set flip [expr {!$flip}]
    }
    return $ordered
}

proc split_even {items parts} {
    set count [llength $items]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {($count * $part) / $parts}]
        set last  [expr {($count * ($part + 1)) / $parts - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

proc by_x {insts} {
    set keyed [lmap inst $insts { list [lindex [location $inst] 0] $inst }]
    lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

# A chain must not end on the first stage of a synchronizer, whose output may
# still be settling when scan_out is sampled: the last other flop takes its place.
proc is_sync_first {inst patterns} {
    foreach pattern $patterns {
        if {$pattern ne "none" && [string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc keep_sync_off_end {chain patterns} {
    if {![is_sync_first [lindex $chain end] $patterns]} { return $chain }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![is_sync_first [lindex $chain $index] $patterns]} {
            set other [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $other]]
        }
    }
    error "scan_stitch: every flop of a chain is a synchronizer's first stage"
}

set chain_clocks [setting SCAN_CHAIN_CLOCK]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    if {![dict exists $flops_of $clock]} { error "scan_stitch: no scan flop is clocked by $clock" }
    set count [llength [lsearch -all $chain_clocks $clock]]
    set bands [split_even [by_x [dict get $flops_of $clock]] $count]
    set index 0
    foreach chain_index [lsearch -all $chain_clocks $clock] {
        set band [lindex $bands $index]
        lassign [split_even [by_x $band] 2] west east
        set chain [concat [serpentine $west $row_bin 1] [serpentine $east $row_bin 0]]
        dict set chains $chain_index [keep_sync_off_end $chain $sync_first]
        incr index
    }
}

set unassigned {}
dict for {clock insts} $flops_of {
    if {$clock ni $chain_clocks} { lappend unassigned "[llength $insts] on '$clock'" }
}
if {[llength $unassigned]} { error "scan_stitch: flops on no chain's clock: [join $unassigned {, }]" }

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# SDFH has only an inverted output, so every link inverts; the shift test
# accounts for it from the chain order written below.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The scan output port loses its placeholder driver (a tie cell or nothing) and
# joins the net of the chain's last output.
proc free_output_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set loads 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $net
    }
}

set order_file [open $report_dir/scan_chains.txt w]
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
    set port_bit [expr {$port_base + $index}]
    [[lindex $chain 0] findITerm SI] connect [port_net "$in_port\[$port_bit\]"]
    for {set link 1} {$link < [llength $chain]} {incr link} {
        [[lindex $chain $link] findITerm SI] connect [output_net [lindex $chain [expr {$link - 1}]]]
    }
    free_output_port "$out_port\[$port_bit\]"
    [$block findBTerm "$out_port\[$port_bit\]"] connect [output_net [lindex $chain end]]

    puts $order_file "chain $port_bit [lindex $chain_clocks $index] [llength $chain]"
    foreach inst $chain { puts $order_file "  [$inst getName]" }
    puts "scan_stitch: chain $port_bit on [lindex $chain_clocks $index], [llength $chain] flops"
}
close $order_file

# -----------------------------------------------------------------------------
# Scan-enable tree
# -----------------------------------------------------------------------------
# The enable reaches every scan flop and clock gate. Its loads are grouped by
# place, a buffer drives each group from its centre, and the buffers are grouped
# again until a single root buffer is left at the port.
proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set enable_net [$block findNet [setting SCAN_ENABLE]]
set buffer     [$db findMaster [setting SCAN_ENABLE_BUFFER]]
set fanout     [setting SCAN_ENABLE_FANOUT]
set loads      [lmap iterm [$enable_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set level_no   0
set buffers    0
while {[llength $loads] > 1} {
    set pin_of {}
    foreach iterm $loads { dict set pin_of [$iterm getInst] $iterm }
    set sorted [lmap inst [serpentine [dict keys $pin_of] [expr {$row_bin * 4}] 1] { dict get $pin_of $inst }]
    set groups [split_even $sorted [expr {([llength $sorted] + $fanout - 1) / $fanout}]]
    set next {}
    foreach group $groups {
        set name "scan_enable_buffer_${level_no}_$buffers"
        set inst [odb::dbInst_create $block $buffer $name]
        lassign [centre $group] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_enable_net_${level_no}_$buffers"]
        [$inst findITerm Y] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $enable_net
        lappend next [$inst findITerm A]
        incr buffers
    }
    set loads $next
    incr level_no
}
global_connect
puts "scan_stitch: scan enable tree of $buffers buffers in $level_no levels"
