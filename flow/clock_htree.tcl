# -----------------------------------------------------------------------------
# clock_htree.tcl : designed trunk and H-tree of the top's clock, and its taps
# -----------------------------------------------------------------------------
# Sourced by flow/cts.tcl.
#
# The clock runs from its port in a fixed trunk down to the centre of the tile
# clock pins, and from there in a balanced H-tree to each tile's clock pin:
# first to the west and east halves, then to the north and south tile rows,
# then to the two pins of each quadrant. Every buffer stands at a position
# computed from the pins alone, the halves and rows in mirror images about the
# centre, so that every tile pin sees the same buffers and wire lengths
# whatever placement did around them. The tree's nets run on the upper layers
# under a rule of double width and spacing, and its cells and nets are kept
# from repair. Each net of the tree drives only cells of the tree, the tile
# pins and the tap buffers, so its arrivals do not depend on the placement.
#
# The top's own registers and clock gates hang on tap nets, one at each node
# named in CLOCK_TAP_NODES (root, centre, halves), each driven by a tap buffer
# beside that node fed from the same net as the node's own buffer; the top
# takes a single tap at the root, fed from the port's net. The tree builder
# builds only below the taps. Delay stages behind a tap buffer then move the
# top's registers towards where the tiles' internal flops arrive: the tile pin
# arrival plus the tile's internal clock latency from its Liberty model
# (CLOCK_TILE_LATENCY), on the estimates that the trees are balanced on.
#
# Objects are found by query: the clock port (CLOCK_PORT), the tile master
# (CLOCK_TILE_MASTER) and the clock gates (CLOCK_GATE_MASTERS).

namespace eval htree {
    variable prefix     clock_htree_
    variable tap_prefix clock_tap_
}

proc htree::mean {values} { expr {double([tcl::mathop::+ {*}$values]) / [llength $values]} }

proc htree::centre_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc htree::pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc htree::late {name} { get_property [get_pins $name] arrival_max_rise }

# -----------------------------------------------------------------------------
# Legal places
# -----------------------------------------------------------------------------
# Boxes of the fixed cells and macros that a new cell must not overlap
proc htree::fixed_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc htree::overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# The row segment nearest {x y}: rows are cut at the macros, so a row holds a
# point only within its own span.
proc htree::row_at {block x y} {
    set best ""
    set best_distance 1e30
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
        if {$dx + $dy < $best_distance} { set best $row; set best_distance [expr {$dx + $dy}] }
    }
    return $best
}

# Lower-left corner and orientation of a cell of the master centred as near
# {x y} as the rows allow, clear of the given boxes. The search steps outward
# one site at a time, so the result depends on the fixed cells alone.
proc htree::legal_spot {block master x y boxes} {
    set row    [row_at $block $x $y]
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set width  [$master getWidth]
    set height [$master getHeight]
    set wanted [expr {round(($x - $width / 2.0 - [$box xMin]) / double($site))}]
    for {set step 0} {$step < 4000} {incr step} {
        foreach sign [expr {$step ? {1 -1} : {1}}] {
            set left [expr {[$box xMin] + ($wanted + $sign * $step) * $site}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            if {![overlaps $boxes $left [$box yMin] [expr {$left + $width}] [expr {[$box yMin] + $height}]]} {
                return [list $left [$box yMin] [$row getOrient]]
            }
        }
    }
    error "htree: no free site for [$master getName] near [microns $x] [microns $y]"
}

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------
# A buffer placed FIRM at the legal spot nearest {x y}: detailed placement
# moves the other cells out of its way, never the buffer.
proc htree::add_buffer {name master_name x y} {
    variable boxes
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "htree: no master $master_name" }
    lassign [legal_spot $block $master $x $y $boxes] left bottom orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend boxes [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]]
    return $inst
}

# Nets take a suffix, since the netlist readers of sign-off refuse a net and
# a cell of one name.
proc htree::add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc htree::in_pin {inst}  { return [$inst findITerm A] }
proc htree::out_pin {inst} { return [$inst findITerm Y] }

