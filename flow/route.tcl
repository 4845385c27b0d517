# -----------------------------------------------------------------------------
# route.tcl : global route, repair on its wires, detailed route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
source [setting ROUTE_HOOKS]

open_stage_corners 5_cts 1
tool_design_options
set_layer_adjustments

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
global_route -allow_congestion -verbose \
    -congestion_iterations [setting GROUTE_ITERATIONS] \
    -congestion_report_file $report_dir/route_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on global-route wires
# -----------------------------------------------------------------------------
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_hold [setting HOLD_MARGIN]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
stage_reports groute
set groute_figures [slack_figures]
puts "route: global route [slack_figures]"

# Detailed routing starts only where every gcell edge has the tracks that its
# wires need. Use of the adjustment's reserve at a few edges is reported, and
# left to the detailed router.
lassign [congestion_overflow $report_dir/route_congestion_repaired.rpt [setting GROUTE_ADJUSTMENT]] \
    overflow short
puts "route: $overflow tracks into the reserve, $short tracks short"
if {$short > 0} {
    write_metrics route [concat [slack_figures] [list overflow $overflow short_tracks $short]]
    error "route: $short tracks short at the global route, detailed routing not started"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drc_count $report_dir/route_drc.rpt]

write_metrics route [concat $groute_figures [list overflow $overflow short_tracks $short drc_count $violations] \
                         [cell_summary]]
puts "route: $violations violations after detailed routing"
save_stage 6_route
