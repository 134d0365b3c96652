set previous_stage pdn
source [file join [file dirname [info script]] setup.tcl]

set core_chains 7
set serpentine_band 5.4
set db [ord::get_db]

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

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, since the
# twin has two pins more and cannot simply take the old master's place.
set scan_enable [port_net scan_en]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set twin_name [scan_twin [$old_master getName]]
  if {$twin_name eq ""} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {[$old_master findMTerm QN] ne "NULL" ? "QN" : "Q"}]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  [$flop findITerm CLK] connect $clock_net
  if {$data_net ne "NULL"} {
    [$flop findITerm D] connect $data_net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$output_pin eq "Q" && $output ne "NULL"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_R] ${name}_q]
    [$inverter findITerm Y] connect $output
    [$inverter findITerm A] connect [output_net $flop QN]
    incr inverted
  } elseif {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  incr swapped
}
global_connect
puts "Scan: $swapped flops replaced by scan flops, $inverted of them with an output inverter"

# SCAN OUTPUT TIE-OFFS
# The netlist drives scan_out low. The ports are taken off those nets and
# the drivers that are left without loads are removed.
set dead_nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend dead_nets [[$bterm getNet] getName]
    $bterm disconnect
  }
}
set removed 0
while {[llength $dead_nets] > 0} {
  set dead_nets [lassign $dead_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend dead_nets [[$input getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Scan: removed $removed tie-off cells"

# FIRST PLACEMENT
global_placement -density 0.6

# SPARE CELLS
# Only an outline that lists spare clusters gets them
source $::env(OUTLINE)
if {[info exists spare_clusters]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# CLOCK DOMAINS
# A flop's domain is the clock port behind its CLK pin, traced back
# through buffers, inverters and clock gates.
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

# A synchronizer's first stage samples a reset input or a flop of the
# other domain, perhaps through buffers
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
# Chains run from north to south in serpentine bands, since scan_in is on
# the north edge and scan_out on the south edge.
proc location {inst} {
  lassign [$inst getLocation] x y
  set scale [$::block getDbUnitsPerMicron]
  return [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
}

proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set band [expr {int(floor(-$y / $::serpentine_band))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

set by_x [lsort -real -index 0 [lmap flop $core_flops {list [lindex [location $flop] 0] $flop}]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]]
}
lappend chains [serpentine $ring_flops]

# STITCHING
# The scan flops have only QN, so every stage inverts. A chain of odd
# length gets an inverter in front of its scan_out, which makes every chain
# a plain delay from scan_in to scan_out.
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "chain position flop inverted"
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
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous_net
    set previous_net [output_net $flop QN]
    puts $chain_file "$chain $position [$flop getName] [expr {$position % 2}]"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $flops] % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_R] scan_out_inverter_$chain]
    [$inverter findITerm A] connect $previous_net
    set previous_net [odb::dbNet_create $block scan_out_$chain]
    [$inverter findITerm Y] connect $previous_net
  }
  $scan_out connect $previous_net
  puts "Scan: chain $chain has [llength $flops] flops"
}
close $chain_file
global_connect

write_stage scan
