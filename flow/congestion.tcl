set previous_stage place
source [file join [file dirname [info script]] setup.tcl]

global_route -allow_congestion -congestion_report_file $layout_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
