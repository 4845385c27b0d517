# -----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair and legalization
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set density [setting PLACE_DENSITY]

# Utilization counts cells and taps over the rows, which at the top cover the
# spine only.
proc area_summary {} {
    set block [ord::get_db_block]
    set row_um2 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_um2 [expr {$row_um2 + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set cell_um2  0.0
    set macro_um2 0.0
    set cells     0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_um2 [expr {$macro_um2 + $area}]
            continue
        }
        set cell_um2 [expr {$cell_um2 + $area}]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr cells }
    }
    return [dict create cells $cells cell_um2 $cell_um2 macro_um2 $macro_um2 \
                utilization [expr {$cell_um2 / $row_um2}]]
}

# -----------------------------------------------------------------------------
# West port cells
# -----------------------------------------------------------------------------
# The top's floorplan names the ports of its west region. The cells on paths
# from these inputs up to the first registers, and from the last registers to
# these outputs, join the region's group, so that a gate which also takes
# inputs from the centre can't pull the port's logic out of the region.
set block      [ord::get_db_block]
set west_group [$block findGroup west_ports]
set port_cells {}
if {$west_group ne "NULL"} {
    set ports   [[odb::dbStringProperty_find $west_group ports] getValue]
    set inputs  [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -flat -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -flat -only_cells]
    }
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} continue
        $west_group addInst $inst
        lappend port_cells [$inst getName]
    }
    puts "place: [llength $port_cells] cells of $ports in the west region"
}

# Buffers that placement and repair put on a net take the group of the cell
# they serve, and legalization would then pull them into the region from
# wherever the wire needs them. Only the port cells stay in the group.
proc keep_port_cells {group names} {
    if {$group eq "NULL"} return
    foreach inst [$group getInsts] {
        if {[lsearch -exact $names [$inst getName]] < 0} { $group removeInst $inst }
    }
}

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------
# The chains follow the places of this first, wire-driven placement, then the
# design is placed again from there with timing.
global_placement -density $density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Every switching port gets a buffer of its own. buffer_ports passes over ports
# under case analysis, so scan mode gets its buffer here; scan enable has its tree.
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER]
foreach name [setting CASE_PORT_BUFFERS] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    insert_buffer -buffer_cell [setting PORT_BUFFER] -net $name \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# -----------------------------------------------------------------------------
# Price of area
# -----------------------------------------------------------------------------
# Where cells fill under half of the rows, as in the top's spine, free area is
# plenty, and repair may pay more area for each ps of slack than its default
# price, which stopped it with slack still missing. The repair option for this
# is the tool's own, so it stands in the tool layer's hook.
set spare_rows [expr {[dict get [area_summary] utilization] < 0.5}]
source [setting PLACE_HOOK]

global_placement -incremental -timing_driven -density $density
keep_port_cells $west_group $port_cells

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
if {[setting PLACE_REPAIR] eq "timing"} {
    repair_timing -setup
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
keep_port_cells $west_group $port_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------
estimate_parasitics -placement
source [file join [file dirname [info script]] vt_cap.tcl]

# -----------------------------------------------------------------------------
# Reports at the slow corner
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area > $report_dir/place_area.rpt

set areas [area_summary]

write_metrics place [list \
    wns_ps       [format %.1f [sta::worst_slack -max]] \
    tns_ps       [format %.1f [sta::total_negative_slack -max]] \
    hold_ps      [format %.1f [sta::worst_slack -min]] \
    cells        [dict get $areas cells] \
    cell_um2     [format %.1f [dict get $areas cell_um2]] \
    macro_um2    [format %.1f [dict get $areas macro_um2]] \
    utilization  [format %.4f [dict get $areas utilization]]]

puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
save_stage 4_place
