# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Shift mode holds scan_en high, which opens every clock gate and passes each
# flop's scan input to its data pin.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] trellis_optimizer_common.sdc]
