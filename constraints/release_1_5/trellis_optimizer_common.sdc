# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take twice the cells' derate.
# A timer that loads only the views in use may lack some of them, and an empty
# list would derate the whole design.
set macro_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
if {[llength $macro_cells]} {
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# QUANTIZER AND TOKEN PACKER
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 445 [get_ports qz_*]
set_input_delay {*}$core_outside -min 0 [get_ports qz_*]
set_output_delay {*}$core_outside -max 555 [get_ports tp_*]
set_output_delay {*}$core_outside -min 0 [get_ports tp_*]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2250 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN CHAINS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 445 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 555 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2250 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2250 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# CROSSINGS
# The bridge passes words from ring to core through a Gray-pointer FIFO and
# the status back by a toggle handshake. A FIFO entry and the held status word
# are sampled at least two destination cycles after the pointer or toggle that
# announces them, so one core period bounds them with room to spare. The
# functional mode bounds the pointers and toggles themselves more tightly.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks have no fixed phase, so hold across them is left to the synchronizers.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RESETS
# rst_n and ring_rst_n are asynchronous and feed only two-flop synchronizers.
# Bound them like the other crossings and drop their hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
