# -----------------------------------------------------------------------------
# floorplan_top.tcl : top outline, tiles, SRAM banks, rows and pins
# -----------------------------------------------------------------------------
# Sourced by floorplan.tcl for the level chu, after the netlist is linked.

set block [ord::get_db_block]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_near {value grid} { expr {round($value / $grid) * $grid} }

# Instances by master, numbered by the first number after a word in their name
proc numbered_instances {master_name word} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp "${word}\\D*(\\d+)" $name -> number]} {
            error "floorplan_top: no $word number in [$inst getName]"
        }
        dict lappend found $number $inst
    }
    return $found
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The die follows from the tile: four tile columns with channels of at most c
# and the edge margin m make the width, and the height is half of it, so the
# spine gets what the two tile rows leave. The tile's width excess was chosen
# for a spine of SPINE_HEIGHT, so the spine comes out close to it.
set tile_master [[ord::get_db] findMaster chu_tile]
set tile_w      [microns [$tile_master getWidth]]
set tile_h      [microns [$tile_master getHeight]]
set x_grid      0.432
set pitch       [snap_down [expr {$tile_w + $channel}] $x_grid]
set row_span    [expr {3 * $pitch + $tile_w}]
set die_w       [snap_up [expr {$row_span + 2 * $edge_margin}] [expr {4 * $row_height}]]
set die_h       [expr {$die_w / 2.0}]
set tile_x0     [snap_near [expr {($die_w - $row_span) / 2.0}] $x_grid]
set south_y     [snap_up $edge_margin $row_height]
set north_y     [snap_down [expr {$die_h - $edge_margin - $tile_h}] $row_height]
set spine_low   [expr {$south_y + $tile_h}]
set spine_high  $north_y
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
          $die_w $die_h $tile_w $tile_h [expr {$pitch - $tile_w}] [expr {$spine_high - $spine_low}]]

initialize_floorplan -site [setting SITE] \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source [setting TRACKS_FILE]

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# u_tile0 to u_tile3 form the north row from west to east and face the spine
# with their pin edge; u_tile4 to u_tile7 are mirrored about X below it.
set tiles [numbered_instances chu_tile tile]
if {[dict size $tiles] != 8} { error "floorplan_top: [dict size $tiles] tiles found, 8 expected" }
dict for {number insts} $tiles {
    set column [expr {$number % 4}]
    set x [expr {$tile_x0 + $column * $pitch}]
    if {$number < 4} {
        place_macro -macro_name [[lindex $insts 0] getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [[lindex $insts 0] getName] -location [list $x $south_y] -orientation MX -exact
    }
}

# -----------------------------------------------------------------------------
# SRAM banks
# -----------------------------------------------------------------------------
# Banks 0 to 3 fill the west half of the spine after the port registers, banks
# 4 to 7 the east half after the centre block. In a bank the second SRAM stands
# west and is mirrored about Y, so both pin edges face the bank's channel.
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_w      [microns [$sram_master getWidth]]
set sram_h      [microns [$sram_master getHeight]]
set bank_w      [expr {2 * $sram_w + [setting BANK_CHANNEL]}]
set centre_w    [setting CENTRE_WIDTH]
set west_w      [setting WEST_PORT_WIDTH]
set sram_y      [snap_near [expr {($spine_low + $spine_high - $sram_h) / 2.0}] 2.16]
set second_of   [setting SRAM_SECOND]

set banks [numbered_instances fakeram_256x128 bank]
if {[dict size $banks] != 8} { error "floorplan_top: [dict size $banks] banks found, 8 expected" }

set half_spans [list \
    [list [expr {$tile_x0 + $west_w}] [expr {$die_w / 2.0 - $centre_w / 2.0}]] \
    [list [expr {$die_w / 2.0 + $centre_w / 2.0}] [expr {$die_w - $tile_x0}]]]
dict for {number insts} $banks {
    set seconds [lmap inst $insts { string match $second_of [string map {\\ {}} [$inst getName]] }]
    if {[llength $insts] != 2 || [lsort $seconds] ne {0 1}} {
        error "floorplan_top: bank $number needs two SRAMs, one of them matching $second_of"
    }
    lassign [lindex $half_spans [expr {$number / 4}]] span_low span_high
    set gap [expr {($span_high - $span_low - 4 * $bank_w) / 4.0}]
    if {$gap < 0} { error "floorplan_top: banks do not fit their half of the spine" }
    set bank_x [snap_near [expr {$span_low + $gap / 2.0 + ($number % 4) * ($bank_w + $gap)}] $x_grid]
    foreach inst $insts {
        if {[string match $second_of [string map {\\ {}} [$inst getName]]]} {
            place_macro -macro_name [$inst getName] -location [list $bank_x $sram_y] -orientation MY -exact
        } else {
            set east_x [snap_near [expr {$bank_x + $sram_w + [setting BANK_CHANNEL]}] $x_grid]
            place_macro -macro_name [$inst getName] -location [list $east_x $sram_y] -orientation R0 -exact
        }
    }
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------
# Standard cells belong to the spine. Rows beside the tiles, in the channels and
# in the edge margins are removed, so that those areas hold no cells.
set row_low  [dbu [expr {$spine_low + [setting MACRO_ROW_HALO]}]]
set row_high [dbu [expr {$spine_high - [setting MACRO_ROW_HALO]}]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows outside the spine removed"

# -----------------------------------------------------------------------------
# West port region
# -----------------------------------------------------------------------------
# The hit port spends most of the cycle outside the die, so the head of its
# output queue and the logic of hit_ready must stand next to the pins, in the
# spine rows west of bank 0. Placement fills the group from the ports named
# here, because the scan swap rebuilds the flops. The ray port registers feed
# the beat decode in the same cycle and stay with it, since their inputs leave
# room for the crossing.
set west_region [odb::dbRegion_create $block west_ports]
odb::dbBox_create $west_region [dbu $core_margin] $row_low [dbu [expr {$tile_x0 + $west_w}]] $row_high
set west_group [odb::dbGroup_create $west_region west_ports]
odb::dbStringProperty_create $west_group ports {hit_*}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The clock enters at the middle of the north edge. Fill and reset pins share
# the north edge around it, rays and hits enter the west end of the spine, and
# the ring and test pins leave from the south edge.
proc group_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return $names
}

set middle [expr {0.016 + round(($die_w / 2.0 - 0.016) / 0.064) * 0.064}]
place_pin -pin_name [setting CLOCK_PORT] -layer M7 -location [list $middle $die_h] -force_to_die_boundary

set north_span [setting NORTH_PIN_SPAN]
set south_span [setting SOUTH_PIN_SPAN]
set north_low  [expr {$die_w / 2.0 - $north_span / 2.0}]
set north_high [expr {$die_w / 2.0 + $north_span / 2.0}]
set south_low  [expr {$die_w / 2.0 - $south_span / 2.0}]
set south_high [expr {$die_w / 2.0 + $south_span / 2.0}]
set_io_pin_constraint -region top:$north_low-$north_high    -pin_names [group_ports [setting NORTH_PORTS]]
set_io_pin_constraint -region left:$spine_low-$spine_high   -pin_names [group_ports [setting WEST_PORTS]]
set_io_pin_constraint -region bottom:$south_low-$south_high -pin_names [group_ports [setting SOUTH_PORTS]]
place_pins -hor_layers [setting PIN_HOR_LAYERS] -ver_layers [setting PIN_VER_LAYERS]

set die_w_top $die_w
set die_h_top $die_h
