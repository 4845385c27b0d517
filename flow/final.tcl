# -----------------------------------------------------------------------------
# final.tcl : repair on extracted wires, fill, checks and hand-off files
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]
source [setting ROUTE_HOOKS]

open_stage_corners 6_route 1
tool_design_options
set_layer_adjustments
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# Port registers on late clock leaves move one level up the tree first, so that
# the repair sees their new arrivals. The last violations are then mended on
# the routed database, round by round, with each round routed and extracted
# again.
source [file join [file dirname [info script]] port_clock_lift.tcl]
tool_routed_repair
source [file join [file dirname [info script]] vt_swap.tcl]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Route and wiring checks
# -----------------------------------------------------------------------------
drt::check_drc -output_file $report_dir/final_drc.rpt
set violations [drc_count $report_dir/final_drc.rpt]
set faults [tool_wiring_faults]

# -----------------------------------------------------------------------------
# Parasitics and timing at both corners
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $level_dir/7_final.spef.part
file rename -force $level_dir/7_final.spef.part $level_dir/7_final.spef

stage_reports final
report_clock_min_period > $report_dir/final_period.rpt
write_metrics final [concat [slack_figures] [cell_summary] [clock_figures] \
                         [list drc_count $violations wiring_faults $faults]]
puts "final: [slack_figures], $violations violations, $faults wiring faults"

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
set physical [lsort -unique [lmap inst [instances_of [concat TAPCELL* [setting FILL_CELLS]]] {
    [$inst getMaster] getName }]]
write_verilog -remove_cells $physical $level_dir/7_final.v.part
file rename -force $level_dir/7_final.v.part $level_dir/7_final.v

save_stage 7_final

# The functional netlist leaves out the scan outputs, which the RTL ties low;
# the equivalence proof compares functional mode only.
foreach bterm [$block getBTerms] {
    if {[string match "[setting SCAN_OUT_PORT]\\\[*" [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical $level_dir/7_final_func.v.part
file rename -force $level_dir/7_final_func.v.part $level_dir/7_final_func.v
