# -----------------------------------------------------------------------------
# place_hook.tcl : router options for timing repair at placement
# -----------------------------------------------------------------------------
# Sourced by flow/place.tcl before the timing-driven placement, with
# spare_rows set where cells fill under half of the rows.

# Repair pays up to ten percent of area for each percent of period there.
if {$spare_rows} {
    set_opt_config -area_per_period 10
}

# No cures of wires that switching neighbours could throw (see
# tools/route_hooks.tcl).
set_signoff_parts -noise_cures 0