# A buffer at a node of the tree: input on the given net, output on a new net
# named after the buffer.
proc htree::add_node {name cell x y feed} {
    variable prefix
    set inst [add_buffer $prefix$name $cell $x $y]
    [in_pin $inst] connect $feed
    set net [add_net $prefix$name]
    [out_pin $inst] connect $net
    return [list $inst $net]
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# Returns a dict: buffers (the tree's instances, in order of level), nets
# (names of the tree's nets, the port's included), pins (tile clock pins),
# taps (dict of tap name to tap buffer and tap net), centre {x y}.
proc htree::build {} {
    variable prefix
    variable tap_prefix
    variable boxes
    set block [ord::get_db_block]

    # The clock port's net, the tile clock pins and the other sinks on it
    set port [$block findBTerm [setting CLOCK_PORT]]
    if {$port eq "NULL"} { error "htree: no port [setting CLOCK_PORT]" }
    set port_net [$port getNet]
    set tile_master [setting CLOCK_TILE_MASTER]
    set pins  {}
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
            lappend pins $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $pins] != 8} {
        error "htree: [llength $pins] clock pins of $tile_master on [$port_net getName], 8 expected"
    }
    foreach iterm [concat $pins $sinks] { $iterm disconnect }

    # Centre of the pins; halves by x, rows by y, two pins to each quadrant
    set cx [mean [lmap pin $pins { lindex [centre_of $pin] 0 }]]
    set cy [mean [lmap pin $pins { lindex [centre_of $pin] 1 }]]
    set quadrants {}
    foreach pin $pins {
        lassign [centre_of $pin] x y
        dict lappend quadrants [expr {$x < $cx ? "w" : "e"}][expr {$y < $cy ? "s" : "n"}] $pin
    }
    foreach key {wn ws en es} {
        if {![dict exists $quadrants $key] || [llength [dict get $quadrants $key]] != 2} {
            error "htree: quadrant $key does not hold two tile clock pins"
        }
    }
    lassign [centre_of $port] port_x port_y
    puts [format "htree: port at (%.3f, %.3f), centre of the tile clock pins (%.3f, %.3f)" \
              [microns $port_x] [microns $port_y] [microns $cx] [microns $cy]]

    set boxes [fixed_boxes $block]
    lassign [setting CLOCK_HTREE_CELLS] root_cell centre_cell half_cell quad_cell
    set tap_cell [setting CLOCK_TAP_CELL]
    set tap_nodes [setting CLOCK_TAP_NODES centre]
    set buffers {}
    set nets [list [$port_net getName]]
    set taps {}

    # Trunk: the root buffer in the row nearest the port on the way down to the
    # centre, the centre buffer at the centre.
    lassign [add_node root $root_cell $cx $port_y $port_net] root trunk
    lassign [add_node centre $centre_cell $cx $cy $trunk] centre level1
    lappend buffers $root $centre
    lappend nets [$trunk getName] [$level1 getName]
    if {"root" in $tap_nodes} {
        dict set taps root [list $cx $port_y $port_net]
    }
    if {"centre" in $tap_nodes} {
        dict set taps centre [list $cx $cy $trunk]
    }

    # Halves, rows and the pins of each quadrant
    foreach side {w e} {
        set members [concat [dict get $quadrants ${side}n] [dict get $quadrants ${side}s]]
        set hx [mean [lmap pin $members { lindex [centre_of $pin] 0 }]]
        lassign [add_node half_$side $half_cell $hx $cy $level1] half level2
        lappend buffers $half
        lappend nets [$level2 getName]
        if {"halves" in $tap_nodes} {
            dict set taps $side [list $hx $cy $level1]
        }
        foreach row {n s} {
            set pair [dict get $quadrants $side$row]
            set qx [mean [lmap pin $pair { lindex [centre_of $pin] 0 }]]
            set qy [mean [lmap pin $pair { lindex [centre_of $pin] 1 }]]
            lassign [add_node quad_$side$row $quad_cell $qx $qy $level2] quad level3
            lappend buffers $quad
            lappend nets [$level3 getName]
            foreach pin $pair { $pin connect $level3 }
        }
    }

    # Taps: a buffer beside each tap node, fed from the node's own input net.
    # Each register or gate joins the tap nearest it.
    set tap_list {}
    dict for {name spot} $taps {
        lassign $spot x y feed
        set inst [add_buffer $tap_prefix$name $tap_cell $x $y]
        [in_pin $inst] connect $feed
        set net [add_net $tap_prefix$name]
        [out_pin $inst] connect $net
        dict set taps $name [list $inst $net $x $y]
    }
    if {![dict size $taps]} { error "htree: CLOCK_TAP_NODES names no node" }
    foreach iterm $sinks {
        lassign [centre_of $iterm] x y
        set best ""
        set best_distance 1e30
        dict for {name tap} $taps {
            set distance [expr {abs($x - [lindex $tap 2]) + abs($y - [lindex $tap 3])}]
            if {$distance < $best_distance} { set best $name; set best_distance $distance }
        }
        $iterm connect [lindex [dict get $taps $best] 1]
    }
    global_connect

    puts [format "htree: %d buffers, %d tile clock pins, %d registers and gates on %d tap(s)" \
              [llength $buffers] [llength $pins] [llength $sinks] [dict size $taps]]
    return [dict create buffers $buffers nets $nets pins $pins taps $taps centre [list $cx $cy]]
}

