# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top        [setting DESIGN_TOP]
set out_dir    [setting LEVEL_DIR]
set sdc_file   [setting SDC_FILE]
set rtl_files  [setting RTL_FILES]
set cell_libs  [setting SLOW_LIB_FILES]
set macro_libs [setting SLOW_MACRO_LIB_FILES none]
set blackboxes [setting SYNTH_BLACKBOXES none]
set threads    [setting THREADS 4]
set leak_price [setting SYNTH_LEAK_PRICE 0.04]

set_thread_count $threads

# Libraries
# Standard cells first, since the first file sets the time unit (ps); macros last.
read_liberty {*}$cell_libs
if {$macro_libs ne "none"} { read_liberty {*}$macro_libs }
read_lef [setting TECH_LEF] {*}[setting SC_LEFS]
if {[setting MACRO_LEFS none] ne "none"} { read_lef {*}[setting MACRO_LEFS] }

# Cell choice
# The platform's bars (xp and x1p sizes, scan and gate cells), DFFHQx4 because it has
# no scan twin, and the full and half adder cells, which are slow at SS in this kit.
set_dont_use [setting DONT_USE_CELLS]

# Sources
set rtl_options {}
if {$blackboxes ne "none"} {
    foreach box $blackboxes { lappend rtl_options -blackbox $box }
}
read_rtl -top $top -ignore_assertions -undefined fixed {*}$rtl_options {*}$rtl_files

# Registers
# Keep every register of the source under its own name, so that the RTL check and
# the equivalence proof pair registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Layout estimate
set_layout_estimate -figures [list leak_price $leak_price]

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results            > $out_dir/synth_results.rpt
report_cell_usage -flat   > $out_dir/synth_cells.rpt
report_estimate           > $out_dir/synth_estimate.rpt
report_checks -path_count 4 > $out_dir/synth_paths.rpt
write_register_record -flat $out_dir/synth_registers.tsv
