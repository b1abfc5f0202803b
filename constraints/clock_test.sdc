# Test clock

create_clock -name clk_test -period 40.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.25 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]