# Names of the tap nets, which the tree builder builds on
proc htree::tap_nets {tree} {
    set names {}
    dict for {name tap} [dict get $tree taps] { lappend names [[lindex $tap 1] getName] }
    return $names
}

# -----------------------------------------------------------------------------
# Routing rule, layers and protection
# -----------------------------------------------------------------------------
# Rule of double width and spacing, layers, and no repair of the tree's cells
# and nets
proc htree::protect {tree} {
    set rule [setting CLOCK_HTREE_NDR]
    if {[[ord::get_db_block] findNonDefaultRule $rule] eq "NULL"} {
        create_ndr -name $rule -width *2 -spacing *2
    }
    foreach name [dict get $tree nets] { assign_ndr -ndr $rule -net $name }
    tool_clock_net_layers [dict get $tree nets] [setting CLOCK_HTREE_LAYERS]
    set_dont_touch [get_cells [lmap inst [dict get $tree buffers] { $inst getName }]]
    set_dont_touch [get_nets [dict get $tree nets]]
}

# -----------------------------------------------------------------------------
# Nets for the tree builder
# -----------------------------------------------------------------------------
# Nets behind clock gates on the given nets, gates behind gates included
proc htree::gated_nets {net_names} {
    set block [ord::get_db_block]
    set patterns [setting CLOCK_GATE_MASTERS]
    set found {}
    set queue $net_names
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set gate 0
            foreach pattern $patterns { if {[string match $pattern $master]} { set gate 1 } }
            if {!$gate} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getName] ni $found} {
                    lappend found [[$out getNet] getName]
                    lappend queue [[$out getNet] getName]
                }
            }
        }
    }
    return $found
}

# Source nets of the clocks other than the one of the tree
proc htree::other_clock_nets {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            if {$name eq [setting CLOCK_PORT]} continue
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend names [[$bterm getNet] getName] }
        }
    }
    return $names
}

# -----------------------------------------------------------------------------
# Tile latency and tap delays
# -----------------------------------------------------------------------------
# The tile's internal clock latency at a clock pin slew, from its Liberty
# model: the min or max clock tree path table (rise), which stand for its
# earliest and latest flops, or their mean (CLOCK_TILE_LATENCY).
proc htree::tile_latency {slew} {
    set master [setting CLOCK_TILE_MASTER]
    foreach file [setting SLOW_MACRO_LIB_FILES] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {[regexp "cell *\\(\"?$master\"?\\)" $text]} break
        set text ""
    }
    if {$text eq ""} { error "htree: no Liberty model of $master among SLOW_MACRO_LIB_FILES" }
    set templates {}
    foreach {- name index} [regexp -all -inline {lu_table_template\s*\((\w+)\)\s*\{[^\}]*?index_1\s*\("([^"]*)"\)} $text] {
        dict set templates $name [split [string map {" " ""} $index] ,]
    }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $kind]
        if {![regexp $pattern $text - template row]} {
            error "htree: no $kind table in the Liberty model of $master"
        }
        lappend values [interpolate [dict get $templates $template] [split [string map {" " ""} $row] ,] $slew]
    }
    switch [setting CLOCK_TILE_LATENCY mean] {
        min     { return [lindex $values 0] }
        max     { return [lindex $values 1] }
        mean    { return [mean $values] }
        default { error "htree: CLOCK_TILE_LATENCY is min, mean or max" }
    }
}

proc htree::interpolate {index row x} {
    set n [llength $index]
    for {set i 0} {$i < $n - 2 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $row $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Register clock pins behind a net, through buffers, inverters and gates;
# the macros' clock pins are left out.
proc htree::registers_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set outputs [lmap out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { $out getNet } else continue }]
            set gate 0
            foreach pattern [setting CLOCK_GATE_MASTERS] {
                if {[string match $pattern [[$inst getMaster] getName]]} { set gate 1 }
            }
            set pin [get_pins -quiet [pin_name $iterm]]
            if {[[$inst getMaster] isBlock]} {
                continue
            } elseif {!$gate && $pin ne "" && [get_property $pin is_register_clock]} {
                lappend found $pin
            } elseif {[llength $outputs] == 1} {
                lappend queue [lindex $outputs 0]
            }
        }
    }
    return $found
}

# Target of the top's registers: the mean over the tiles of the late arrival
# at the clock pin plus the tile's internal latency, with the late derate.
proc htree::register_target {tree} {
    set targets {}
    foreach iterm [dict get $tree pins] {
        set pin [get_pins [pin_name $iterm]]
        set arrival [get_property $pin arrival_max_rise]
        set slew    [get_property $pin slew_max_rise]
        lappend targets [expr {$arrival + [setting CLOCK_TILE_LATE_DERATE 1.05] * [tile_latency $slew]}]
    }
    return [mean $targets]
}

