set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set instances $::env(ARRAY_INSTANCES)
set started [clock seconds]

# LIBRARIES
# One corner a session, the macros by their typical view
set tag [string toupper $corner]
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2\[12\]*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN
# The array instantiates the routed netlist as a module, west to east. The
# west instance keeps the block's own port names, so that the block's SDC
# binds to it by name, and the east's ports take the suffix _east, which the
# SDC's wildcards on the stream ports also match. Clocks, resets and scan
# enable are shared, and each instance gets its clocks through its own
# buffer, which stands where the block's SDC puts its driving cell.
read_verilog $::env(FINAL_NETLIST)
if {[llength $instances]} {
  if {[llength $instances] != 2} {
    puts "FAIL the array takes a west and an east instance, not $instances"
    exit 1
  }
  lassign $instances west east
  set east_side [lindex [split $east _] end]
  set buffer $::env(CLOCK_BUFFER)

  set handle [open $::env(FINAL_NETLIST)]
  set declarations {}
  while {[gets $handle line] >= 0 && ![regexp {^\s*(wire|assign)\s} $line]} {
    if {[regexp {^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;} $line -> direction range port]} {
      lappend declarations $direction $range $port
    }
  }
  close $handle
  if {![llength $declarations]} {
    puts "FAIL no port declarations at the head of $::env(FINAL_NETLIST)"
    exit 1
  }

  set ports {}
  set lines {}
  set west_pins {}
  set east_pins {}
  foreach {direction range port} $declarations {
    set east_port $port
    switch -glob -- $port {
      clk - ring_clk {
        set west_net ${west}_$port
        set east_net ${east}_$port
      }
      rst_n - ring_rst_n - scan_en {
        set west_net $port
        set east_net $port
      }
      ring_in_* {
        set west_net $port
        set east_net hop_[string range $port 8 end]
      }
      ring_out_* {
        set west_net hop_[string range $port 9 end]
        set east_net $port
      }
      default {
        set west_net $port
        set east_net ${port}_$east_side
        set east_port $east_net
      }
    }
    foreach name [lsort -unique [list $port $east_port]] {
      lappend ports $name
      lappend lines "  $direction $range $name;"
    }
    lappend west_pins ".$port\($west_net)"
    lappend east_pins ".$port\($east_net)"
  }

  set array_netlist $::env(ARRAY_NETLIST)
  file mkdir [file dirname $array_netlist]
  set handle [open $array_netlist w]
  puts $handle "module trellis_optimizer_array ([join $ports {, }]);"
  puts $handle [join $lines \n]
  puts $handle "  wire hop_valid;"
  puts $handle "  wire \[31:0\] hop_data;"
  foreach instance $instances pins [list $west_pins $east_pins] {
    foreach clock {clk ring_clk} {
      puts $handle "  wire ${instance}_$clock;"
      puts $handle "  $buffer ${instance}_${clock}_buffer (.A($clock), .Y(${instance}_$clock));"
    }
    puts $handle "  trellis_optimizer $instance ([join $pins {, }]);"
  }
  puts $handle "endmodule"
  close $handle
  read_verilog $array_netlist
  link_design trellis_optimizer_array
} else {
  link_design trellis_optimizer
}

# PARASITICS
# Each instance takes the block's SPEF under its own path
if {[llength $instances]} {
  foreach instance $instances {
    read_spef -path $instance $::env(CHECK_SPEF)
  }
} else {
  read_spef $::env(CHECK_SPEF)
}

# BOUNDARY NETS
# A net that crosses an instance's boundary keeps only the part inside the
# instance that drives it, so the wire beyond the pin would be lost. The ring
# hop and the clock pins are written as top nets of their own, from the port
# nets of the block's SPEF joined at the abutted pins and at the clock
# buffers' outputs, and read over the instances' annotation. Coupling goes to
# ground, as the timer takes it for the instances.
proc port_net {lines id port instance top_net joint offset} {
  set pins {}
  set caps {}
  set resistors {}
  set section ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[string match {\*[A-Z]*} [lindex $words 0]]} {
      if {[lindex $words 0] eq "*I"} {
        lappend pins [list [port_node [lindex $words 1] $id $port $instance $top_net $joint $offset] [lindex $words 2]]
      } elseif {[lindex $words 0] ne "*P"} {
        set section [lindex $words 0]
      }
      continue
    }
    set nodes [lmap word [lrange $words 1 end-1] { port_node $word $id $port $instance $top_net $joint $offset }]
    if {$section eq "*CAP"} {
      lappend caps [list [lindex $nodes 0] [lindex $words end]]
    } elseif {$section eq "*RES"} {
      lappend resistors [list {*}[lrange $nodes 0 1] [lindex $words end]]
    }
  }
  return [list $pins $caps $resistors]
}

