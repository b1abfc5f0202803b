# Functional clocks

create_clock -name clk_core -period 8.5 [get_ports clk_core]

# clk_axil rises with every other clk_core edge at the block boundary, so the
# two are timed as one synchronous pair and their crossings need no exception.
create_clock -name clk_axil -period 17.0 -waveform {0 8.5} [get_ports clk_axil]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_axil}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axil}]
