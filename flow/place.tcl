# -----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair and legalization
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set density [setting PLACE_DENSITY]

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

global_placement -incremental -timing_driven -density $density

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

# Utilization counts cells and taps over the rows, which at the top cover the
# spine only.
set block [ord::get_db_block]
set row_um2 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_um2 [expr {$row_um2 + [microns [$box dx]] * [microns [$box dy]]}]
}
set std_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr cells }
}

write_metrics place [list \
    wns_ps       [format %.1f [sta::worst_slack -max]] \
    tns_ps       [format %.1f [sta::total_negative_slack -max]] \
    hold_ps      [format %.1f [sta::worst_slack -min]] \
    cells        $cells \
    cell_um2     [format %.1f $std_area] \
    macro_um2    [format %.1f $macro_area] \
    utilization  [format %.4f [expr {$std_area / $row_um2}]]]

puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
save_stage 4_place
