# -----------------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clock taps and repair at two corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] clock_htree.tcl]
source [setting ROUTE_HOOKS]

open_stage_corners 4_place
tool_design_options
set block [ord::get_db_block]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
if {[setting CLOCK_MIN_ROUTING_LAYER none] ne "none"} {
    set_routing_layers -clock [clock_routing_layers]
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from the bank registers. Their clock pins leave the tree here and join
# the register tree after it is built.
set srams [detach_macro_clocks [setting SRAM_CLOCK_PIN clk] [setting SRAM_MASTERS none]]

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Synthesis leaves the smallest clock gate, which sits in series with every
# gated register. Where a level names another, each gate takes it.
set gate_cell [setting CLOCK_GATE_CELL none]
if {$gate_cell ne "none"} {
    foreach inst [instances_of ICG*] { replace_cell [$inst getName] $gate_cell }
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# A level that holds tiles (CLOCK_TILE_MASTER) gets the designed trunk and
# H-tree of flow/clock_htree.tcl to the tile clock pins, at computed places;
# its own registers and gates move to the tree's taps, and the tree builder
# builds below the taps alone. A level without tiles gets the tree builder's
# tree from the clock ports.
set cts_options [list \
    -root_buf [setting CTS_ROOT_BUFFER] \
    -buf_list [setting CTS_BUFFERS] \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
    -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] \
    {*}[tool_cts_options]]
set designed [expr {[llength [instances_of [setting CLOCK_TILE_MASTER none]]] > 0}]
if {$designed} {
    set tree [htree::build]
    htree::protect $tree

    # The trees are built and balanced on estimates that foretell extraction.
    # The top's registers are to arrive at the tile pins' arrival plus the
    # tiles' internal latency, on the same estimates. The nets behind clock
    # gates get their trees first, so that the taps' trees, built next,
    # balance each gated branch with the time behind its gate.
    tool_cts_estimates
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [htree::register_target $tree]
    set other_clocks [htree::other_clock_nets]
    set gated [htree::gated_nets [concat [htree::tap_nets $tree] $other_clocks]]
    puts "cts: [llength $gated] gated nets, then [llength [htree::tap_nets $tree]] tap net(s)\
          and [llength $other_clocks] other clock net(s)"
    clock_tree_synthesis -clk_nets $gated {*}$cts_options
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    clock_tree_synthesis -clk_nets [concat [htree::tap_nets $tree] $other_clocks] {*}$cts_options
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # The taps wait for the tiles' internal flops, and the SRAMs join the
    # trees. The constraints below bring the flow's own estimates back for
    # repair.
    set tap_delays [htree::delay_taps $tree $target]
    attach_macro_clocks $srams [setting SRAM_CLOCK_PIN clk] [setting SRAM_CLOCK_LEAD 40.0]
} else {
    clock_tree_synthesis {*}$cts_options
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    attach_macro_clocks $srams [setting SRAM_CLOCK_PIN clk] [setting SRAM_CLOCK_LEAD 40.0]
}

# -----------------------------------------------------------------------------
# Scan chains by leaf
# -----------------------------------------------------------------------------
if {[setting SCAN_REORDER none] eq "leaf"} {
    source [file join [file dirname [info script]] scan_reorder.tcl]
}

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_hold [setting HOLD_MARGIN]
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
stage_reports cts
report_macro_clocks $srams [setting SRAM_CLOCK_PIN clk] $report_dir/cts_sram_clocks.rpt
if {$designed} {
    htree::report $tree $report_dir/cts_htree.rpt
    htree::report_taps $tree $tap_delays $report_dir/cts_taps.rpt
}

write_metrics cts [concat [slack_figures] [cell_summary] [clock_figures]]
puts "cts: [slack_figures]"
save_stage 5_cts
