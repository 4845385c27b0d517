# -----------------------------------------------------------------------------
# chu.sdc : top constraints for func, shift and capture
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
set ring_period   10000.0
set test_period   10000.0
set period        [expr {$mode in {func flow} ? $core_period : $test_period}]

# -----------------------------------------------------------------------------
# Clocks clk and ring_clk
# -----------------------------------------------------------------------------
create_clock -name clk      -period $period      [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25.0 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk ring_clk}]

# -----------------------------------------------------------------------------
# Test mode selection
# -----------------------------------------------------------------------------
if {$mode eq "flow"} {
    # Layout mode: scan enable and scan mode are left free at the core period,
    # so that repair sees the shift paths' hold as well as the functional paths.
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

# The SRAM has a typical view only, which stands for every corner with twice
# the derate of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# The SRAM's typical view sets no transition limit on its inputs, and a bank's
# write data once reached its SRAM with 1.1 ns of slew. Since the SDC can bound
# no single pin, every net of the top is held to the cells' own limit of 320
# ps, which the SRAM pins then share. A limit of 227 ps, the view's largest
# characterized input transition, cost 12,000 buffers and 110 ps of setup.
set_max_transition 320.0 [current_design]

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Functional budgets apply in func and in the layout's flow mode; in shift and capture every port gets 40% of
# the test clock.
proc port_budget {ports outside func_delay} {
    global mode test_period
    set delay [expr {$mode in {func flow} ? $func_delay : 0.4 * $test_period}]
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $delay $inputs
        set_input_delay  {*}$outside -min 0.0    $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.0    $outputs
    }
}

# -----------------------------------------------------------------------------
# L1 fill interface (clk, north edge)
# -----------------------------------------------------------------------------
port_budget {fill_valid fill_ready fill_data[*] fill_first fill_last fill_start[*] fill_count[*] fill_base[*]} \
    $core_outside 320.0

# -----------------------------------------------------------------------------
# Ray and candidate interface (clk, west edge)
# -----------------------------------------------------------------------------
port_budget {ray_valid ray_ready ray_head ray_last ray_data[*]} $core_outside 285.0

# -----------------------------------------------------------------------------
# Hit interface (clk, west edge)
# -----------------------------------------------------------------------------
port_budget {hit_valid hit_ready hit_data[*]} $core_outside 355.0

# -----------------------------------------------------------------------------
# Register ring interface (ring_clk, south edge)
# -----------------------------------------------------------------------------
set ring_delay   [expr {0.4 * $ring_period}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max $ring_delay $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0         $ring_inputs
set_output_delay {*}$ring_outside -max $ring_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0.0         $ring_outputs

# -----------------------------------------------------------------------------
# Test interface (clk and ring_clk, south edge)
# -----------------------------------------------------------------------------
# Chain 40 runs on ring_clk, every other chain on clk; each port gets 40% of
# its clock in every mode, the layout's flow mode too, since func times the
# scan inputs into the chains' first flops at the core period.
set scan_clk_delay  [expr {0.4 * $period}]
set scan_ring_delay [expr {0.4 * $ring_period}]
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} { lappend core_chains $chain }

set scan_core_in  [concat [get_ports {scan_en scan_mode}] [lmap bit $core_chains { get_ports "scan_in\[$bit\]" }]]
set scan_core_out [lmap bit $core_chains { get_ports "scan_out\[$bit\]" }]
set_input_delay  {*}$core_outside -max $scan_clk_delay  $scan_core_in
set_input_delay  {*}$core_outside -min 0.0              $scan_core_in
set_output_delay {*}$core_outside -max $scan_clk_delay  $scan_core_out
set_output_delay {*}$core_outside -min 0.0              $scan_core_out
set_input_delay  {*}$ring_outside -max $scan_ring_delay [get_ports {scan_in[40]}]
set_input_delay  {*}$ring_outside -min 0.0              [get_ports {scan_in[40]}]
set_output_delay {*}$ring_outside -max $scan_ring_delay [get_ports {scan_out[40]}]
set_output_delay {*}$ring_outside -min 0.0              [get_ports {scan_out[40]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# In func each reset is asynchronous to its clock and enters a two-flop
# synchronizer: its delay is bounded to one period of that clock, and hold is
# not checked because the synchronizer resolves any arrival. In shift and
# capture the tester drives the reset pins on the test clock, so they are timed
# like any other input.
if {$mode eq "func"} {
    # rst_n feeds only the clk reset synchronizer's first stage.
    set_max_delay $core_period -from [get_ports rst_n] -ignore_clock_latency
    # rst_n: hold is not checked at the synchronizer's first stage.
    set_false_path -hold -from [get_ports rst_n]
    # ring_rst_n feeds only the ring_clk reset synchronizer's first stage.
    set_max_delay $ring_period -from [get_ports ring_rst_n] -ignore_clock_latency
    # ring_rst_n: hold is not checked at the synchronizer's first stage.
    set_false_path -hold -from [get_ports ring_rst_n]
} elseif {$mode eq "flow"} {
    # The layout's flow mode times each reset as an input at zero delay from
    # the mean clock arrival: its hold as shift and capture check it, where
    # the tester drives the reset on the test clock into the synchronizer's
    # first stage and, with scan_mode high, past it; its setup within one
    # period of its clock, as func bounds it. A set_max_delay with
    # -ignore_clock_latency would also take the clock latency off the hold
    # check.
    set_input_delay  {*}$core_outside -max 0.0 [get_ports rst_n]
    set_input_delay  {*}$core_outside -min 0.0 [get_ports rst_n]
    set_input_delay  {*}$ring_outside -max 0.0 [get_ports ring_rst_n]
    set_input_delay  {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
} else {
    set_input_delay  {*}$core_outside -max [expr {0.4 * $test_period}] [get_ports rst_n]
    set_input_delay  {*}$core_outside -min 0.0                        [get_ports rst_n]
    set_input_delay  {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports ring_rst_n]
    set_input_delay  {*}$ring_outside -min 0.0                        [get_ports ring_rst_n]
}

# -----------------------------------------------------------------------------
# Ring crossings (clk and ring_clk)
# -----------------------------------------------------------------------------
# The request and acknowledge cross through two-flop synchronizers and the
# snapshot data is held stable for the whole handshake, so each crossing needs
# only to arrive within one core period, whatever the clocks' latencies.
# ring_clk to clk: request into its synchronizer, snapshot data into the core.
set_max_delay $core_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
# ring_clk to clk: hold is not checked on asynchronous captures.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring_clk: acknowledge into its synchronizer, read data into the node.
set_max_delay $core_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
# clk to ring_clk: hold is not checked on asynchronous captures.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
