set previous_stage groute
set clock_tree_built 1
source [file join [file dirname [file dirname [info script]]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# GLOBAL ROUTE
# The repaired placement is routed globally again, with the global route
# stage's settings, for the detailed router's guides
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $layout_dir/route_congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules and it has no diode, so
# this is a check that must stay empty rather than a repair
check_antennas -verbose

write_stage route