proc port_node {word id port instance top_net joint offset} {
  global spef_names
  if {$word eq $port} {
    return $joint
  }
  if {[regexp {^\*(\d+):(\S+)$} $word -> owner suffix]} {
    if {$owner eq $id} {
      return $top_net:[expr {$offset + $suffix}]
    }
    set word [dict get $spef_names $owner]:$suffix
  }
  return $instance/$word
}

if {[llength $instances]} {
  set handle [open $::env(CHECK_SPEF)]
  set header {}
  set spef_names [dict create]
  set port_ids [dict create]
  set port_lines [dict create]
  set section HEADER
  set keep 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|R_NET|END)\M} $line -> keyword]} {
      set section $keyword
      set keep 0
      if {$keyword eq "D_NET"} {
        set id [string trimleft [lindex $line 1] *]
        set name [expr {[dict exists $spef_names $id] ? [dict get $spef_names $id] : $id}]
        if {[regexp {^(clk|ring_clk|ring_(in|out)_(valid|data\[\d+\]))$} $name]} {
          set keep 1
          dict set port_ids $name $id
        }
      }
    } elseif {$section eq "HEADER" && [regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT|DESIGN_FLOW)\M} $line]} {
      lappend header $line
    } elseif {$section eq "NAME_MAP" && [regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      dict set spef_names $id $name
    } elseif {$keep} {
      dict lappend port_lines $name $line
    }
  }
  close $handle

  # Each top net as {name {port instance joint} ...}
  set boundary {}
  foreach clock {clk ring_clk} {
    foreach instance $instances {
      lappend boundary ${instance}_$clock [list $clock $instance ${instance}_${clock}_buffer:Y]
    }
  }
  foreach port [dict keys $port_ids ring_in_*] {
    set top_net hop_[string range $port 8 end]
    set joint $top_net:0
    lappend boundary $top_net [list ring_out_[string range $port 8 end] $west $joint $port $east $joint]
  }

  set boundary_spef [file rootname $::env(ARRAY_NETLIST)]_$corner.spef
  set handle [open $boundary_spef w]
  puts $handle "*SPEF \"ieee 1481-1999\""
  puts $handle "*DESIGN \"trellis_optimizer_array\""
  puts $handle "*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"[file tail [info script]]\"\n*VERSION \"\""
  puts $handle [join $header \n]
  foreach {top_net parts} $boundary {
    set pins {}
    set caps {}
    set resistors {}
    set offset 0
    foreach {port instance joint} $parts {
      if {![dict exists $port_ids $port]} {
        puts "FAIL $corner: no net $port in $::env(CHECK_SPEF)"
        exit 1
      }
      lassign [port_net [dict get $port_lines $port] [dict get $port_ids $port] $port $instance $top_net $joint \
        [incr offset 10000]] part_pins part_caps part_resistors
      lappend pins {*}$part_pins
      lappend caps {*}$part_caps
      lappend resistors {*}$part_resistors
    }
    if {[string match *_buffer:Y [lindex $parts 2]]} {
      lappend pins [list [lindex $parts 2] O]
    }
    puts $handle "\n*D_NET $top_net [tcl::mathop::+ 0 {*}[lmap cap $caps { lindex $cap 1 }]]"
    puts $handle "*CONN"
    foreach pin $pins {
      puts $handle "*I [join $pin]"
    }
    puts $handle "*CAP"
    set count 0
    foreach cap $caps {
      puts $handle "[incr count] [join $cap]"
    }
    puts $handle "*RES"
    set count 0
    foreach resistor $resistors {
      puts $handle "[incr count] [join $resistor]"
    }
    puts $handle "*END"
  }
  close $handle
  read_spef $boundary_spef
}
report_parasitic_annotation

# CONSTRAINTS
# The block's SDC names cells inside the block, so in the array every cell,
# pin and net lookup is made in each instance and the results are joined.
# Ports and clocks stay at the top.
set clock_tree_built 1
if {[llength $instances]} {
  foreach command {get_cells get_pins get_nets} {
    rename ::$command ::top_$command
    proc ::$command {args} [format {
      set found {}
      foreach instance {%s} {
        current_instance $instance
        set code [catch {uplevel 1 [list ::top_%s {*}$args]} result]
        current_instance
        if {$code} {
          return -code error $result
        }
        lappend found {*}$result
      }
      return $found
    } $instances $command]
  }
}
read_sdc $::env(CHECK_SDC)
if {[llength $instances]} {
  foreach command {get_cells get_pins get_nets} {
    rename ::$command {}
    rename ::top_$command ::$command
  }
}
set_propagated_clock [all_clocks]

# The buffers stand in for the chip's clock tree, which the ring hop's skew
# figures budget separately, so they take no derate and every instance sees
# the same edge.
if {[llength $instances]} {
  set buffers [get_cells *_buffer]
  set_timing_derate -early -cell_delay 1.0 $buffers
  set_timing_derate -late -cell_delay 1.0 $buffers
}
puts "INFO $corner: design read and constrained in [expr {[clock seconds] - $started}] s"

