set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$tech getDbUnitsPerMicron]

# Union of rectangles {x0 y0 x1 y1}, cut into horizontal bands. With a frame
# it returns the part of the frame that the rectangles leave free.
proc band_union {rects {frame {}}} {
  set ys {}
  foreach rect $rects {
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  if {$frame ne {}} {
    lassign $frame frame_x0 frame_y0 frame_x1 frame_y1
    set clipped {}
    foreach y $ys {
      if {$y > $frame_y0 && $y < $frame_y1} {
        lappend clipped $y
      }
    }
    set ys [concat $clipped [list $frame_y0 $frame_y1]]
  }
  set ys [lsort -integer -unique $ys]

  set bands {}
  set open [dict create]
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans {}
    foreach rect $rects {
      if {[lindex $rect 1] <= $y0 && [lindex $rect 3] >= $y1} {
        lappend spans [list [lindex $rect 0] [lindex $rect 2]]
      }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
      } else {
        lappend merged $span
      }
    }
    if {$frame ne {}} {
      set free {}
      set x $frame_x0
      foreach span $merged {
        lassign $span span_x0 span_x1
        if {$span_x0 > $x} {
          lappend free [list $x [expr {min($span_x0, $frame_x1)}]]
        }
        set x [expr {max($x, $span_x1)}]
      }
      if {$x < $frame_x1} {
        lappend free [list $x $frame_x1]
      }
      set merged $free
    }

    set still_open [dict create]
    foreach span $merged {
      if {[dict exists $open $span]} {
        dict set still_open $span [dict get $open $span]
      } else {
        dict set still_open $span $y0
      }
    }
    dict for {span start} $open {
      if {![dict exists $still_open $span]} {
        lappend bands [list [lindex $span 0] $start [lindex $span 1] $y0]
      }
    }
    set open $still_open
  }
  dict for {span start} $open {
    lappend bands [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $bands
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect_line {rect} {
  return "      RECT [join [lmap value $rect {microns $value}] { }] ;"
}

set die [$block getDieArea]
set die_rect [box_rect $die]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die of $design does not start at 0 0"
}
set width [$die xMax]
set height [$die yMax]

# SIGNAL WIRING
# The abstract leaves M7 open apart from the supply landings, so it is
# wrong as soon as a signal wire or via reaches M7 or above.
set m7_level [[$tech findLayer M7] getRoutingLevel]
set shape_walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
set high_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shape_walker begin $wire
  while {[$shape_walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level >= $m7_level} {
      lappend high_shapes "[$net getName] [box_rect $shape]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend high_shapes "[$net getName] special wiring"
      }
    }
  }
}
if {[llength $high_shapes]} {
  puts [join [lrange $high_shapes 0 9] \n]
  error "[llength $high_shapes] signal shapes on M7 or above, or in special wiring"
}

# Cells are not searched for M7 shapes, so none may have any
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists checked([$master getName])]} {
    continue
  }
  set checked([$master getName]) 1
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set boxes [concat $boxes [$mpin getGeometry]]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= $m7_level} {
      error "cell [$master getName] has shapes on [[$box getTechLayer] getName]"
    }
  }
}

# SUPPLY SHAPES
# M7 holds the landings of the stacked vias, M8 and M9 the straps that
# become the supply pins.
set m7_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  foreach layer_name {M8 M9} {
    set strap_shapes($net_name,$layer_name) {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set boxes [$box getViaBoxes]
      } else {
        set boxes [list $box]
      }
      foreach shape_box $boxes {
        set layer_name [[$shape_box getTechLayer] getName]
        if {$layer_name eq "M7"} {
          lappend m7_shapes [box_rect $shape_box]
        } elseif {$layer_name in {M8 M9}} {
          lappend strap_shapes($net_name,$layer_name) [box_rect $shape_box]
        }
      }
    }
  }
}
set m7_obstructions [band_union $m7_shapes]

# PIN WINDOWS
# Each M4 or M5 pin gets a window in the obstruction of its layer, reaching
# the die edge and clearing the pin by one track or more on its other three
# sides. The kit sets USEMINSPACING OBS OFF, so the router spaces a wire from
# an obstruction by the obstruction's width, and a wire that enters the pin
# needs the wide-metal spacing of the layer's table (0.072 um on M4 and M5)
# rather than the minimum.
set pin_lines {}
foreach layer_name {M4 M5} {
  set windows($layer_name) {}
}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set use [$bterm getSigType]
  set shapes {}

  if {$use in {POWER GROUND}} {
    set net_name [$net getName]
    foreach layer_name {M8 M9} {
      if {![info exists strap_shapes($net_name,$layer_name)]} {
        error "supply pin $name has no straps on $layer_name"
      }
      foreach rect [band_union $strap_shapes($net_name,$layer_name)] {
        lappend shapes $layer_name $rect
      }
    }
  } else {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        if {$layer_name ni {M4 M5}} {
          error "pin $name is on $layer_name, where the abstract gives no access"
        }
        set rect [box_rect $box]
        lappend shapes $layer_name $rect
        set grow [expr {max([$layer getSpacing [expr {max($width, $height)}]], [$layer getPitch])}]
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0} {
          set window [list 0 [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        } elseif {$x1 >= $width} {
          set window [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] $width [expr {$y1 + $grow}]]
        } elseif {$y0 <= 0} {
          set window [list [expr {$x0 - $grow}] 0 [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        } elseif {$y1 >= $height} {
          set window [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] $height]
        } else {
          error "pin $name does not reach the die edge"
        }
        lassign $window x0 y0 x1 y1
        lappend windows($layer_name) [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
          [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      }
    }
  }
  if {![llength $shapes]} {
    error "pin $name has no shapes"
  }

  lappend pin_lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
  set current ""
  foreach {layer_name rect} $shapes {
    if {$layer_name ne $current} {
      lappend pin_lines "      LAYER $layer_name ;"
      set current $layer_name
    }
    lappend pin_lines [rect_line $rect]
  }
  lappend pin_lines "    END" "  END $name"
}

# OBSTRUCTIONS
set obstruction_lines {}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  lappend obstruction_lines "    LAYER $layer_name ;"
  if {[info exists windows($layer_name)]} {
    set rects [band_union $windows($layer_name) $die_rect]
  } else {
    set rects [list $die_rect]
  }
  foreach rect $rects {
    lappend obstruction_lines [rect_line $rect]
  }
}

lappend obstruction_lines "    LAYER M7 ;"
foreach rect $m7_obstructions {
  lappend obstruction_lines [rect_line $rect]
}

# LEF
set lef_file $layout_dir/$design.lef
set channel [open $lef_file.new w]
puts $channel "# Generated by make abstract, part of make handoff, from the routed block"
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  SIZE [microns $width] BY [microns $height] ;"
puts $channel "  SYMMETRY X Y ;"
puts $channel [join $pin_lines \n]
puts $channel "  OBS"
puts $channel [join $obstruction_lines \n]
puts $channel "  END"
puts $channel "END $design\n"
puts $channel "END LIBRARY"
close $channel
file rename -force $lef_file.new $lef_file

puts "abstract: [llength [$block getBTerms]] pins, [llength $m7_obstructions] M7 landings,\
  [llength $windows(M4)] M4 and [llength $windows(M5)] M5 pin windows"
