# Test clock crossings

# The TAP's MBIST start crosses into clk_core as a toggle through four flops,
# and the request and acknowledge of the MBIST status handshake each through a
# two-flop synchronizer. The held status word (bist_status) is loaded by the
# TAP only after its acknowledge has passed two clk_test flops. Bound each
# path to one core period, so that a synchronizer sees a settled level within
# a cycle and the held word has settled long before the TAP loads it, and drop
# the hold check between the unrelated clocks.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_test] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_test] -to [get_clocks clk_core]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_test]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_test]
