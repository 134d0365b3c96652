set platform_dir $::env(PLATFORM_DIR)
set route_dir $::env(ARRAY_ROUTE_DIR)
set copies 4
set through_count $::env(THROUGH_NETS)
set_thread_count $::env(THREADS)
file mkdir $route_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $::env(MACRO)]
if {$master eq "NULL"} {
  error "the abstract holds no macro $::env(MACRO)"
}
set width [$master getWidth]
set height [$master getHeight]
set margin [expr {round(15.36 * $dbu)}]   ;# a whole number of M4, M6 and M8 pitches
set top_y [expr {$height + 2 * $margin}]

# ARRAY
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip array]
$block setDieArea [odb::new_Rect 0 0 [expr {$copies * $width}] $top_y]
for {set copy 0} {$copy < $copies} {incr copy} {
  set inst [odb::dbInst_create $block $master copy$copy]
  $inst setOrient R0
  $inst setLocation [expr {$copy * $width}] $margin
  $inst setPlacementStatus FIRM
}

# TRACKS
# The kit's pattern, once for the array die from its origin. No copy gets a
# pattern of its own, so a width that is not a whole number of a layer's
# pitch leaves the later copies' pins and landings off that layer's tracks.
source $platform_dir/openRoad/make_tracks.tcl
foreach layer_name {M5 M7} {
  set grid_x [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX]
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  for {set copy 1} {$copy < $copies} {incr copy} {
    set shift [expr {$copy * $width % $step}]
    if {$shift != 0} {
      puts [format "INFO copy %d lies %.3f um off the %s tracks of the array" $copy [expr {double($shift) / $dbu}] $layer_name]
    }
  }
}

# FREE M7 TRACKS OVER COPY 1
# A track is free when a minimum-width wire on it clears every landing by
# the spacing that the landing's width asks for.
set m7 [$tech findLayer M7]
set m7_width [$m7 getWidth]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_first [lindex $m7_tracks 0]
set m7_step [expr {[lindex $m7_tracks 1] - $m7_first}]
set copy1_box [[$block findInst copy1] getBBox]
set copy1_tracks {}
foreach x $m7_tracks {
  if {$x >= [$copy1_box xMin] && $x <= [$copy1_box xMax]} {
    lappend copy1_tracks $x
  }
}
array unset blocked
foreach inst [$block getInsts] {
  set x_origin [[$inst getBBox] xMin]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    set box_width [expr {min([$box getDX], [$box getDY])}]
    set clearance [expr {[$m7 getSpacing $box_width [$box getDY]] + $m7_width / 2}]
    set low [expr {$x_origin + [$box xMin] - $clearance}]
    set high [expr {$x_origin + [$box xMax] + $clearance}]
    set first [expr {int(floor(double($low - $m7_first) / $m7_step)) + 1}]
    set last [expr {int(ceil(double($high - $m7_first) / $m7_step)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set blocked($index) 1
    }
  }
}
set free_tracks 0
foreach x $copy1_tracks {
  if {![info exists blocked([expr {($x - $m7_first) / $m7_step}])]} {
    incr free_tracks
  }
}
puts "FIGURE array_m7_free_tracks_copy1 $free_tracks of [llength $copy1_tracks]"

proc add_port {net name layer x0 y0 x1 y1 io_type} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io_type
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

proc opposite {io_type} {
  return [dict get {INPUT OUTPUT OUTPUT INPUT INOUT INOUT} $io_type]
}

# EDGE PINS
# North and south pins of every copy reach a chip pin straight above or
# below on the same layer, and the ring joins each copy to the next.
set edge_nets 0
set ring_nets 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  for {set copy 0} {$copy < $copies} {incr copy} {
    set inst [$block findInst copy$copy]
    set x0 [expr {$copy * $width + [$box xMin]}]
    set x1 [expr {$copy * $width + [$box xMax]}]
    set pin_height [expr {[$box yMax] - [$box yMin]}]
    if {[$box yMax] == $height} {
      set net [odb::dbNet_create $block copy${copy}_$name]
      [$inst findITerm $name] connect $net
      add_port $net [$net getName] $layer $x0 [expr {$top_y - $pin_height}] $x1 $top_y [opposite [$mterm getIoType]]
      incr edge_nets
    } elseif {[$box yMin] == 0} {
      set net [odb::dbNet_create $block copy${copy}_$name]
      [$inst findITerm $name] connect $net
      add_port $net [$net getName] $layer $x0 0 $x1 $pin_height [opposite [$mterm getIoType]]
      incr edge_nets
    } elseif {[string match ring_out_* $name] && $copy < $copies - 1} {
      set net [odb::dbNet_create $block ring${copy}_[string range $name 9 end]]
      [$inst findITerm $name] connect $net
      [[$block findInst copy[expr {$copy + 1}]] findITerm ring_in_[string range $name 9 end]] connect $net
      incr ring_nets
    }
  }
}

