# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Functional mode holds scan shift off, so the clock gates follow their enables
# and every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] trellis_optimizer_common.sdc]

# CROSSINGS
# The read pointer can step on every core clock. Each pointer bit and each
# handshake toggle must reach its synchronizer within half a core period,
# clock latency counted, so that two steps one core cycle apart can never
# arrive out of order and show a value the pointer never held.
set_max_delay 500 -from [get_cells u_ring_bridge.u_fifo.read_gray_q*] \
  -to [get_cells u_ring_bridge.u_fifo.u_read_pointer_sync.meta_q*]
set_max_delay 500 -from [get_cells u_ring_bridge.u_fifo.write_gray_q*] \
  -to [get_cells u_ring_bridge.u_fifo.u_write_pointer_sync.meta_q*]
set_max_delay 500 -from [get_cells u_ring_bridge.u_status.request_q*] \
  -to [get_cells u_ring_bridge.u_status.u_request_sync.meta_q*]
set_max_delay 500 -from [get_cells u_ring_bridge.u_status.acknowledge_q*] \
  -to [get_cells u_ring_bridge.u_status.u_acknowledge_sync.meta_q*]
