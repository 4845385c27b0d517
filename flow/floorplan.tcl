# -----------------------------------------------------------------------------
# floorplan.tcl : outline, rows, pins, macros and taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $level_dir/synth.v
link_design [setting DESIGN_TOP]

set block        [ord::get_db_block]
set site_width   0.054
set row_height   0.270
set m5_pitch     0.048
set m5_offset    0.012
set utilization  [setting CORE_UTILIZATION]
set core_margin  [setting CORE_MARGIN]
set spine        [setting SPINE_HEIGHT]
set channel      [setting TILE_CHANNEL]
set edge_margin  [setting EDGE_MARGIN]

proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# -----------------------------------------------------------------------------
# Area of the scan netlist
# -----------------------------------------------------------------------------
# Flops become scan flops after this stage, so the outline is sized for the
# swapped netlist.
set scan_twin {}
foreach from [setting SCAN_FROM] to [setting SCAN_TO] { dict set scan_twin $from $to }

set logic_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour]
        && [dict exists $scan_twin $base]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
        set area [master_area $twin]
        incr flop_count
    }
    set logic_area [expr {$logic_area + $area}]
}
puts [format "floorplan: scan netlist %.1f um2 of cells, %d flops, %.1f um2 of macros" \
          $logic_area $flop_count $macro_area]

# -----------------------------------------------------------------------------
# Tile outline
# -----------------------------------------------------------------------------
# The core holds the scan netlist at the target utilization. Its width exceeds
# its height by k = (2S - 3c + 2m) / 4, which makes the die of four tile columns
# and two rows around the spine exactly twice as wide as it is high.
proc tile_outline {} {
    global logic_area utilization core_margin spine channel edge_margin
    global site_width row_height

    # After RTL freeze the outline is sized from the frozen cell area
    # (specification, section 8.4.1), not from this synthesis.
    set sized_area $logic_area
    if {[setting FROZEN_CELL_AREA none] ne "none"} { set sized_area [setting FROZEN_CELL_AREA] }
    set core_area [expr {$sized_area / $utilization}]
    set excess    [expr {(2.0 * $spine - 3.0 * $channel + 2.0 * $edge_margin) / 4.0}]
    set core_h    [expr {(-$excess + sqrt($excess * $excess + 4.0 * $core_area)) / 2.0}]
    set core_h    [snap_up $core_h $row_height]
    set core_w    [snap_up [expr {$core_area / $core_h}] [expr {8 * $site_width}]]
    set die_w     [expr {$core_w + 2 * $core_margin}]
    set die_h     [expr {$core_h + 2 * $core_margin}]
    puts [format "floorplan: tile die %.3f x %.3f um, core %.3f x %.3f um, width excess %.2f um" \
              $die_w $die_h $core_w $core_h $excess]

    initialize_floorplan -site [setting SITE] \
        -die_area  [list 0 0 $die_w $die_h] \
        -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
    source [setting TRACKS_FILE]
    return [list $die_w $die_h]
}

# -----------------------------------------------------------------------------
# Tile pins
# -----------------------------------------------------------------------------
# Every signal pin is on the spine-facing edge on M5, the clock at its middle,
# inputs of the segment link west of the clock and results and test ports east
# of it, each bus in bit order.
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $pattern} {
                lappend bits [list 0 $name]
            } elseif {[string first "$pattern\[" $name] == 0 \
                      && [scan [string range $name [string length $pattern] end] {[%d]} bit] == 1} {
                lappend bits [list $bit $name]
            }
        }
        foreach pair [lsort -integer -index 0 $bits] { lappend found [lindex $pair 1] }
    }
    return $found
}

proc spread_pins {names from to y layer} {
    global m5_pitch m5_offset
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc tile_pins {die_w die_h} {
    global m5_pitch m5_offset
    set layer [setting PIN_LAYER]
    set clock [setting CLOCK_PORT]
    set west  [ports_of [setting PIN_ORDER_WEST]]
    set east  [ports_of [setting PIN_ORDER_EAST]]
    set y     [expr {[setting PIN_EDGE] eq "bottom" ? 0.0 : $die_h}]
    set mid   [expr {$m5_offset + round(($die_w / 2 - $m5_offset) / $m5_pitch) * $m5_pitch}]
    set keep  [setting PIN_CLOCK_GAP]
    set end   [setting PIN_END_GAP]

    place_pin -pin_name $clock -layer $layer -location [list $mid $y] -force_to_die_boundary
    spread_pins $west $end [expr {$mid - $keep}] $y $layer
    spread_pins $east [expr {$mid + $keep}] [expr {$die_w - $end}] $y $layer

    set placed [expr {[llength $west] + [llength $east] + 1}]
    set total  [llength [[ord::get_db_block] getBTerms]]
    if {$placed != $total} { error "tile_pins: $placed of $total ports placed; PIN_ORDER_WEST and PIN_ORDER_EAST miss some" }
}

# -----------------------------------------------------------------------------
# Outline, pins and taps
# -----------------------------------------------------------------------------
if {$level eq "chu_tile"} {
    lassign [tile_outline] die_w die_h
    tile_pins $die_w $die_h
} else {
    source [file join [file dirname [info script]] floorplan_top.tcl]
}

tapcell -distance [setting TAP_DISTANCE] \
    -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
    -halo_width_x [setting MACRO_ROW_HALO 2] -halo_width_y [setting MACRO_ROW_HALO 2]

set row_um2 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_um2 [expr {$row_um2 + [microns [$box dx]] * [microns [$box dy]]}]
}
write_metrics floorplan [list \
    die_um       [format "%.3f %.3f" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]] \
    row_um2      [format %.1f $row_um2] \
    cells_um2    [format %.1f $logic_area] \
    flops        $flop_count \
    utilization  [format %.4f [expr {$logic_area / $row_um2}]]]

save_stage 1_floorplan
