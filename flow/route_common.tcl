# -----------------------------------------------------------------------------
# route_common.tcl : corners and helpers from the clock tree on
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set ::flow_dir [file dirname [info script]]

# -----------------------------------------------------------------------------
# Slow and fast corners
# -----------------------------------------------------------------------------
# From the clock tree on, repair sees the slow and the fast corner at once. The
# SRAM's typical view stands in both, with the SDC's wider derate.
# Behind the clock tree the clocks are propagated, and the SDC is read with the
# tree built, so that port budgets count from the tree's mean arrival.
proc open_stage_corners {stage {tree_built 0}} {
    define_corners slow fast
    read_lef [setting TECH_LEF]
    foreach lef [setting SC_LEFS] { read_lef $lef }
    foreach lef [setting MACRO_LEFS none] { if {$lef ne "none"} { read_lef $lef } }
    foreach lib [setting SLOW_LIB_FILES] { read_liberty -corner slow $lib }
    foreach lib [setting SLOW_MACRO_LIB_FILES none] { if {$lib ne "none"} { read_liberty -corner slow $lib } }
    foreach lib [setting FAST_LIB_FILES] { read_liberty -corner fast $lib }
    foreach lib [setting FAST_MACRO_LIB_FILES none] { if {$lib ne "none"} { read_liberty -corner fast $lib } }
    read_db $::level_dir/$stage.odb
    if {$tree_built} { set ::clock_tree_built 1 }
    read_flow_constraints
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

# The flow mode of the SDC leaves the test ports free at the core period.
proc read_flow_constraints {} {
    set ::env(SIGNOFF_MODE) flow
    set_dont_use [setting DONT_USE_CELLS]
    read_sdc [setting SDC_FILE]
    source [file join $::flow_dir flow_constraints.tcl]
    source [setting RC_FILE]
    set_wire_rc -clock -layer M5
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# The platform bars the HB delay cells with its *xp* pattern. They are freed
# for hold repair alone, where one delay cell replaces a string of buffers.
proc repair_hold {margin} {
    unset_dont_use [setting HOLD_CELLS]
    repair_timing -hold -hold_margin $margin
    set_dont_use [setting DONT_USE_CELLS]
}

# -----------------------------------------------------------------------------
# Routing layers and capacity
# -----------------------------------------------------------------------------
# Clock nets may keep to the upper layers of the signal range.
proc clock_routing_layers {} {
    return [setting CLOCK_MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]]-[setting MAX_ROUTING_LAYER]
}

proc set_layer_adjustments {} {
    set layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    set_routing_layers -signal $layers
    set_routing_layers -clock  [clock_routing_layers]
    set_global_routing_layer_adjustment $layers [setting GROUTE_ADJUSTMENT]
}

# -----------------------------------------------------------------------------
# Areas and metrics
# -----------------------------------------------------------------------------
# Utilization counts cells and taps over the rows, fillers excluded.
proc cell_summary {} {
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
        if {[string match FILLER* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
        set cell_um2 [expr {$cell_um2 + $area}]
        if {![string match TAPCELL* [$master getName]]} { incr cells }
    }
    return [dict create cells $cells cell_um2 [format %.1f $cell_um2] macro_um2 [format %.1f $macro_um2] \
                utilization [format %.4f [expr {$cell_um2 / $row_um2}]]]
}

proc slack_figures {} {
    return [list \
        wns_ps  [format %.1f [sta::worst_slack -max]] \
        tns_ps  [format %.1f [sta::total_negative_slack -max]] \
        hold_ps [format %.1f [sta::worst_slack -min]]]
}

proc stage_reports {stage} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $::report_dir/${stage}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $::report_dir/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.rpt
    report_clock_skew -digits 1 > $::report_dir/${stage}_skew.rpt
}

# -----------------------------------------------------------------------------
# Route reports
# -----------------------------------------------------------------------------
# Overflow in tracks over the adjusted capacity, and over all the tracks of an
# edge, summed over the congested edges of a congestion report. The report
# gives the adjusted capacity, which keeps the adjustment's share in reserve
# for the detailed router. A missing report means that nothing overflowed.
proc congestion_overflow {file adjustment} {
    if {![file exists $file]} { return {0 0} }
    set report [open $file]
    set adjusted 0
    set physical 0
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
        incr adjusted [expr {$usage - $capacity}]
        set tracks [expr {int(ceil($capacity / (1.0 - $adjustment) - 1e-6))}]
        if {$usage > $tracks} { incr physical [expr {$usage - $tracks}] }
    }
    close $report
    return [list $adjusted $physical]
}

# Violations in a router DRC report, one 'violation type' line each
proc drc_count {file} {
    if {![file exists $file]} { error "drc_count: no report $file" }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}
