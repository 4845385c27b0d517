# -----------------------------------------------------------------------------
# abstract.tcl : tile LEF and timing view of one corner
# -----------------------------------------------------------------------------
# Run once per corner, each in its own session: with several corners loaded
# the fast view takes the slow clock-to-output.

source [file join [file dirname [info script]] common.tcl]

set corner    [setting VIEW_CORNER]
set stage     [setting VIEW_STAGE 4_place]
set view_dir  $level_dir/views
set top       [setting DESIGN_TOP]
file mkdir $view_dir

switch $corner {
    SS { set libs [setting SLOW_LIB_FILES] }
    TT { set libs [setting TYPICAL_LIB_FILES] }
    FF { set libs [setting FAST_LIB_FILES] }
    default { error "abstract: unknown corner $corner" }
}

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEFS] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $level_dir/$stage.odb

# The view's arcs must not hold the driving cell of the tile's own constraints,
# so the SDC is read with the drivers left out. Behind the tree the view takes
# the propagated clock and the extracted wires.
set ::env(CHU_TIMING_VIEW) 1
set spef $level_dir/$stage.spef
if {[file exists $spef]} { set ::clock_tree_built 1 }
read_sdc [setting SDC_FILE]
source [setting RC_FILE]
if {[file exists $spef]} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib.part
file rename -force $view_dir/${top}_$corner.lib.part $view_dir/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef.part
    file rename -force $view_dir/$top.lef.part $view_dir/$top.lef
}
