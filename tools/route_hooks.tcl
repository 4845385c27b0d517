# -----------------------------------------------------------------------------
# route_hooks.tcl : router options of its own, by stage
# -----------------------------------------------------------------------------
# Sourced by flow/cts.tcl, flow/route.tcl and flow/final.tcl. Each proc holds a
# command or option that only this router has.

# Skew bound of the tree builder, which would otherwise spend skew on timing
proc tool_cts_options {} {
    return [list -max_skew [setting CTS_MAX_SKEW]]
}

# Estimates that foretell extraction, while the clock trees are built and
# balanced; the flow's layer values come back when the constraints are read
proc tool_cts_estimates {} {
    set_extraction_rules_file [setting RCX_RULES]
    estimate_parasitics -placement
}

# Layers that the designed clock tree's nets keep to, in estimates and routing
proc tool_clock_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# Rounds of repair on extracted wires, each routed again and undone if worse
proc tool_routed_repair {} {
    unset_dont_use [setting HOLD_CELLS]
    repair_routed_timing -rounds [setting ECO_ROUNDS] \
        -setup_margin [setting SETUP_MARGIN] -hold_margin [setting ECO_HOLD_MARGIN] \
        -extract_args [list -ext_model_file [setting RCX_RULES]]
    set_dont_use [setting DONT_USE_CELLS]
}

# Opens, shorts and dead ends by metal alone
proc tool_wiring_faults {} {
    return [check_wiring]
}

# The router's own cures of wires that switching neighbours could throw buffer
# every net into or over a hardened block, which no limit of the sign-off asks
# for: at the top they took 39,000 buffers at the global route, and column
# buses of 20 repeaters. Called on each stage's database.
proc tool_design_options {} {
    set_signoff_parts -noise_cures 0
}
