set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set task $::env(TIMING_TASK)

# LIBRARIES
set tag [string toupper $corner]
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2\[12\]*.lib*]] {
    read_liberty $file
  }
}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN
# The block is read from its DEF with parasitics, or as its Liberty view
# inside a wrapper that has the block's own ports. The view is timed in
# sta, since openroad links only cells that have a LEF.
if {$task eq "model"} {
  read_liberty -max $::env(VIEW_LIB)
  read_liberty -min $::env(VIEW_EARLY_LIB)
  read_verilog $::env(WRAPPER)
  link_design trellis_optimizer_wrapper
} else {
  set_thread_count $::env(THREADS)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
}

# CONSTRAINTS
# Port budgets are kept against the clock port, since a view has no
# registers to take a mean arrival from, and the clocks are propagated here.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# write_timing_model sets the derates aside, so a view holds nominal
# delays and the top derates them again. Both sides are compared without.
if {$task ne "view"} {
  unset_timing_derate
}

# ASYNCHRONOUS INPUTS
# The reset inputs are bounded with -ignore_clock_latency, but a view holds
# them as setup arcs against its clock pin, with the synchronizers' clock
# latency folded in, and no timer can take that latency out again. Both sides
# re-issue such bounds with the latency counted, so that they compare the
# same quantity.
set async_inputs {}
if {$task ne "view"} {
  set sdc_copy [file rootname $::env(PORT_TIMING)].sdc
  write_sdc -no_timestamp $sdc_copy
  set handle [open $sdc_copy]
  set commands [split [string map [list "\\\n" ""] [read $handle]] \n]
  close $handle
  foreach command $commands {
    if {[string match "set_max_delay -ignore_clock_latency*-from*get_ports*" $command]} {
      eval [string map {-ignore_clock_latency ""} $command]
      lappend async_inputs {*}[regexp -all -inline -- {get_ports \{([^\}]+)\}} $command]
    }
  }
  set async_inputs [lsort -unique [lmap {match name} $async_inputs {set name}]]
  puts "INFO $corner: bounds that ignore clock latency counted with it from [join $async_inputs {, }]"
}

# PARASITICS
if {$task ne "model"} {
  set routed_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {$routed_nets > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    puts "INFO $corner: parasitics extracted from $routed_nets routed nets"
  } elseif {[info exists ::env(ALLOW_PLACEMENT_ESTIMATE)] && $::env(ALLOW_PLACEMENT_ESTIMATE)} {
    set_wire_rc -signal -layers {M3 M4}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "INFO $corner: parasitics estimated from placement, for a trial of the scripts only"
  } else {
    puts "FAIL $::env(CHECK_DEF) has no routed nets, and views are taken from the routed block"
    exit 1
  }
}

# VIEW AND WRAPPER
# The wrapper's buses keep their width, so that the view's bus ports
# connect by name.
if {$task eq "view"} {
  set widths [dict create]
  set directions [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set name $base
      set bit [expr {$bit + 1}]
    } else {
      set bit 0
    }
    if {![dict exists $widths $name] || [dict get $widths $name] < $bit} {
      dict set widths $name $bit
    }
    dict set directions $name [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  }
  set handle [open $::env(WRAPPER) w]
  puts $handle "module trellis_optimizer_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
  puts $handle "  trellis_optimizer u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  write_timing_model -library_name trellis_optimizer_$corner -cell_name trellis_optimizer $::env(VIEW_LIB)

  # EARLY VIEW
  # write_timing_model takes every clock-to-output arc from the late path, and
  # an NLDM arc holds one figure. The kit's pin capacitance ranges make the
  # early path faster, which the late view would hide from hold at the top.
  # The early view, read with read_liberty -min, shifts each arc by the
  # early minus late arrival at its port, taken without derates or port load
  # as write_timing_model takes them.
  unset_timing_derate
  set_load 0 [all_outputs]
  set shifts [dict create]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {min max} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
          lappend arrivals [get_property [lindex [get_property $end points] end] arrival]
        }
      }
      if {[llength $arrivals] == 2} {
        dict set shifts [get_full_name $port] $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
      }
    }
  }

  set handle [open $::env(VIEW_LIB)]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $::env(VIEW_EARLY_LIB) w]
  set pin ""
  set clocked 0
  set edge ""
  set shifted 0
  foreach line $lines {
    if {[regexp {^library \((\w+)\)} $line -> library]} {
      set line "library (${library}_early) \{"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {timing_type : (\w+)} $line -> type]} {
      set clocked [expr {$type in {rising_edge falling_edge}}]
    }
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && !$clocked} {
      set edge ""
    }
    if {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      if {![dict exists $shifts $pin $edge]} {
        puts "FAIL no early arrival at $pin ($edge)"
        exit 1
      }
      set shift [dict get $shifts $pin $edge]
      set values [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
      set line $head[join $values ,]$tail
      set edge ""
      incr shifted
    }
    puts $handle $line
  }
  close $handle
  puts "INFO wrote $::env(VIEW_LIB), $::env(VIEW_EARLY_LIB) ($shifted clock-to-output tables shifted) and $::env(WRAPPER)"
  exit 0
}

# PORT TIMING
# Worst slack of each port for setup and hold. With equal constraints on
# both sides, a difference in slack is a difference in the port's timing.
set handle [open $::env(PORT_TIMING) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set checks {setup max hold min}
  if {$name in $async_inputs} {
    set checks {async_setup max}
  }
  foreach {check delay} $checks {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack ne "" && $slack ne "INF"} {
        puts $handle [format "%s %s %s %.2f" $name $direction $check $slack]
      }
    }
  }
}
close $handle
puts "INFO wrote $::env(PORT_TIMING)"
