# -----------------------------------------------------------------------------
# chu_tile.sdc : tile constraints for func, shift and capture
# -----------------------------------------------------------------------------
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists SIGNOFF_MODE]} { set mode $SIGNOFF_MODE }

set core_period   714.0
set test_period   10000.0
set period        [expr {$mode in {func flow} ? $core_period : $test_period}]

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# -----------------------------------------------------------------------------
# Test mode selection
# -----------------------------------------------------------------------------
# The tile's timing views leave scan enable and scan mode free, so that one view
# serves every mode of the top.
set timing_view [expr {[info exists ::env(CHU_TIMING_VIEW)] && $::env(CHU_TIMING_VIEW) eq "1"}]

if {$timing_view || $mode eq "flow"} {
    # Timing views and the layout's flow mode leave scan enable and scan mode
    # free, so that repair also sees the shift paths' hold.
} elseif {$mode eq "func"} {
    # Functional mode: scan enable and scan mode are both held low.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: scan enable and scan mode are both held high.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Capture mode: scan mode high, scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Timing views are written without the driving cell, which would otherwise be
# counted into every arc of the view.
set driver_cell BUFx4_ASAP7_75t_L
set port_load   5.0
if {!$timing_view} {
    set_driving_cell -lib_cell $driver_cell -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Segment, result and counter interface (clk)
# -----------------------------------------------------------------------------
# The tile owns half of the cycle on every link to the top; the top's register
# and the wire across the spine take the other half.
set link_share 0.5
set link_delay [expr {$mode in {func flow} ? $link_share * $core_period : 0.4 * $test_period}]

set link_inputs  [get_ports {rst_n seg_valid seg_points[*] seg_index[*] seg_slot[*] seg_ray[*] cfg_patch_scale[*]}]
set link_outputs [get_ports {seg_credit res_valid res_data[*] cnt_culled cnt_refined}]

set_input_delay  {*}$outside -max $link_delay $link_inputs
set_input_delay  {*}$outside -min 0.0         $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0.0         $link_outputs

# -----------------------------------------------------------------------------
# Test interface (clk)
# -----------------------------------------------------------------------------
set test_delay [expr {($mode eq "flow" ? 0.1 : 0.4) * $period}]

set test_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $test_delay $test_inputs
set_input_delay  {*}$outside -min 0.0         $test_inputs
set_output_delay {*}$outside -max $test_delay $test_outputs
set_output_delay {*}$outside -min 0.0         $test_outputs
