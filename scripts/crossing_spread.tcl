set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set bound_ps $::env(SPREAD_BOUND_PS)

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
set_thread_count $::env(THREADS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# POINTER AND TOGGLE BITS
# Each bit's arrival is taken relative to the clock arrival at its own
# synchronizer flop, late data against the early clock and early data
# against the late clock. The spread of a group is its latest minus its
# earliest such arrival, which must stay under the bound for two changes one
# launch cycle apart to arrive in order.
set groups {
  read_pointer u_ring_bridge.u_fifo.u_read_pointer_sync.meta_q*
  write_pointer u_ring_bridge.u_fifo.u_write_pointer_sync.meta_q*
  request_toggle u_ring_bridge.u_status.u_request_sync.meta_q*
  acknowledge_toggle u_ring_bridge.u_status.u_acknowledge_sync.meta_q*
}
set failed 0
foreach {group pattern} $groups {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    puts "FAIL $corner $group: no synchronizer flop matches $pattern"
    set failed 1
    continue
  }
  set latest ""
  set earliest ""
  foreach cell $cells {
    set name [get_full_name $cell]
    set data [get_pins -of_objects $cell -filter "name == D"]
    set clock [get_pins -of_objects $cell -filter "name == CLK"]
    set values {}
    foreach delay {max min} {
      lappend values [get_property $data arrival_$delay] [get_property $clock arrival_${delay}_rise]
    }
    lassign $values data_late clock_late data_early clock_early
    if {[lsearch -regexp $values {^(|INF|-INF)$}] >= 0} {
      puts "FAIL $corner $group: no arrival at $name ($values)"
      set failed 1
      continue
    }
    set late [expr {$data_late - $clock_early}]
    set early [expr {$data_early - $clock_late}]
    puts [format "BIT %s %s %s late %.1f early %.1f" $corner $group $name $late $early]
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  if {$latest eq ""} {
    continue
  }
  set spread [expr {$latest - $earliest}]
  puts [format "FIGURE crossing_spread_ps_%s_%s %.1f" $group $corner $spread]
  if {$spread >= $bound_ps} {
    puts [format "FAIL %s %s: spread %.1f ps reaches the bound of %s ps" $corner $group $spread $bound_ps]
    set failed 1
  } else {
    puts [format "PASS %s %s: spread %.1f ps, latest %.1f, earliest %.1f, bound %s ps" $corner $group $spread $latest $earliest $bound_ps]
  }
}
exit $failed
