set previous_stage $::env(REPORT_STAGE)
set clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# A database keeps no global route, so it is routed again with the global
# route stage's adjustments and timed on that estimate. Times are in ps, as
# in the constraints.
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15
global_route
estimate_parasitics -global_routing

# MACRO GATES' ENABLES
# The worst setup path at SS into each macro clock gate's enable, however
# large its slack
set enables 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {\.u_ram(_high|_low)?\.u_(read_|write_)?clock_gate\.u_icg$} $name]} {
    continue
  }
  incr enables
  set pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name == ENA"]
  set paths [find_timing_paths -to $pin -path_delay max -corner ss -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "Enable $name/ENA: no timed path"
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set clock [get_property [get_property $path startpoint_clock] full_name]
  puts [format "Enable %s/ENA: start %s (%s), setup slack %.1f ps" $name $start $clock \
    [get_property $path slack]]
}
puts "Enables: $enables macro clock gates"
if {$enables != 7} {
  error "expected 7 macro clock gates, found $enables"
}
