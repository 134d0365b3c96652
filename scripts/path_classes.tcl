# PATH CLASSES
# Each register belongs to the first class whose pattern its name matches
set register_classes {
  quantizer       {\.u_lane\.u_quantizer\.}
  distortion_low  {\.u_lane\.u_distortion_low\.}
  distortion_mid  {\.u_lane\.u_distortion_mid\.}
  distortion_high {\.u_lane\.u_distortion_high\.}
  acs             {\.u_lane\.u_acs\.}
  rate_row        {^u_rate_row\.}
  lane_other      {^gen_lane\[\d+\]\.u_lane\.}
}

proc register_class {name} {
  set name [string map {\\ {}} $name]
  foreach {class pattern} $::register_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return other
}

# A path from a north input or to a south output, from a macro or into a
# macro clock gate's enable takes that class ahead of its register's
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[string match tp_* $end_name]} {
    return south_outputs
  }
  if {[string match qz_* $start_name]} {
    return north_inputs
  }
  if {[regexp {\.u_ram(_high|_low)?\.u_(read_|write_)?clock_gate\.u_icg/ENA$} $end_name]} {
    return macro_gate_enables
  }
  if {[regexp {\.u_macro/} $start_name]} {
    return macro_read_data
  }
  if {[regexp {^(.*)/[^/]+$} $end_name -> inst]} {
    return [register_class $inst]
  }
  return other
}

# Worst slack, failing ends and total negative slack by class, over the
# worst path to each end with less than limit_ps of setup slack
proc report_path_classes {title limit_ps} {
  set classes [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit_ps] {
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0 0.0 1e30]
    }
    lassign [dict get $classes $class] ends failing tns worst
    incr ends
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    dict set classes $class [list $ends $failing $tns [expr {min($worst, $slack)}]]
  }
  puts "Path classes $title (setup, ends within $limit_ps ps)"
  puts [format "%-20s %7s %7s %10s %9s" class ends failing tns_ps worst_ps]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] ends failing tns worst
    puts [format "%-20s %7d %7d %10.1f %9.1f" $class $ends $failing $tns $worst]
  }
}

# SLVT cells in the fan-in cone of each register class's data pins. A cell
# that feeds several classes counts in each.
proc report_slvt_cones {title} {
  set cells 0
  set slvt 0
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [regexp {^(DFF|SDF)} $master]} {
      dict lappend pins [register_class [$inst getName]] [sta::db_to_sta_pin $data]
    }
  }
  puts [format "SLVT %s: %d of %d cells (%.1f%%), cap 35%% is %d" $title $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [expr {int(0.35 * $cells)}]]
  puts [format "%-20s %9s %7s %7s" cone registers cells slvt]
  foreach class [lsort [dict keys $pins]] {
    set cone_cells 0
    set cone_slvt 0
    foreach cell [get_fanin -to [dict get $pins $class] -flat -only_cells] {
      if {[get_full_name $cell] eq ""} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|ICG)} $master]} {
        continue
      }
      incr cone_cells
      if {[string match *_ASAP7_75t_SL $master]} {
        incr cone_slvt
      }
    }
    puts [format "%-20s %9d %7d %7d" $class [llength [dict get $pins $class]] $cone_cells $cone_slvt]
  }
}
