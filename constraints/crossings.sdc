# Test clock crossings

# The TAP's MBIST start crosses into clk_core, and the MBIST status back into
# clk_test, each through a two-flop synchronizer. Bound each path to one core
# period, so that the synchronizer sees a settled level within a cycle, and
# drop the hold check between the unrelated clocks.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_test] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_test] -to [get_clocks clk_core]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_test]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_test]