# THROUGH NETS
# Each runs from the north edge of the chip to the south edge on an M7 track
# over one copy, which it can cross only on M7. The tracks are spread evenly,
# so some of them start under a column of supply landings and must step aside.
set through_nets {}
for {set copy 0} {$copy < $copies} {incr copy} {
  for {set index 0} {$index < $through_count} {incr index} {
    set target [expr {$copy * $width + ($index + 0.5) * $width / $through_count}]
    set x [lindex $m7_tracks [expr {int(round(($target - [lindex $m7_tracks 0]) / [$m7 getPitch]))}]]
    set net [odb::dbNet_create $block through${copy}_$index]
    set x0 [expr {$x - $m7_width / 2}]
    set x1 [expr {$x + $m7_width / 2}]
    add_port $net [$net getName]_n $m7 $x0 [expr {$top_y - 2 * $m7_width}] $x1 $top_y INPUT
    add_port $net [$net getName]_s $m7 $x0 0 $x1 [expr {2 * $m7_width}] OUTPUT
    lappend through_nets $net
  }
}
puts "array: $copies copies, $edge_nets edge nets, $ring_nets ring nets, [llength $through_nets] through nets"

# ROUTING
set_routing_layers -signal M2-M7
# A stop in either router is a failed trial, not a crash of the check
if {[catch {global_route -congestion_report_file $route_dir/congestion.rpt -verbose} message]} {
  puts "FIGURE array_routed_nets 0"
  puts "FAIL global routing stopped: $message"
  exit 1
}
if {[catch {detailed_route -output_drc $route_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1} message]} {
  puts "FIGURE array_routed_nets 0"
  puts "FAIL detailed routing stopped: $message"
  exit 1
}
set violations [detailed_route_num_drvs]
write_def $route_dir/array.def

# CONNECTIVITY
# Shapes of a net are joined where they touch on a layer, and the net is
# open unless every pin ends in one group
proc touch {boxes_a boxes_b} {
  foreach a $boxes_a {
    lassign $a layer_a ax0 ay0 ax1 ay1
    foreach b $boxes_b {
      lassign $b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

proc find_group {index} {
  upvar parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

set shape_walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
set opens {}
set m7_length 0
set m7_through_nets 0
foreach net [$block getNets] {
  set groups {}
  set pins 0
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set origin [list [$inst_box xMin] [$inst_box yMin]]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + [lindex $origin 0]}] \
          [expr {[$box yMin] + [lindex $origin 1]}] [expr {[$box xMax] + [lindex $origin 0]}] \
          [expr {[$box yMax] + [lindex $origin 1]}]]
      }
    }
    lappend groups $boxes
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups $boxes
    incr pins
  }
  set wire [$net getWire]
  set net_m7 0
  if {$wire ne "NULL"} {
    $shape_walker begin $wire
    while {[$shape_walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set dx [expr {[$shape xMin] - [$via_box xMin]}]
        set dy [expr {[$shape yMin] - [$via_box yMin]}]
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
        lappend groups $boxes
      } else {
        set layer_name [[$shape getTechLayer] getName]
        lappend groups [list [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        if {$layer_name eq "M7"} {
          set dx [expr {[$shape xMax] - [$shape xMin]}]
          set dy [expr {[$shape yMax] - [$shape yMin]}]
          incr net_m7 [expr {max($dx, $dy) - min($dx, $dy)}]
        }
      }
    }
  }

  array unset parent
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set parent($index) $index
  }
  for {set a 0} {$a < [llength $groups]} {incr a} {
    for {set b [expr {$a + 1}]} {$b < [llength $groups]} {incr b} {
      if {[find_group $a] != [find_group $b] && [touch [lindex $groups $a] [lindex $groups $b]]} {
        set parent([find_group $a]) [find_group $b]
      }
    }
  }
  set roots {}
  for {set index 0} {$index < $pins} {incr index} {
    lappend roots [find_group $index]
  }
  if {[llength [lsort -unique $roots]] > 1} {
    lappend opens [$net getName]
  }
  if {[lsearch -exact $through_nets $net] >= 0} {
    incr m7_length $net_m7
    if {$net_m7 > 0} {
      incr m7_through_nets
    }
  }
}

# FIGURES
set net_count [llength [$block getNets]]
puts "FIGURE array_routed_nets $net_count"
puts "FIGURE array_violations $violations"
puts "FIGURE array_opens [llength $opens]"
puts "FIGURE array_through_nets_on_m7 $m7_through_nets of [llength $through_nets]"
puts [format "FIGURE array_through_net_m7_length_um %.1f" [expr {double($m7_length) / $dbu}]]
foreach name [lrange $opens 0 19] {
  puts "FAIL open net $name"
}
if {$violations > 0 || [llength $opens] > 0} {
  puts "FAIL the array route left $violations violations and [llength $opens] open nets"
  exit 1
}
puts "PASS $net_count nets routed without violations over $copies abutted copies"
