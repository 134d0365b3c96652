set previous_stage place
source [file join [file dirname [file dirname [info script]]] setup.tcl]

set core_chains 7
set serpentine_band 5.4
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {error "flop [$inst getName] is clocked from '$port', not from clk or ring_clk"}
  }
}

set asynchronous_ports {rst_n ring_rst_n}
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::asynchronous_ports}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set clock [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock eq "NULL"} {
      return 0
    }
    return [expr {[clock_port [$flop findITerm CLK]] ne [clock_port $clock]}]
  }
  return 0
}

# CHAIN ORDER
# On the final placement, the core flops are cut into seven strips of equal
# count from west to east, and each strip is walked from north to south in
# serpentine bands, so that every hop joins neighbours
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set band [expr {int(floor(-$y / $::serpentine_band))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$flop getName] $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

set by_x [lsort -real -index 0 [lsort -index 1 [lmap flop $core_flops {list [lindex [location $flop] 0] [$flop getName] $flop}]]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 2}]]
}
lappend chains [serpentine $ring_flops]

# STITCHING
# Every stage inverts, and a chain of odd length gets an inverter in front
# of its scan_out, placed beside the chain's last flop
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "chain position flop inverted"
set hop_length 0.0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  for {set index [expr {[llength $flops] - 1}]} {$index > 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index != [llength $flops] - 1} {
    set tail [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $tail]]
  }
  if {[first_stage [lindex $flops end]]} {
    error "chain $chain can only end on a synchronizer's first stage"
  }
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_flop ""
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous_net
    set previous_net [output_net $flop QN]
    if {$previous_flop ne ""} {
      lassign [location $previous_flop] x0 y0
      lassign [location $flop] x1 y1
      set hop_length [expr {$hop_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous_flop $flop
    puts $chain_file "$chain $position [$flop getName] [expr {$position % 2}]"
    incr position
  }
  # The last flop may stand next to its port, and sign-off wants a cell
  # between a port and the logic, so an even chain ends on a buffer
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $flops] % 2} {
    set driver [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_R] scan_out_inverter_$chain]
  } else {
    set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  }
  [$driver findITerm A] connect $previous_net
  set previous_net [odb::dbNet_create $block scan_out_$chain]
  [$driver findITerm Y] connect $previous_net
  $driver setLocation {*}[[lindex $flops end] getLocation]
  $driver setPlacementStatus PLACED
  $scan_out connect $previous_net
  puts "Scan: chain $chain has [llength $flops] flops"
}
close $chain_file
puts [format "Scan: hops between flops total %.0f um" $hop_length]

# MACRO CLOCK GATES
# Each macro's gate stands beside the clock pin that it alone drives, just
# outside the macro's halo
set macro_gate_master ICGx4_ASAP7_75t_R
set row_halo 1.08
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_gate_master} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} {
    error "macro clock gate [$inst getName] does not drive one macro clock pin alone"
  }
  set pin_box [[lindex $loads 0] getBBox]
  set macro_box [[[lindex $loads 0] getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set halo [expr {round($row_halo * $dbu)}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
  incr gates
}
if {$gates != 7} {
  error "macro clock gates: $gates found, seven expected"
}
puts "Macro clock gates: $gates placed at their pins"

# LEGALIZATION
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_gate_master} {
    set iterm [lindex [lmap term [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set pin_box [$iterm getBBox]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) + \
      abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
    puts [format "Macro clock gate %s: %.2f um from %s/%s" [$inst getName] $distance [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}

write_stage stitch
