# SPARE CELLS
# Each cluster stands beside the register centroid of its unit in the trial
# placement. Every spare cell has a tie cell of its own, which holds all
# inputs of a gate and the data input of a flop low. Spare flops take the clock of their domain and
# the scan enable, and join that domain's chain when it is stitched.
set spare_flop_master SDFHx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R
set cluster_row_width 10.8
set dbu [$block getDbUnitsPerMicron]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]

# Glob patterns whose brackets stand for themselves, against names that the
# database keeps with escaped brackets
proc name_matches {patterns name} {
  set name [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc register_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential] || ![name_matches $patterns [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spare cells: no register matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The tie's net must not share its cell's name, since a SPEF or netlist
# reader then takes the net's nodes for the cell's pins
proc tie_net {name} {
  set tie [odb::dbInst_create $::block [$::db findMaster $::tie_master] ${name}_tie]
  set net [odb::dbNet_create $::block ${name}_low]
  [$tie findITerm L] connect $net
  return [list $tie $net]
}

# The list names orientations as a DEF does
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set spare_list [open $layout_dir/spare_cells.txt w]
puts $spare_list "# unit NAME PATTERN..."
puts $spare_list "# spare NAME MASTER UNIT CLOCK X_UM Y_UM ORIENT"
puts $spare_list "# tie NAME MASTER SPARE X_UM Y_UM ORIENT"
set spares {}
set clock_of [dict create]
foreach {unit patterns core_flops ring_flops extra_gates} $spare_clusters {
  puts $spare_list "unit $unit $patterns"
  lassign [register_centre $patterns] centre_x centre_y

  # CLUSTER CONTENTS
  set members {}
  for {set index 0} {$index < $core_flops} {incr index} {
    lappend members [list $spare_flop_master clk]
  }
  for {set index 0} {$index < $ring_flops} {incr index} {
    lappend members [list $spare_flop_master ring_clk]
  }
  foreach gate [concat $spare_gates $extra_gates] {
    lappend members [list ${gate}_ASAP7_75t_R -]
  }

  # CELLS AND TIES
  set cluster {}
  set index 0
  foreach member $members {
    lassign $member master_name clock
    set name spare_${unit}_$index
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    set spare [odb::dbInst_create $block $master $name]
    lassign [tie_net $name] tie net
    if {$clock eq "-"} {
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    } else {
      [$spare findITerm D] connect $net
      [$spare findITerm SE] connect $scan_enable
      [$spare findITerm CLK] connect [port_net $clock]
    }
    dict set clock_of $name $clock
    lappend cluster $spare $tie
    lappend spares [list $unit $spare $tie]
    incr index
  }

  # ROUGH PLACE
  # Rows of cells around the centroid, which the legalizer then moves onto
  # free sites nearby
  set row_width [expr {round($cluster_row_width * $dbu)}]
  set total 0
  foreach inst $cluster {
    incr total [[$inst getMaster] getWidth]
  }
  set rows [expr {int(ceil(double($total) / $row_width))}]
  set x0 [expr {round($centre_x - $row_width / 2.0)}]
  set y [expr {round($centre_y - $rows * $row_height_dbu / 2.0)}]
  set x $x0
  foreach inst $cluster {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      incr y $row_height_dbu
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}
global_connect

# LEGALIZATION
# Every cell is legalized here, and the spares stay fixed from now on, so
# that placement and repair neither move nor remove them. Spare flops are
# not dont_touch, since the tree builder must connect their clock pins.
detailed_placement
set spare_flops 0
set spare_gates_placed 0
foreach entry $spares {
  lassign $entry unit spare tie
  $spare setPlacementStatus FIRM
  $tie setPlacementStatus FIRM
  $tie setDoNotTouch 1
  set name [$spare getName]
  set clock [dict get $clock_of $name]
  if {$clock eq "-"} {
    $spare setDoNotTouch 1
    incr spare_gates_placed
  } else {
    incr spare_flops
  }
  lassign [$spare getLocation] x y
  puts $spare_list [format "spare %s %s %s %s %.3f %.3f %s" $name [[$spare getMaster] getName] $unit $clock \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $def_orient [$spare getOrient]]]
  lassign [$tie getLocation] x y
  puts $spare_list [format "tie %s %s %s %.3f %.3f %s" [$tie getName] [[$tie getMaster] getName] $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $def_orient [$tie getOrient]]]
}
close $spare_list
puts "Spare cells: $spare_flops flops and $spare_gates_placed gates in [expr {[llength $spare_clusters] / 5}] clusters, each input tied"
