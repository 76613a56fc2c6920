# Crossings between clk and hclk and the asynchronous reset pins. Each is bounded
# from the launching register or pin, without clock latency, and has no hold check,
# because the two clocks have no phase relation. The bounds hold in every mode.

# table request, hclk to clk. One compute cycle keeps the request's latency through
# its synchronizer fixed.
set_max_delay 889 -ignore_clock_latency -from [get_cells crossing.request_reg] -to [get_pins crossing.request_sync.first_reg/D]
set_false_path -hold -from [get_cells crossing.request_reg] -to [get_pins crossing.request_sync.first_reg/D]

# Held address, write flag and write data, hclk to clk. They load with the request
# and stay stable until it is acknowledged, and the compute side uses them two clk
# edges after the request reaches its synchronizer, so one compute cycle leaves a
# cycle of margin.
set_max_delay 889 -ignore_clock_latency -from [get_cells crossing.access_*_reg] -to [get_clocks clk]
set_false_path -hold -from [get_cells crossing.access_*_reg] -to [get_clocks clk]

# table acknowledgement, clk to hclk
set_max_delay 889 -ignore_clock_latency -from [get_cells crossing.acknowledge_reg] -to [get_pins crossing.acknowledge_sync.first_reg/D]
set_false_path -hold -from [get_cells crossing.acknowledge_reg] -to [get_pins crossing.acknowledge_sync.first_reg/D]

# Reply data and error flag, clk to hclk. They load with the acknowledgement and are
# read one hclk cycle after it leaves its synchronizer.
set_max_delay 889 -ignore_clock_latency -from [get_cells crossing.reply_*_reg] -to [get_clocks hclk]
set_false_path -hold -from [get_cells crossing.reply_*_reg] -to [get_clocks hclk]

# compute reset status, from the clk reset synchronizer to its hclk synchronizer
set_max_delay 889 -ignore_clock_latency -from [get_cells core_reset.second] -to [get_pins crossing.status_sync.first_reg/D]
set_false_path -hold -from [get_cells core_reset.second] -to [get_pins crossing.status_sync.first_reg/D]

# Reset pins. Each asserts its synchronizer asynchronously, and the asserted output
# forces the handshake outputs at once and clears the registers on the next edges.
# One cycle of the pin's own clock bounds the assertion to all of them.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
