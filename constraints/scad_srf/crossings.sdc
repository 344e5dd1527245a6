# control word and status pass between hclk and core_clk by toggle handshakes with two-flop synchronizers,
# so the held words are bounded to one core period instead of timed between unrelated edges
set_max_delay -ignore_clock_latency 689.655 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 689.655 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# hresetn keeps its 1 ns bus budget on the way into the core synchronizer, so its bound is one hclk period
set_max_delay -ignore_clock_latency 2000 -from [get_ports hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]

# BIST done and fail reach the TAP through a synchronizer on tck
set_max_delay -ignore_clock_latency 689.655 -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
