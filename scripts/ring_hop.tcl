set corner $::env(CHECK_CORNER)

# LIBRARIES
# The late view times setup and the early view hold
read_liberty -max $::env(VIEW_LIB)
read_liberty -min $::env(VIEW_EARLY_LIB)

# TOP
# Two instances side by side, the west's ring outputs on the east's ring
# inputs by abutment. The top keeps the block's own ports on the west
# instance, so that the block's SDC reads unchanged, and the east instance
# takes the shared clocks, resets and scan enable.
set handle [open $::env(WRAPPER)]
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} [read $handle]]
close $handle
set ports {}
foreach declaration $declarations {
  lappend ports [string trimright [lindex $declaration end] ";"]
}
set shared {clk ring_clk rst_n ring_rst_n scan_en}
foreach port {ring_clk ring_in_valid ring_in_data ring_out_valid ring_out_data} {
  if {$port ni $ports} {
    puts "FAIL the view has no port $port"
    exit 1
  }
}

set west {}
set east {}
foreach port $ports {
  switch -- $port {
    ring_out_valid { lappend west ".$port\(hop_valid)"; lappend east ".$port\($port)" }
    ring_out_data { lappend west ".$port\(hop_data)"; lappend east ".$port\($port)" }
    ring_in_valid { lappend west ".$port\($port)"; lappend east ".$port\(hop_valid)" }
    ring_in_data { lappend west ".$port\($port)"; lappend east ".$port\(hop_data)" }
    default {
      lappend west ".$port\($port)"
      if {$port in $shared} {
        lappend east ".$port\($port)"
      }
    }
  }
}
set hop_netlist $::env(HOP_NETLIST)
file mkdir [file dirname $hop_netlist]
set handle [open $hop_netlist w]
puts $handle "module trellis_optimizer_hop ([join $ports {, }]);"
foreach declaration $declarations {
  puts $handle "  [string trim $declaration]"
}
puts $handle "  wire hop_valid;"
puts $handle "  wire \[31:0\] hop_data;"
puts $handle "  trellis_optimizer u_west ([join $west {, }]);"
puts $handle "  trellis_optimizer u_east ([join $east {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $hop_netlist
link_design trellis_optimizer_hop

# CONSTRAINTS
# The block's SDC without its driving cell gives the clocks and uncertainty.
# The views carry the block's derates in their arcs, so none is applied
# again. The clocks are propagated from an undriven port over zero-length
# wires, so both ring_clk pins see the edge at time zero and each view adds
# its own clock tree. An ideal clock would take the views' clock tree paths
# out of their arcs, as if the trees inside the instances were ideal too.
read_sdc $::env(VIEW_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# HOP PATHS
# Every ring bit must be timed from the west's ring output to the east's
# ring input, for setup on the late view and for hold on the early one.
set bits [concat ring_in_valid [lmap index [lsort -integer [lmap pin [get_pins u_east/ring_in_data*] {
  regsub {.*\[(\d+)\]$} [get_full_name $pin] {\1}
}]] { format {ring_in_data[%d]} $index }]]
if {[llength $bits] != 33} {
  puts "FAIL $corner: [llength $bits] ring inputs on the east instance, 33 expected"
  exit 1
}

set worst [dict create max "" min ""]
set missing {}
foreach bit $bits {
  set from [get_pins u_west/[string map {ring_in ring_out} $bit]]
  set to [get_pins u_east/$bit]
  foreach delay {max min} {
    set ends [find_timing_paths -through $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
    if {$slack eq "" || $slack eq "INF"} {
      lappend missing "$bit $delay"
    } elseif {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
      dict set worst $delay $slack
    }
  }
}
if {[llength $missing]} {
  puts "FAIL $corner: no constrained hop path for [join $missing {, }]"
  exit 1
}
set setup_slack [dict get $worst max]
set hold_slack [dict get $worst min]
puts [format "FIGURE ring_hop_setup_slack_ps_%s %.1f" $corner $setup_slack]
puts [format "FIGURE ring_hop_hold_slack_ps_%s %.1f" $corner $hold_slack]

report_checks -through [get_pins u_east/ring_in_*] -path_delay max -format full_clock -digits 2
report_checks -through [get_pins u_east/ring_in_*] -path_delay min -format full_clock -digits 2

# SKEW BETWEEN THE INSTANCES
# A later ring_clk edge at the east pin takes from the hold slack and an
# earlier one from the setup slack, one for one
puts [format "FIGURE ring_hop_skew_late_ps_%s %.1f" $corner $hold_slack]
puts [format "FIGURE ring_hop_skew_early_ps_%s %.1f" $corner $setup_slack]

set failed 0
if {$setup_slack < 0} {
  puts "FAIL $corner: the ring hop misses setup by [format %.1f [expr {-$setup_slack}]] ps"
  set failed 1
}
if {$hold_slack < 0} {
  puts "FAIL $corner: the ring hop misses hold by [format %.1f [expr {-$hold_slack}]] ps"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS $corner: every ring bit meets setup and hold between abutted instances"
