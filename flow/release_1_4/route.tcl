set previous_stage cts
set clock_tree_built 1
source [file join [file dirname [file dirname [info script]]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# GLOBAL ROUTE
# M2 and M3 carry the pin escapes, so they give up more of their tracks
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $layout_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# REPAIR ON THE GLOBAL ROUTE
global_route -start_incremental
repair_design

# Setup repair resizes thousands of cells even where no end misses, and the
# faster cells then cost hold buffers. It runs only when an end misses.
if {[sta::worst_slack -max] < 5} {
  repair_timing -setup -setup_margin 5
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_delay -corner ss
report_check_types -min_delay -corner ss
report_check_types -min_delay -corner ff
report_tns -max

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules and it has no diode, so
# this is a check that must stay empty rather than a repair
check_antennas -verbose

write_stage route
