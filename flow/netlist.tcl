# -----------------------------------------------------------------------------
# netlist.tcl : netlists of the placed design
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEFS] { read_lef $lef }
foreach lef [setting MACRO_LEFS none] { if {$lef ne "none"} { read_lef $lef } }
read_db $level_dir/4_place.odb

set physical [lmap inst [instances_of {TAPCELL* FILLER* DECAP*}] { [$inst getMaster] getName }]
set physical [lsort -unique $physical]

# -----------------------------------------------------------------------------
# Placed netlist
# -----------------------------------------------------------------------------
write_verilog -remove_cells $physical $level_dir/4_place.v.part
file rename -force $level_dir/4_place.v.part $level_dir/4_place.v

# -----------------------------------------------------------------------------
# Functional netlist
# -----------------------------------------------------------------------------
# The scan outputs leave the port list, since the RTL ties them low and the
# equivalence proof compares functional mode only. Their nets stay as wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "[setting SCAN_OUT_PORT]\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $level_dir/4_place_func.v.part
file rename -force $level_dir/4_place_func.v.part $level_dir/4_place_func.v
