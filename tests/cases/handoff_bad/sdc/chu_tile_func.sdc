create_clock -name clk -period 714.0 [get_ports {clk}]
set_input_delay 357.0 -clock clk [get_ports {seg_valid}]
set_output_delay 357.0 -clock clk [get_ports {seg_credit}]
