# -----------------------------------------------------------------------------
# flow_constraints.tcl : layout-only exceptions of the flow mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# scan_en and scan_mode are held constant in func and switch only on the 10 ns
# test clock in shift and capture, where sign-off times them in full. Their
# setup at the core period is no path of any mode, so the flow mode keeps only
# their hold.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
