# rst_n and presetn enter two-flop synchronizers in the south band; one clk period bounds the skew between their bits
set_max_delay 727 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# asynchronous reset inputs, hold has no meaning here
set_false_path -hold -from [get_ports {rst_n presetn}]

# trst_n clears the tap flops directly, well inside its 5 ns minimum pulse
set_max_delay 2000 -ignore_clock_latency -from [get_ports trst_n]
# asynchronous reset input, hold has no meaning here
set_false_path -hold -from [get_ports trst_n]
