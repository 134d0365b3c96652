# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Shift mode leaves scan_en free, so that its tree to the scan flops and to
# the clock gates' test enables is timed at the scan clock. The flops shift
# and the gates pass the clock whichever value it takes.

source [file join [file dirname [info script]] trellis_optimizer_common.sdc]

# SCAN ENABLE
# The tester lowers scan_en one scan period ahead of the capture edge and
# raises it again before the next shift edge. Half a period goes to the chip
# and the tester, counted from the mean clock arrival in each domain.
set_input_delay {*}[at_mean_arrival clk] -max 5000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]
# Each register is timed against its own domain's reference above. A pair
# in which the reference is the other clock would otherwise take the crossing
# bound, so every path from the port keeps one scan period, which is what
# the setup check of a register in its own domain gives as well.
set_max_delay 10000 -from [get_ports scan_en]
