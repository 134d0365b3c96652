set previous_stage start
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# SPARE MAP
set map_nets [dict create]
set map_spares {}
set map_moves {}
set map [open $::env(SPARE_MAP)]
set line_number 0
while {[gets $map line] >= 0} {
  incr line_number
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    net {
      dict set map_nets [lindex $words 1] [lindex $words 2]
    }
    spare {
      lappend map_spares [lrange $words 1 end]
    }
    move {
      lappend map_moves [lrange $words 1 4]
    }
    default {
      error "spare map line $line_number: cannot read '$line'"
    }
  }
}
close $map

# Instance names with brackets are kept escaped in the database
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $name has no pin $pin"
  }
  return $iterm
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return "(none)"
  }
  return [$net getName]
}

# RELEASE 1.2 NETS
# Each net that the change reads must still have the driver that the map
# gives, since its name alone says nothing of what it carries
dict for {name driver} $map_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "release 1.2 net $name is missing"
  }
  lassign [split $driver /] driver_inst driver_pin
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver_inst && [[$iterm getMTerm] getName] eq $driver_pin} {
      set found 1
    }
  }
  if {!$found} {
    error "release 1.2 net $name is not driven by $driver"
  }
}

set changed_nets [dict create]
proc mark_changed {net} {
  dict set ::changed_nets [$net getName] 1
}

# A map net is a release 1.2 net, a new eco_ net or the net on a spare's pin
proc resolve_net {reference} {
  if {[string first / $reference] >= 0} {
    lassign [split $reference /] name pin
    set net [[find_iterm $name $pin] getNet]
    if {$net eq "NULL"} {
      error "$reference has no net"
    }
    return $net
  }
  if {[string match eco_* $reference]} {
    set net [$::block findNet $reference]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $reference]
    }
    return $net
  }
  if {![dict exists $::map_nets $reference]} {
    error "net $reference is not listed among the release 1.2 nets"
  }
  return [$::block findNet $reference]
}

# SPARE CONNECTIONS
# An input comes off the spare's own tie, and a gate's output gets the new
# net. A spare flop keeps its clock, scan enable and chain. Spare gates are
# dont_touch, which is lifted only while their pins move.
set used_spares {}
foreach entry $map_spares {
  set pins [lassign $entry name cluster cell signal]
  set inst [find_instance $name]
  set master [[$inst getMaster] getName]
  if {$master ne "${cell}_ASAP7_75t_R"} {
    error "spare $name is $master, not $cell"
  }
  set tie_net [$block findNet ${name}_low]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach connection $pins {
    lassign [split $connection =] pin reference
    set iterm [find_iterm $name $pin]
    set net [resolve_net $reference]
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] ne $tie_net} {
        error "spare $name pin $pin is on [net_name [$iterm getNet]], not on its tie"
      }
      $iterm disconnect
      mark_changed $tie_net
    } elseif {[$iterm getNet] ne "NULL"} {
      error "spare $name output $pin already drives [net_name [$iterm getNet]]"
    }
    $iterm connect $net
    mark_changed $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      mark_changed [$iterm getNet]
    }
  }
  $inst setDoNotTouch $dont_touch
  lappend used_spares $name
  puts [format "ECO spare %-20s %-9s %-8s %s" $name $cluster $cell $signal]
}

# MOVED PINS
foreach entry $map_moves {
  lassign $entry name pin from to
  set iterm [find_iterm $name $pin]
  if {[net_name [$iterm getNet]] ne $from} {
    error "$name pin $pin is on [net_name [$iterm getNet]], not on $from"
  }
  set net [resolve_net $to]
  $iterm disconnect
  $iterm connect $net
  mark_changed [$block findNet $from]
  mark_changed $net
  puts "ECO move $name/$pin from $from to $to"
}

# Every new net must have one driver and a load
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match *_low $name])} {
    error "net $name has $drivers drivers and $loads loads"
  }
}

# ROUTING OF THE CHANGED NETS
# Only the nets whose pins changed lose their wires. The router keeps the
# rest, and M7 to M9 carry no signal, so the supply layers stay as made.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15
global_route -start_incremental
foreach name [lsort [dict keys $changed_nets]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
global_connect

# CHECKS
drt::check_drc -output_file $layout_dir/final_drc.rpt
check_antennas -verbose
puts "ECO changed nets: [dict size $changed_nets]"
puts "ECO used spares: [llength $used_spares]"

# OUTPUTS
write_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $layout_dir/final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

# CHANGED NETS
# Length of each changed net and the slew at each of its pins, for the record
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double([$tech getDbUnitsPerMicron])}]
  }
  puts [format "ECO net %s length %.1f um" $name $length]
  foreach iterm [$net getITerms] {
    report_slews [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
# Worst setup at SS and hold at FF through each used spare's output
foreach name $used_spares {
  foreach iterm [[find_instance $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      puts "ECO paths through $name"
      report_checks -through $pin -path_delay max -corner ss -format end
      report_checks -through $pin -path_delay min -corner ff -format end
    }
  }
}

report_check_types -max_delay -corner ss
report_check_types -min_delay -corner ss
report_check_types -max_delay -corner ff
report_check_types -min_delay -corner ff
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
