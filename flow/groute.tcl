# -----------------------------------------------------------------------------
# groute.tcl : global route and congestion report
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set from_stage [setting GROUTE_FROM 4_place]
open_stage $from_stage

# -----------------------------------------------------------------------------
# Layers and capacity
# -----------------------------------------------------------------------------
set layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_routing_layers -signal $layers
set_routing_layers -clock  $layers
set_global_routing_layer_adjustment $layers [setting GROUTE_ADJUSTMENT]

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Congestion is allowed, so that a crowded first route still ends with its
# overflow map rather than stopping.
global_route -allow_congestion -verbose \
    -congestion_iterations [setting GROUTE_ITERATIONS] \
    -congestion_report_file $report_dir/groute_congestion.rpt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/groute_setup_paths.rpt

# Overflow in tracks, summed over the congested edges of the report
set report [open $report_dir/groute_congestion.rpt]
set overflow 0
foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] { incr overflow $tracks }
close $report

write_metrics groute [list \
    wns_ps   [format %.1f [sta::worst_slack -max]] \
    tns_ps   [format %.1f [sta::total_negative_slack -max]] \
    hold_ps  [format %.1f [sta::worst_slack -min]] \
    overflow $overflow]

write_guides $level_dir/5_groute.guide
save_stage 5_groute
