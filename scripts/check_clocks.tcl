set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set max_insertion $::env(MAX_INSERTION_PS)
set max_skew $::env(MAX_SKEW_PS)
set_thread_count $::env(THREADS)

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
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# LAYOUT
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set routed_nets 0
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# PARASITICS
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$routed_nets > 0} {
  # The timer sees extracted parasitics only once they are read back as SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(CLOCKS_SPEF)
  read_spef $::env(CLOCKS_SPEF)
  set parasitics "extracted from $routed_nets routed nets"
} else {
  # No wires yet, so the clock nets are judged on a global route
  set_wire_rc -signal -layers {M3 M4}
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M4-M6
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route, since the layout has no routed nets"
}
puts "INFO $corner: parasitics $parasitics, $clock_buffers clock tree cells"

# SINK ARRIVALS
# Each sink is a flop or macro clock pin. Clock gates are passed through,
# so the flops behind them count and the gates themselves do not. The time
# taken is the late arrival of the edge that clocks the sink, counted from
# the clock edge at the port. The early arrival is kept as well for the
# chip's balancing table.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set arrivals [dict create]
set early_arrivals [dict create]

# The register file's write clock has no check of its own on the clock
# side, so every macro pin that Liberty calls a clock is added by name
set sink_pins [all_registers -clock_pins]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach lib_pin [get_lib_pins [$master getName]/*] {
    if {![get_property $lib_pin is_clock]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[get_property $lib_pin name]"]
    if {[llength $pin] != 1} {
      puts "FAIL no pin [$inst getName]/[get_property $lib_pin name] in the layout"
      exit 1
    }
    lappend macro_clock_pins $pin
    if {[lsearch -exact [lmap sink $sink_pins {get_full_name $sink}] [get_full_name $pin]] < 0} {
      lappend sink_pins $pin
    }
  }
}
foreach pin $sink_pins {
  set vertex [lindex [$pin vertices] 0]
  foreach {delay table} {max arrivals min early_arrivals} {
    set paths [$vertex path_iterator rise $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {(\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge_time [expr {$mark eq "^" ? 0.0 : [[sta::find_clock $clock] time fall]}]
      set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      set later [expr {$delay eq "max"}]
      if {![dict exists [set $table] $clock $pin] || ($arrival > [dict get [set $table] $clock $pin]) == $later} {
        dict set $table $clock $pin $arrival
      }
    }
    $paths finish
  }
}

# MACRO CLOCK PINS
# Each must be among the sinks with an arrival, and the log says which
# are behind a clock gate
set failures 0
set gated 0
foreach pin $macro_clock_pins {
  set name [get_full_name $pin]
  set reached 0
  foreach clock {clk ring_clk} {
    if {[dict exists $arrivals $clock $pin]} {
      set reached 1
    }
  }
  if {!$reached} {
    puts "FAIL macro clock pin $name has no clock arrival"
    incr failures
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    incr gated
  }
}
puts "INFO $corner: [llength $macro_clock_pins] macro clock pins among the sinks, $gated of them behind a clock gate"

# RESULTS
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL $clock at $corner reaches no sink"
    incr failures
    continue
  }
  set latest -1e9
  set earliest 1e9
  dict for {pin arrival} [dict get $arrivals $clock] {
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  set sinks [dict size [dict get $arrivals $clock]]
  set early [lsort -real [dict values [dict get $early_arrivals $clock]]]
  if {[llength $early] != $sinks} {
    puts "FAIL $clock at $corner has an early arrival at [llength $early] of $sinks sinks"
    incr failures
    continue
  }
  puts [format "TABLE %s %s sinks %d early %.1f to %.1f late %.1f to %.1f skew %.1f" \
    $clock $corner $sinks [lindex $early 0] [lindex $early end] $earliest $latest $skew]
  puts [format "FIGURE clock_insertion_ps_%s_%s %.1f" $clock $corner $latest]
  puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $clock $corner $skew]
  puts [format "INFO %s at %s: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $clock $corner $sinks $earliest $earliest_pin $latest $latest_pin]
  if {$latest > $max_insertion} {
    puts [format "FAIL %s at %s: insertion delay %.1f ps above %s ps" $clock $corner $latest $max_insertion]
    incr failures
  }
  if {$skew > $max_skew} {
    puts [format "FAIL %s at %s: skew %.1f ps above %s ps" $clock $corner $skew $max_skew]
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "PASS clock insertion and skew at $corner"
