set previous_stage route
set clock_tree_built 1
source [file join [file dirname [file dirname [info script]]] setup.tcl]
set stage_start [clock milliseconds]

source [file join [file dirname [info script]] settings.tcl]

# PARASITICS
# The extraction goes to the timer alone and leaves the database as it was
# read, so the routing is written out unchanged
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# TIMING QUERIES
set time_unit [sta::unit_scale time]

proc worst_slack {scene min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] / $::time_unit}]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_slack {iterm} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# Taken over all pins, so that a flop also counts its data inputs
proc setup_slack {inst} {
  set worst 1e30
  foreach iterm [signal_pins $inst] {
    set worst [expr {min($worst, [pin_slack $iterm])}]
  }
  return $worst
}

# From the latest input, or from the clock pin of a register
proc stage_delay {inst} {
  set sequential [get_property [sta::db_to_sta_inst $inst] is_sequential]
  set output_arrival ""
  set input_arrival ""
  foreach iterm [signal_pins $inst] {
    set pin [sta::db_to_sta_pin $iterm]
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$output_arrival eq "" || $arrival > $output_arrival} {
        set output_arrival $arrival
      }
    } elseif {!$sequential || [get_property $pin is_clock]} {
      if {$input_arrival eq "" || $arrival > $input_arrival} {
        set input_arrival $arrival
      }
    }
  }
  if {$output_arrival eq "" || $input_arrival eq ""} {
    return 0
  }
  return [expr {max($output_arrival - $input_arrival, 0)}]
}

# CLOCK NETWORK
# Cells that drive nets reaching register or macro clock pins keep their
# threshold. A tree level moved as a whole shifts every sink alike, so it
# passes every slack check while the insertion delay grows.
set clock_cells [dict create]
set walked_nets [dict create]
set pending_nets {}
foreach pin [all_registers -clock_pins] {
  lappend pending_nets [[sta::sta_to_db_pin $pin] getNet]
}
while {[llength $pending_nets]} {
  set net [lindex $pending_nets end]
  set pending_nets [lreplace $pending_nets end end]
  if {$net eq "NULL" || [dict exists $walked_nets $net]} {
    continue
  }
  dict set walked_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    dict set clock_cells $driver 1
    set sta_driver [sta::db_to_sta_inst $driver]
    if {[get_property $sta_driver is_sequential] && ![get_property $sta_driver is_clock_gate]} {
      continue
    }
    set single_input [expr {[get_property $sta_driver is_buffer] || [get_property $sta_driver is_inverter]}]
    foreach input [signal_pins $driver] {
      if {[$input isInputSignal]
          && ($single_input || [llength [get_property [sta::db_to_sta_pin $input] clocks]])} {
        lappend pending_nets [$input getNet]
      }
    }
  }
}
# Clocks that reach no register
foreach inst [$block getInsts] {
  foreach iterm [signal_pins $inst] {
    if {[$iterm isOutputSignal] && [llength [get_property [sta::db_to_sta_pin $iterm] clocks]]} {
      dict set clock_cells $inst 1
    }
  }
}

# CANDIDATES
# Fill, taps and ties are not plain core cells. Port buffers, spare cells
# and their ties are dont_touch, and spare names are checked as well.
set db [ord::get_db]
set next_vt {SL L L R}

# Slower twin of the same footprint and pins, or none
proc twin_of {master_name} {
  if {[dict exists $::twins $master_name]} {
    return [dict get $::twins $master_name]
  }
  set twin ""
  if {[regexp {^(.+)_ASAP7_75t_(SL|L)$} $master_name -> base vt]} {
    set master [$::db findMaster $master_name]
    set other [$::db findMaster ${base}_ASAP7_75t_[dict get $::next_vt $vt]]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth]
        && [$other getHeight] == [$master getHeight]
        && [master_pins $other] eq [master_pins $master]
        && [llength [get_lib_cells -quiet */[$other getName]]] >= 2} {
      set twin [$other getName]
    }
  }
  dict set ::twins $master_name $twin
  return $twin
}

