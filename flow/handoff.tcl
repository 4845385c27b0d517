# -----------------------------------------------------------------------------
# handoff.tcl : supply netlist and mode constraints of a final level
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]

set top         [setting DESIGN_TOP]
set netlist_dir [setting HANDOFF_NETLIST_DIR]
set sdc_dir     [setting HANDOFF_SDC_DIR]
file mkdir $netlist_dir $sdc_dir

# -----------------------------------------------------------------------------
# Final database at the slow and fast corners
# -----------------------------------------------------------------------------
# The stage opens as the flow opens it; the flow mode's constraints are
# dropped when the first mode below is made.
open_stage_corners 7_final 1
read_spef $level_dir/7_final.spef

# -----------------------------------------------------------------------------
# Netlist with supply pins
# -----------------------------------------------------------------------------
# The same cells as the final netlist, which leaves out taps and fill.
set physical [lsort -unique [lmap inst [instances_of [concat TAPCELL* [setting FILL_CELLS]]] {
    [$inst getMaster] getName }]]
write_verilog -include_pwr_gnd -remove_cells $physical $netlist_dir/$top.pg.v.part
file rename -force $netlist_dir/$top.pg.v.part $netlist_dir/$top.pg.v

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------
# Each mode is read with the tree built, as sign-off reads it, so each port
# budget names the register nearest the mean clock arrival at both corners.
set ::clock_tree_built 1
foreach mode [setting HANDOFF_MODES] {
    set ::env(SIGNOFF_MODE) $mode
    set_mode $mode
    read_sdc [setting SDC_FILE]
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $sdc_dir/${top}_$mode.sdc.part
    file rename -force $sdc_dir/${top}_$mode.sdc.part $sdc_dir/${top}_$mode.sdc
}
