# -----------------------------------------------------------------------------
# abstract.tcl : LEF and timing view of one level at one corner
# -----------------------------------------------------------------------------
# Run once per corner, each in its own session: with several corners loaded
# the fast view takes the slow clock-to-output.

source [file join [file dirname [info script]] common.tcl]

set corner    [setting VIEW_CORNER]
set stage     [setting VIEW_STAGE 4_place]
set lef_dir   [setting VIEW_LEF_DIR $level_dir/views]
set lib_dir   [setting VIEW_LIB_DIR $level_dir/views]
set top       [setting DESIGN_TOP]
file mkdir $lef_dir $lib_dir

# The top's blocks and SRAMs take their views of the same corner.
switch $corner {
    SS { set libs [concat [setting SLOW_LIB_FILES] [setting SLOW_MACRO_LIB_FILES none]] }
    TT { set libs [concat [setting TYPICAL_LIB_FILES] [setting TYPICAL_MACRO_LIB_FILES none]] }
    FF { set libs [concat [setting FAST_LIB_FILES] [setting FAST_MACRO_LIB_FILES none]] }
    default { error "abstract: unknown corner $corner" }
}

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEFS] { read_lef $lef }
foreach lef [setting MACRO_LEFS none] { if {$lef ne "none"} { read_lef $lef } }
foreach lib $libs { if {$lib ne "none"} { read_liberty $lib } }
read_db $level_dir/$stage.odb

# The view's arcs must not hold the driving cell of the level's own
# constraints. The tile's SDC leaves it out under CHU_TIMING_VIEW, the top's
# has no such switch, so set_driving_cell is held off while the SDC is read.
# Behind the tree the view takes the propagated clock and the extracted wires.
set ::env(CHU_TIMING_VIEW) 1
set ::env(SIGNOFF_MODE) [setting VIEW_MODE func]
set spef $level_dir/$stage.spef
if {[file exists $spef]} { set ::clock_tree_built 1 }
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [setting SDC_FILE]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source [setting RC_FILE]
if {[file exists $spef]} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner -cell_name $top $lib_dir/${top}_$corner.lib.part
file rename -force $lib_dir/${top}_$corner.lib.part $lib_dir/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $lef_dir/$top.lef.part
    file rename -force $lef_dir/$top.lef.part $lef_dir/$top.lef
}