proc master_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

set twins [dict create]
set movable [dict create]
set original_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] ne "CORE" || [dict exists $clock_cells $inst]
      || [string match ICG* [$master getName]] || [string match spare_* $name]
      || [$inst isDoNotTouch] || [twin_of [$master getName]] eq ""} {
    continue
  }
  set sta_inst [sta::db_to_sta_inst $inst]
  if {[get_property $sta_inst is_sequential]} {
    set kind flop
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[get_property $sta_inst is_buffer] || [get_property $sta_inst is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set movable $inst $kind
  dict set original_master $inst [$master getName]
}
puts [format "VT candidates: %d cells, %d of them in the clock network kept as they are" \
  [dict size $movable] [dict size $clock_cells]]

# DONT_USE
# The twin of a placed cell keeps its function and drive, and dont_use is
# meant for the cells that repairs pick. The bars are lifted on the twins
# during the swaps and set again before the database, which stores them,
# is written.
set lifted_cells {}
set twin_names [dict create]
dict for {inst master_name} $original_master {
  for {set name $master_name} {$name ne ""} {set name [twin_of $name]} {
    dict set twin_names $name 1
  }
}
foreach name [dict keys $twin_names] {
  foreach lib_cell [get_lib_cells -quiet */$name] {
    if {[get_property $lib_cell dont_use]} {
      lappend lifted_cells $lib_cell
    }
  }
}
if {[llength $lifted_cells]} {
  unset_dont_use $lifted_cells
}

# LIMITS
# Violators are read from the report, and their number must match the
# timer's count so that no line goes unread
proc limit_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set pins [dict create]
  set count 0
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "cannot read limit report line '$line'"
    }
    dict set pins $pin 1
    incr count
  }
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
  if {$count != $expected} {
    error "limit report lists $count violations where the timer counts $expected"
  }
  return $pins
}

proc std_cell_leakage {scene} {
  set scene [sta::find_scene $scene]
  set total 0.0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set total [expr {$total + [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 2]}]
    }
  }
  return $total
}

# START
report_power -corner ss
set start_setup [worst_slack ss max]
set start_hold_ff [worst_slack ff min]
set start_hold_ss [worst_slack ss min]
set setup_floor [expr {min($vt_setup_margin, $start_setup)}]
set hold_floor [dict create ff [expr {min($vt_hold_margin, $start_hold_ff)}] \
  ss [expr {min($vt_hold_margin, $start_hold_ss)}]]
set start_violators [limit_violators]
set start_leakage [std_cell_leakage ss]
set start_design_leakage [lindex [sta::design_power [sta::find_scene ss]] 2]
puts [format "VT start: setup at ss %.2f ps, hold at ff %.2f ps, hold at ss %.2f ps, %d limit violations" \
  $start_setup $start_hold_ff $start_hold_ss [dict size $start_violators]]
puts [format "VT floors: setup at ss %.2f ps, hold at ff %.2f ps, hold at ss %.2f ps" \
  $setup_floor [dict get $hold_floor ff] [dict get $hold_floor ss]]

# TIMING GRAPH
# Data inputs with their drivers, and the pins where paths end (register
# and macro data inputs, outputs that drive a port)
set inputs [dict create]
set registers [dict create]
set endpoints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE BLOCK} || [dict exists $clock_cells $inst]} {
    continue
  }
  set sta_inst [sta::db_to_sta_inst $inst]
  set register [expr {[get_property $sta_inst is_sequential] || [get_property $sta_inst is_macro]}]
  if {$register} {
    dict set registers $inst 1
  }
  foreach iterm [signal_pins $inst] {
    if {[$iterm isOutputSignal]} {
      if {[llength [[$iterm getNet] getBTerms]]} {
        lappend endpoints $inst $iterm ""
      }
      continue
    }
    if {$register && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [dict exists $clock_cells $driver]} {
      set driver ""
    }
    dict lappend inputs $inst [list $iterm $driver]
    if {$register} {
      lappend endpoints $inst $iterm $driver
    }
  }
}