# Mean late arrival of the registers behind a tap
proc htree::tap_mean {tap} {
    return [mean [lmap pin [registers_behind [lindex $tap 1]] { get_property $pin arrival_max_rise }]]
}

# Each tap gets delay stages behind its tap buffer until the mean late
# arrival of its registers comes within half a stage of the target (from
# register_target). Stages go
# in right behind the tap buffer, whose load on the tree's net stays the same:
# the first is a tap cell that takes over the tree's root net, the others are
# delay cells before it. They stand beside the tap buffer. Returns a dict of
# tap to {stages mean target}.
proc htree::delay_taps {tree target} {
    variable tap_prefix
    set limit [setting CLOCK_DELAY_STAGES_MAX 24]
    # The taps meet at the tiles' target, or at the slowest tap where one
    # comes later than that.
    set means {}
    dict for {name tap} [dict get $tree taps] { dict set means $name [tap_mean $tap] }
    set target [tcl::mathfunc::max $target {*}[dict values $means]]
    set result {}
    dict for {name tap} [dict get $tree taps] {
        lassign $tap inst net x y
        set mean [dict get $means $name]
        set stages 0
        set step 0.0
        while {$stages < $limit && $mean + $step / 2.0 < $target} {
            set cell [setting [expr {$stages ? "CLOCK_DELAY_CELL" : "CLOCK_TAP_CELL"}]]
            set stage [add_buffer ${tap_prefix}${name}_stage_$stages $cell $x $y]
            set stage_net [add_net ${tap_prefix}${name}_stage_$stages]
            set driven [[out_pin $inst] getNet]
            [out_pin $inst] disconnect
            [out_pin $inst] connect $stage_net
            [in_pin $stage] connect $stage_net
            [out_pin $stage] connect $driven
            incr stages
            global_connect
            estimate_parasitics -placement
            set new_mean [tap_mean $tap]
            set step [expr {$new_mean - $mean}]
            set mean $new_mean
        }
        set_dont_touch [get_cells ${tap_prefix}${name}*]
        dict set result $name [list $stages $mean $target]
        puts [format "htree: tap %s: %d delay stage(s), registers at %.1f ps against %.1f" $name $stages $mean $target]
    }
    return $result
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# The tree's buffers and the tile clock pins: name, cell, location and late
# arrival at the slow corner. Two builds with the same tree give the same file.
proc htree::report {tree file} {
    set out [open $file w]
    puts $out "Designed clock tree of [setting CLOCK_PORT]: buffers and tile clock pins"
    puts $out "Late arrivals at the slow corner in ps, locations of the lower left corner in um"
    puts $out [format "%-28s %-22s %10s %10s %6s %9s %9s" name cell x y orient in_ps out_ps]
    foreach inst [dict get $tree buffers] {
        set box [$inst getBBox]
        puts $out [format "%-28s %-22s %10.3f %10.3f %6s %9.1f %9.1f" [$inst getName] [[$inst getMaster] getName] \
                       [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] \
                       [late [pin_name [in_pin $inst]]] [late [pin_name [out_pin $inst]]]]
    }
    foreach iterm [lsort -command {apply {{a b} { string compare [htree::pin_name $a] [htree::pin_name $b] }}} \
                       [dict get $tree pins]] {
        lassign [centre_of $iterm] x y
        set pin [get_pins [pin_name $iterm]]
        puts $out [format "%-28s %-22s %10.3f %10.3f %6s %9.1f %9s" [pin_name $iterm] \
                       [[[$iterm getInst] getMaster] getName] [microns $x] [microns $y] - \
                       [get_property $pin arrival_max_rise] [format "slew %.1f" [get_property $pin slew_max_rise]]]
    }
    close $out
}

# The taps: their buffers and delay stages, and where their registers arrive
proc htree::report_taps {tree delays file} {
    set out [open $file w]
    puts $out "Taps of the top's registers: late arrivals at the slow corner in ps"
    puts $out [format "%-12s %10s %7s %10s %10s %10s %10s %10s" tap registers stages tap_ps target_ps mean_ps earliest latest]
    dict for {name tap} [dict get $tree taps] {
        lassign $tap inst net
        set arrivals [lmap pin [registers_behind $net] { get_property $pin arrival_max_rise }]
        lassign [dict get $delays $name] stages - target
        puts $out [format "%-12s %10d %7d %10.1f %10.1f %10.1f %10.1f %10.1f" $name [llength $arrivals] $stages \
                       [late [pin_name [out_pin $inst]]] $target [mean $arrivals] \
                       [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    close $out
}
