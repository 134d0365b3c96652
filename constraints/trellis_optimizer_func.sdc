# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Functional mode holds scan shift off, so the clock gates follow their enables
# and every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] trellis_optimizer_common.sdc]