# Rise of the late arrival at a cell's output if the whole batch moves. An
# input passes on its driver's rise less the slack it has over the cell's
# most critical input, which stands in for the difference of their arcs.
# The driver that sets the rise is kept to trace the path back.
proc arrival_shift {inst} {
  if {[dict exists $::shift_memo $inst]} {
    return [dict get $::shift_memo $inst]
  }
  dict set ::shift_memo $inst 0.0
  set shift 0.0
  set source ""
  if {![dict exists $::registers $inst] && [dict exists $::inputs $inst]} {
    set entries [dict get $::inputs $inst]
    set least 1e30
    foreach entry $entries {
      set least [expr {min($least, [dict get $::input_slack [lindex $entry 0]])}]
    }
    foreach entry $entries {
      lassign $entry iterm driver
      set slack [dict get $::input_slack $iterm]
      if {$driver eq "" || $slack >= 1e29} {
        continue
      }
      set rise [expr {[arrival_shift $driver] - ($slack - $least)}]
      if {$rise > $shift} {
        set shift $rise
        set source $driver
      }
    }
  }
  if {[dict exists $::increase $inst]} {
    set shift [expr {$shift + [dict get $::increase $inst]}]
  }
  dict set ::shift_memo $inst $shift
  dict set ::shift_source $inst $source
  return $shift
}

# UNDO
set frozen [dict create]
set from_master [dict create]

proc swap {inst master_name} {
  replace_cell [sta::db_to_sta_inst $inst] $master_name
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst ne ""} {
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst ne "NULL" && [lindex $cells end] ne $db_inst} {
        lappend cells $db_inst
      }
    }
  }
  return $cells
}

proc net_cells {nets} {
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Cells on the nets of the given cells, clock nets included
proc neighbours {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [signal_pins $inst] {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique [net_cells [lsort -unique $nets]]]
}

# Moves nearest to each violator: on its net, or in the stages that drive
# that net, up to six back, since a slower cell degrades the slew of all
# that follow it
proc limit_suspects {moves violators} {
  set suspects {}
  foreach name [dict keys $violators] {
    set pin [sta::find_pin $name]
    if {$pin ne "" && $pin ne "NULL"} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set bterm [$::block findBTerm $name]] ne "NULL"} {
      set net [$bterm getNet]
    } else {
      error "limit violator $name is neither a pin nor a port"
    }
    set cells [lsort -unique [net_cells [list $net]]]
    for {set stage 0} {$stage < 7 && [llength $cells]} {incr stage} {
      set found {}
      foreach inst $cells {
        if {[dict exists $moves $inst]} {
          lappend found $inst
        }
      }
      if {[llength $found]} {
        lappend suspects {*}$found
        break
      }
      set drivers {}
      foreach inst $cells {
        if {[dict exists $::inputs $inst]} {
          foreach entry [dict get $::inputs $inst] {
            if {[lindex $entry 1] ne ""} {
              lappend drivers [lindex $entry 1]
            }
          }
        }
      }
      set cells [lsort -unique $drivers]
    }
  }
  return [lsort -unique $suspects]
}

# Moves to undo on the paths below a floor. A setup path gives up its
# largest expected increases until they cover its shortfall, and after ten
# rounds all of its moves. A path with no move on it blames the moves up to
# three nets away, which change its loads or, through the worst slew at a
# pin, its side inputs.
proc failing_moves {moves round} {
  set suspects [dict create]
  set checks [list max ss $::setup_floor]
  foreach scene {ff ss} {
    lappend checks min $scene [dict get $::hold_floor $scene]
  }
  foreach {min_max scene floor} $checks {
    if {[worst_slack $scene $min_max] >= $floor} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay $min_max -scenes $scene -slack_max $floor \
                        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set cells [path_cells $path_end]
      set moved {}
      foreach inst $cells {
        if {[dict exists $moves $inst]} {
          lappend moved [list $inst [dict get $moves $inst]]
        }
      }
      for {set ring 1} {$ring <= 3 && [llength $moved] == 0} {incr ring} {
        set cells [neighbours $cells]
        foreach inst $cells {
          if {[dict exists $moves $inst]} {
            lappend moved [list $inst [dict get $moves $inst]]
          }
        }
      }
      set shortfall [expr {$floor - [get_property $path_end slack] + 1.0}]
      set covered 0.0
      foreach entry [lsort -real -decreasing -index 1 $moved] {
        if {$min_max eq "max" && $round < 10 && $covered > $shortfall} {
          break
        }
        lassign $entry inst estimate
        if {![dict exists $suspects $inst]} {
          dict set suspects $inst 1
          set covered [expr {$covered + $estimate}]
        }
      }
    }
  }
  return $suspects
}