# PATHS INSIDE EACH INSTANCE
# Launch and capture in the same instance, so that neither the ports'
# budgets nor the hop between instances count
set registers [all_registers -cells]
set figures [dict create]
foreach instance [expr {[llength $instances] ? $instances : "alone"}] {
  if {$instance eq "alone"} {
    set own $registers
  } else {
    set own {}
    foreach cell $registers {
      if {[string match "$instance/*" [get_full_name $cell]]} {
        lappend own $cell
      }
    }
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $own -to $own -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "FAIL $corner: no $check path inside $instance"
      exit 1
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    dict set figures $instance $check $slack
    puts [format "FIGURE flat_%s_slack_ps_%s_%s %.1f" $check $corner $instance $slack]
    puts [format "INFO %s: worst %s inside %s from %s to %s" $corner $check $instance \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Worst of the whole design, ports and hop included, as the sign-off reports it
set label [expr {[llength $instances] ? "array" : "alone"}]
puts [format "FIGURE flat_worst_setup_slack_ps_%s_%s %.1f" $corner $label [worst_slack -max]]
puts [format "FIGURE flat_worst_hold_slack_ps_%s_%s %.1f" $corner $label [worst_slack -min]]
puts "INFO $corner: timed in [expr {[clock seconds] - $started}] s"

set figures_file $::env(FLAT_FIGURES)
file mkdir [file dirname $figures_file]
set handle [open $figures_file w]
dict for {instance checks} $figures {
  dict for {check slack} $checks {
    puts $handle [format "%s %s %.2f" $instance $check $slack]
  }
}
close $handle

# BLOCK ALONE AGAINST THE ARRAY
if {[llength $instances]} {
  set handle [open $::env(ALONE_FIGURES)]
  set alone [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 3} {
      puts "FAIL $corner: unreadable line in $::env(ALONE_FIGURES): $line"
      exit 1
    }
    lassign $line instance check slack
    dict set alone $instance $check $slack
  }
  close $handle
  foreach instance $instances {
    foreach check {setup hold} {
      if {![dict exists $alone alone $check]} {
        puts "FAIL $corner: no $check figure of the block alone in $::env(ALONE_FIGURES)"
        exit 1
      }
      set difference [expr {[dict get $figures $instance $check] - [dict get $alone alone $check]}]
      puts [format "FIGURE flat_%s_difference_ps_%s_%s %.1f" $check $corner $instance $difference]
    }
  }
}

# RING HOP
# Every ring bit from the west instance's ring output registers to the east
# instance's ring input registers. The net between them carries nothing else,
# so the slack at its first load inside the east instance is the hop's.
set failed 0
if {[llength $instances]} {
  set hop [dict create max "" min ""]
  set missing {}
  set bits [get_pins $east/ring_in_*]
  if {[llength $bits] != 33} {
    puts "FAIL $corner: [llength $bits] ring inputs on $east, 33 expected"
    exit 1
  }
  foreach pin $bits {
    set net [get_nets [get_full_name $pin]]
    set loads [get_pins -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    foreach delay {max min} {
      set slack ""
      foreach load $loads {
        set value [get_property $load slack_$delay]
        if {$value ne "" && $value ne "INF" && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
      if {$slack eq ""} {
        lappend missing "[get_full_name $pin] $delay"
      } elseif {[dict get $hop $delay] eq "" || $slack < [dict get $hop $delay]} {
        dict set hop $delay $slack
      }
    }
  }
  if {[llength $missing]} {
    puts "FAIL $corner: no constrained hop path through [join $missing {, }]"
    exit 1
  }
  puts [format "FIGURE flat_hop_setup_slack_ps_%s %.1f" $corner [dict get $hop max]]
  puts [format "FIGURE flat_hop_hold_slack_ps_%s %.1f" $corner [dict get $hop min]]
  report_checks -through $bits -path_delay max -format full_clock_expanded -fields {slew cap} -digits 2
  report_checks -through $bits -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2

  # The views' figures of the same hop
  set handle [open $::env(HOP_FIGURES)]
  set text [read $handle]
  close $handle
  set limit $::env(HOP_LIMIT_PS)
  foreach {check delay} {setup max hold min} {
    if {![regexp -line "^FIGURE ring_hop_${check}_slack_ps_$corner (\\S+)$" $text -> view]} {
      puts "FAIL $corner: no $check figure of the ring hop in $::env(HOP_FIGURES)"
      exit 1
    }
    set difference [expr {[dict get $hop $delay] - $view}]
    puts [format "FIGURE flat_hop_%s_difference_ps_%s %.1f" $check $corner $difference]
    if {abs($difference) > $limit} {
      puts [format "FAIL %s: the hop's %s slack is %.1f ps flat and %.1f ps from the views" \
        $corner $check [dict get $hop $delay] $view]
      set failed 1
    }
  }
}

puts "INFO $corner: done in [expr {[clock seconds] - $started}] s"
if {$failed} {
  exit 1
}
