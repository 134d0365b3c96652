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

# The block is timed with its derates. A view carries them in its arcs, so
# the view is timed without.
if {$task eq "model"} {
  unset_timing_derate
}

# ASYNCHRONOUS INPUTS
# The reset inputs are bounded with -ignore_clock_latency, but a view holds
# them as setup arcs against its clock pin, with the synchronizers' clock
# latency folded in, and no timer can take that latency out again. Both sides
# re-issue such bounds with the latency counted, so that they compare the
# same quantity, and the view's derated arcs are taken the same way.
proc count_clock_latency {sdc_copy corner} {
  write_sdc -no_timestamp $sdc_copy
  set handle [open $sdc_copy]
  set commands [split [string map [list "\\\n" ""] [read $handle]] \n]
  close $handle
  set inputs {}
  foreach command $commands {
    if {[string match "set_max_delay -ignore_clock_latency*-from*get_ports*" $command]} {
      eval [string map {-ignore_clock_latency ""} $command]
      lappend inputs {*}[regexp -all -inline -- {get_ports \{([^\}]+)\}} $command]
    }
  }
  set inputs [lsort -unique [lmap {match name} $inputs {set name}]]
  puts "INFO $corner: bounds that ignore clock latency counted with it from [join $inputs {, }]"
  return $inputs
}

set async_inputs {}
if {$task ne "view"} {
  set async_inputs [count_clock_latency [file rootname $::env(PORT_TIMING)].sdc $corner]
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
    # The timer sees extracted parasitics only once they are read back as SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname [expr {$task eq "view" ? $::env(VIEW_LIB) : $::env(PORT_TIMING)}]].spef
    write_spef $spef
    read_spef $spef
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

  # CANONICAL ORDER
  # The timer lists a pin's timing groups in no fixed order where the pin
  # has arcs to both clocks, so each run of groups is sorted by related pin
  # and type, and a rebuilt view compares equal with the committed one.
  set handle [open $::env(VIEW_LIB)]
  set lines [split [read $handle] \n]
  close $handle
  set sorted {}
  set groups {}
  set group {}
  foreach line $lines {
    if {$group ne {} || $line eq "      timing() \{"} {
      lappend group $line
      if {$line eq "      \}"} {
        set related ""
        set type ""
        foreach field $group {
          regexp {related_pin : "([^"]+)"} $field -> related
          regexp {timing_type : (\w+)} $field -> type
        }
        lappend groups [list "$related $type" $group]
        set group {}
      }
      continue
    }
    foreach entry [lsort -index 0 $groups] {
      lappend sorted {*}[lindex $entry 1]
    }
    set groups {}
    lappend sorted $line
  }
  set handle [open $::env(VIEW_LIB) w]
  puts -nonewline $handle [join $sorted \n]
  close $handle

  # OCV AND THE EARLY VIEW
  # write_timing_model takes nominal delays and every clock-to-output arc
  # from the late path, while the block is signed off with 5% OCV and a chip
  # cannot derate the paths inside a view. Each arc is therefore moved by the
  # port's derated minus nominal timing, taken without port load as
  # write_timing_model takes it. Setup and hold constraints move by the loss
  # of slack that the derates cause. Clock-to-output arcs move to the late
  # derated arrival in the late view and to the early one in the early view,
  # which the kit's pin capacitance ranges make faster still.
  count_clock_latency [file rootname $::env(VIEW_LIB)].sdc $corner
  set_load 0 [all_outputs]
  set figures [dict create]
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
    }
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        foreach delay {min max} {
          foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
            dict set figures $pass output [get_full_name $port] $edge $delay \
              [get_property [lindex [get_property $end points] end] arrival]
          }
        }
      }
    }
    foreach port [all_inputs -no_clocks] {
      foreach clock [all_clocks] {
        foreach edge {rise fall} {
          foreach {check delay} {setup max hold min} {
            foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1] {
              set slack [get_property $end slack]
              if {$slack ne "" && $slack ne "INF"} {
                dict set figures $pass input [get_full_name $port] [get_name $clock] $check $edge $slack
              }
            }
          }
        }
      }
    }
  }

  # A clock-to-output arc moves by the derated arrival less the nominal late
  # one, a constraint by the nominal slack less the derated one
  proc arc_shift {figures view pin related type edge} {
    if {$type in {rising_edge falling_edge}} {
      set delay [expr {$view eq "late" ? "max" : "min"}]
      set from [list derated output $pin $edge $delay]
      set less [list nominal output $pin $edge max]
    } else {
      set check [expr {[string match setup* $type] ? "setup" : "hold"}]
      set from [list nominal input $pin $related $check $edge]
      set less [list derated input $pin $related $check $edge]
    }
    if {![dict exists $figures {*}$from] || ![dict exists $figures {*}$less]} {
      return ""
    }
    expr {[dict get $figures {*}$from] - [dict get $figures {*}$less]}
  }

  set handle [open $::env(VIEW_LIB)]
  set lines [split [read $handle] \n]
  close $handle
  foreach view {late early} path [list $::env(VIEW_LIB) $::env(VIEW_EARLY_LIB)] {
    set handle [open $path w]
    set pin ""
    set related ""
    set type ""
    set edge ""
    set shifted 0
    foreach line $lines {
      if {$view eq "early" && [regexp {^library \((\w+)\)} $line -> library]} {
        set line "library (${library}_early) \{"
      }
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      regexp {related_pin : "([^"]+)"} $line -> related
      regexp {timing_type : (\w+)} $line -> type
      if {[regexp {^\s*(?:cell|(rise|fall)_constraint)_?(rise|fall)?\(} $line -> constraint_edge cell_edge]} {
        set edge [expr {$constraint_edge ne "" ? $constraint_edge : $cell_edge}]
        if {$cell_edge ne "" && $type ni {rising_edge falling_edge}} {
          set edge ""
        }
      } elseif {[regexp {^\s*\w+\(.*\{\s*$} $line]} {
        set edge ""
      }
      if {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set shift [arc_shift $figures $view $pin $related $type $edge]
        if {$shift eq ""} {
          puts "FAIL no derated and nominal timing for $pin ($type to $related, $edge)"
          exit 1
        }
        set values [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
        set line $head[join $values ,]$tail
        set edge ""
        incr shifted
      }
      puts $handle $line
    }
    close $handle
    puts "INFO wrote the $view view $path, $shifted tables moved to derated timing"
  }
  puts "INFO wrote $::env(WRAPPER)"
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