# Undone cells are never tried again
proc repair_batch {moves} {
  for {set round 0} {$round < 40} {incr round} {
    set suspects [failing_moves $moves $round]
    set setup [worst_slack ss max]
    set failed [expr {$setup < $::setup_floor || [worst_slack ff min] < [dict get $::hold_floor ff]
                      || [worst_slack ss min] < [dict get $::hold_floor ss]}]
    set new_violators [dict create]
    foreach pin [dict keys [limit_violators]] {
      if {![dict exists $::start_violators $pin]} {
        dict set new_violators $pin 1
      }
    }
    if {[dict size $new_violators]} {
      set failed 1
      foreach inst [limit_suspects $moves $new_violators] {
        dict set suspects $inst 1
      }
    }
    if {!$failed} {
      return $moves
    }
    puts [format "VT undo round %d: setup at ss %.2f ps, hold at ff %.2f ps, hold at ss %.2f ps, %d new limit violations, %d cells back" \
      [expr {$round + 1}] $setup [worst_slack ff min] [worst_slack ss min] [dict size $new_violators] [dict size $suspects]]
    # A moved flop changes the load on the clock tree, which reaches paths
    # that neither pass it nor share a net with it
    if {[dict size $suspects] == 0} {
      dict for {inst estimate} $moves {
        if {[dict exists $::registers $inst]} {
          dict set suspects $inst 1
        }
      }
      puts "VT undo: no move on the failing paths, [dict size $suspects] moved flops go back"
    }
    if {[dict size $suspects] == 0} {
      break
    }
    foreach inst [dict keys $suspects] {
      swap $inst [dict get $::from_master $inst]
      dict set ::frozen $inst 1
      dict unset moves $inst
    }
  }

  puts "VT undo: no move left to blame, the whole batch goes back"
  dict for {inst estimate} $moves {
    swap $inst [dict get $::from_master $inst]
    dict set ::frozen $inst 1
  }
  return [dict create]
}

# PASSES
# Sample swaps, one cell at a time, give per master the increase of a
# cell's worst path as a share of its stage delay. A pass takes every cell
# whose slack above the floor covers its own increase, foretells the
# arrivals at the endpoints from these increases, and drops moves until no
# endpoint falls below the floor. The timer then checks what is left.
set min_moves 20
set max_passes 12
set samples_per_master 5

