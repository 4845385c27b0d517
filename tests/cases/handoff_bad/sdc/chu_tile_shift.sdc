create_clock -name clk -period 10000.0 [get_ports {clk}]
set_input_delay 357.0 -clock clk [get_ports {scan_in[0]}]
set_output_delay 357.0 -clock clk [get_ports {seg_credit}]
