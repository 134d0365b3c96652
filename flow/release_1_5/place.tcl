set previous_stage scan
source [file join [file dirname [file dirname [info script]]] setup.tcl]

# RING REGISTERS
# The ring node's input registers and their clock gates stand beside the
# west pins, and its output registers, their clock gate and the inverters
# that drive the pins beside the east pins. Each set is held in a region
# next to its pins, so that the path between abutted instances is two short
# wires and every path from a ring input stays short.
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set ring_low [$core yMax]
set ring_high [$core yMin]
set ring_out_drivers {}
foreach bterm [$block getBTerms] {
  if {![string match ring_* [$bterm getName]] || [string match ring_*rst_n [$bterm getName]] || [$bterm getName] eq "ring_clk"} {
    continue
  }
  set box [$bterm getBBox]
  set ring_low [expr {min($ring_low, [$box yMin])}]
  set ring_high [expr {max($ring_high, [$box yMax])}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ring_out_drivers [[$iterm getInst] getName]
      }
    }
  }
}
set region_width [expr {round(5.4 * $dbu)}]
set region_margin [expr {round(1.08 * $dbu)}]
set region_y0 [expr {max([$core yMin], $ring_low - $region_margin)}]
set region_y1 [expr {$ring_high + $region_margin}]
set ring_in_cells {u_ring_node.in_data_q* u_ring_node.in_valid_q* u_ring_node.in_accept_q*
  u_ring_node.u_in_gate.* u_ring_node.u_in_data_gate.*}
set ring_out_cells [concat {u_ring_node.ring_out_* u_ring_node.u_out_gate.*} $ring_out_drivers]
set ring_regions [list \
  ring_in [$core xMin] [expr {[$core xMin] + $region_width}] $ring_in_cells \
  ring_out [expr {[$core xMax] - $region_width}] [$core xMax] $ring_out_cells]
foreach {name x0 x1 patterns} $ring_regions {
  set region [odb::dbRegion_create $block ${name}_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $region_y0 $x1 $region_y1
  set matched [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        dict incr matched $pattern
        break
      }
    }
  }
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
      error "ring region $name: no cell matches $pattern"
    }
  }
  puts "Ring region $name: [tcl::mathop::+ {*}[dict values $matched]] cells"
}

# LANE ORDER
# The four lanes are alike, so placement may put them in any order, and a
# lane far from its spare cluster leaves the cluster of no use to a later
# metal-only change. Each lane's registers and the logic in front of them are
# moved so that their centroid lies on the lane's spare cluster, and global
# placement starts from those places.
set lane_of [dict create]
foreach lane {0 1 2 3} {
  set data_pins {}
  set spare_x 0
  set spare_y 0
  set spares 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^spare_lane${lane}_\\d+$" $name]} {
      set box [$inst getBBox]
      set spare_x [expr {$spare_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set spare_y [expr {$spare_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr spares
    } elseif {[string match "gen_lane\\\[$lane\\\].u_lane.*" $name] && [$inst findITerm D] ne "NULL"} {
      lappend data_pins [sta::db_to_sta_pin [$inst findITerm D]]
    }
  }
  if {$spares == 0 || [llength $data_pins] == 0} {
    error "lane order: lane $lane has $spares spare cells and [llength $data_pins] registers"
  }
  set cells {}
  foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $lane_of [$inst getName]]} {
      continue
    }
    dict set lane_of [$inst getName] $lane
    lappend cells $inst
  }
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set shift_x [expr {round($spare_x / $spares - $sum_x / [llength $cells])}]
  set shift_y [expr {round($spare_y / $spares - $sum_y / [llength $cells])}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x + $shift_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y + $shift_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
  puts [format "Lane order: lane %d, %d cells moved by %.1f, %.1f um to its spare cluster" \
    $lane [llength $cells] [expr {$shift_x / double($dbu)}] [expr {$shift_y / double($dbu)}]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65 -skip_initial_place

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_delay -corner ss
report_check_types -min_delay -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Placement: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_stage place
