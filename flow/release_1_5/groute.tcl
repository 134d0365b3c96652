set previous_stage cts
set clock_tree_built 1
source [file join [file dirname [file dirname [info script]]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [file dirname [file dirname [info script]]]] scripts path_classes.tcl]

# GLOBAL ROUTE
# M2 and M3 carry the pin escapes, so they give up more of their tracks. The
# detailed route stage routes this database again with the same settings.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $layout_dir/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_path_classes "on the global route before repair" 2000

# REPAIR ON THE GLOBAL ROUTE
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_check_types -max_delay -corner ss
report_check_types -min_delay -corner ss
report_check_types -min_delay -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_worst_slack -max
report_tns -max
report_path_classes "on the global route after repair" 2000
report_slvt_cones "on the global route"
report_checks -path_delay max -corner ss -group_path_count 40 -endpoint_path_count 1 -format end \
  -path_group clk > $layout_dir/groute_endpoints.txt
report_checks -path_delay max -corner ss -group_path_count 5 -path_group clk -fields {fanout cap slew} \
  > $layout_dir/groute_paths.txt

write_stage groute