foreach {from to} {SL L L R} {
  set by_base [dict create]
  dict for {inst kind} $movable {
    if {![dict exists $frozen $inst]
        && [regexp {^(.+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt] && $vt eq $from} {
      dict lappend by_base $base $inst
    }
  }

  # SAMPLE
  set ratios [dict create]
  set all_ratios {}
  dict for {base insts} $by_base {
    set timed {}
    foreach inst $insts {
      if {[setup_slack $inst] < 1e29} {
        lappend timed $inst
      }
    }
    set count [llength $timed]
    set samples [expr {min($count, $samples_per_master)}]
    for {set i 0} {$i < $samples} {incr i} {
      set inst [lindex $timed [expr {int(($i + 0.5) * $count / $samples)}]]
      set slack [setup_slack $inst]
      set delay [stage_delay $inst]
      swap $inst ${base}_ASAP7_75t_$to
      set ratio [expr {($slack - [setup_slack $inst]) / max($delay, 1.0)}]
      swap $inst ${base}_ASAP7_75t_$from
      dict lappend ratios $base $ratio
      lappend all_ratios $ratio
    }
  }
  if {[llength $all_ratios] == 0} {
    continue
  }
  set all_ratios [lsort -real $all_ratios]
  set typical_ratio [lindex $all_ratios [expr {[llength $all_ratios] / 2}]]
  set delay_ratio [dict create]
  dict for {base insts} $by_base {
    set ratio $typical_ratio
    if {[dict exists $ratios $base] && [llength [dict get $ratios $base]] >= 3} {
      set sorted [lsort -real [dict get $ratios $base]]
      set ratio [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    dict set delay_ratio $base [expr {max($ratio, 0.05)}]
  }
  puts [format "VT sample %s to %s: %d swaps over %d masters, median increase %.0f%% of stage delay" \
    $from $to [llength $all_ratios] [dict size $by_base] [expr {100 * $typical_ratio}]]

  # BATCHES
  set ss_scene [sta::find_scene ss]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set increase [dict create]
    set priority [dict create]
    dict for {base insts} $by_base {
      foreach inst $insts {
        if {[dict exists $frozen $inst] || [[$inst getMaster] getName] ne "${base}_ASAP7_75t_$from"} {
          continue
        }
        set room [expr {[setup_slack $inst] - $setup_floor}]
        set estimate [expr {[dict get $delay_ratio $base] * max([stage_delay $inst], 1.0)}]
        if {$room > $estimate} {
          dict set increase $inst $estimate
          set leakage [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $ss_scene] 2]
          dict set priority $inst [expr {$leakage / $estimate}]
        }
      }
    }
    set tried [dict size $increase]

    # Pin slacks
    set input_slack [dict create]
    dict for {inst entries} $inputs {
      foreach entry $entries {
        dict set input_slack [lindex $entry 0] [pin_slack [lindex $entry 0]]
      }
    }
    set endpoint_slack [dict create]
    foreach {inst iterm driver} $endpoints {
      dict set endpoint_slack $iterm [pin_slack $iterm]
    }

    # Along the path that sets a short endpoint's arrival, the moves with
    # the least leakage per expected increase are dropped first
    set rounds 0
    while {$rounds < 400} {
      set shift_memo [dict create]
      set shift_source [dict create]
      set dropped [dict create]
      set short 0
      foreach {inst iterm driver} $endpoints {
        if {$driver eq ""} {
          set path_cells {}
          set shift [arrival_shift $inst]
        } else {
          set path_cells [list $inst]
          set shift [expr {[arrival_shift $driver]
                           + ([dict exists $increase $inst] ? [dict get $increase $inst] : 0.0)}]
        }
        set shortfall [expr {$setup_floor - ([dict get $endpoint_slack $iterm] - $shift)}]
        if {$shortfall <= 0} {
          continue
        }
        incr short
        for {set cell [expr {$driver eq "" ? $inst : $driver}]} {$cell ne ""} {set cell [dict get $shift_source $cell]} {
          lappend path_cells $cell
        }
        set moved {}
        foreach cell $path_cells {
          if {[dict exists $increase $cell]} {
            lappend moved [list $cell [dict get $priority $cell]]
          }
        }
        set covered 0.0
        foreach entry $moved {
          if {[dict exists $dropped [lindex $entry 0]]} {
            set covered [expr {$covered + [dict get $increase [lindex $entry 0]]}]
          }
        }
        foreach entry [lsort -real -index 1 $moved] {
          set cell [lindex $entry 0]
          if {$covered >= $shortfall} {
            break
          }
          if {![dict exists $dropped $cell]} {
            dict set dropped $cell 1
            set covered [expr {$covered + [dict get $increase $cell]}]
          }
        }
      }
      if {$short == 0} {
        break
      }
      incr rounds
      foreach cell [dict keys $dropped] {
        dict unset increase $cell
      }
    }

    set moves $increase
    dict for {inst estimate} $moves {
      dict set from_master $inst [[$inst getMaster] getName]
      swap $inst [twin_of [dict get $from_master $inst]]
    }
    set batch [dict size $moves]
    set moves [repair_batch $moves]
    puts [format "VT pass %d %s to %s: %d cells with room, %d in the batch after %d rounds, %d moved, setup at ss %.2f ps" \
      $pass $from $to $tried $batch $rounds [dict size $moves] [worst_slack ss max]]
    if {[dict size $moves] < $min_moves} {
      break
    }
  }
}

# FINAL TIMING
# Extracted again to have every net timed afresh
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set end_setup [worst_slack ss max]
set end_hold_ff [worst_slack ff min]
set end_hold_ss [worst_slack ss min]
set end_violators [limit_violators]
set new_violators {}
foreach pin [dict keys $end_violators] {
  if {![dict exists $start_violators $pin]} {
    lappend new_violators $pin
  }
}

# SUMMARY
set moved_by_master [dict create]
set moved_by_step [dict create SL->L 0 L->R 0 SL->R 0]
set moved_by_kind [dict create flop 0 logic 0 buffer 0 hold 0]
dict for {inst kind} $movable {
  set before [dict get $original_master $inst]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  regexp {^(.+)_ASAP7_75t_(\w+)$} $before -> base from
  regexp {_ASAP7_75t_(\w+)$} $after -> to
  dict incr moved_by_master "$base $from $to"
  dict incr moved_by_step $from->$to
  dict incr moved_by_kind $kind
}
foreach key [lsort [dict keys $moved_by_master]] {
  lassign $key base from to
  puts "VT moved $base from $from to $to: [dict get $moved_by_master $key]"
}
set moved_total [expr {[dict get $moved_by_step SL->L] + [dict get $moved_by_step L->R] + [dict get $moved_by_step SL->R]}]
puts [format "VT summary: moved %d cells (SL->L %d, L->R %d, SL->R %d), by kind: flops %d, logic %d, buffers %d, hold buffers %d" \
  $moved_total [dict get $moved_by_step SL->L] [dict get $moved_by_step L->R] [dict get $moved_by_step SL->R] \
  [dict get $moved_by_kind flop] [dict get $moved_by_kind logic] [dict get $moved_by_kind buffer] [dict get $moved_by_kind hold]]
puts [format "VT setup at ss: %.2f ps before, %.2f ps after" $start_setup $end_setup]
puts [format "VT hold at ff: %.2f ps before, %.2f ps after" $start_hold_ff $end_hold_ff]
puts [format "VT hold at ss: %.2f ps before, %.2f ps after" $start_hold_ss $end_hold_ss]
set end_leakage [std_cell_leakage ss]
set end_design_leakage [lindex [sta::design_power [sta::find_scene ss]] 2]
puts [format "VT leakage at ss, standard cells: %.1f uW before, %.1f uW after (%.1f%%)" \
  [expr {$start_leakage * 1e6}] [expr {$end_leakage * 1e6}] [expr {100 * $end_leakage / $start_leakage}]]
puts [format "VT leakage at ss, design: %.1f uW before, %.1f uW after (%.1f%%)" \
  [expr {$start_design_leakage * 1e6}] [expr {$end_design_leakage * 1e6}] \
  [expr {100 * $end_design_leakage / $start_design_leakage}]]
puts [format "VT run time %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

report_check_types -max_delay -corner ss
report_check_types -min_delay -corner ss
report_check_types -min_delay -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_power -corner ss

if {$end_setup < $setup_floor || $end_hold_ff < [dict get $hold_floor ff]
    || $end_hold_ss < [dict get $hold_floor ss] || [llength $new_violators]} {
  error "VT stage ends below a floor or with new limit violations: [lrange $new_violators 0 9]"
}

# OUTPUTS
if {[llength $lifted_cells]} {
  set_dont_use $lifted_cells
}
write_stage vt
