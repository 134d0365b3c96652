set platform_dir $::env(PLATFORM_DIR)
set stage $::env(CHECK_STAGE)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set failures 0

proc check {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / $::scale}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect_box {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

# Instances, pins and blockages have a bounding box, shapes are boxes
proc box {object} {
  if {[catch {$object getBBox} rect]} {
    set rect $object
  }
  return [rect_box $rect]
}

# FLOW SETTINGS
proc setting {file name} {
  set handle [open $::flow_dir/$file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "$file sets no $name"
  }
  return $value
}
set channel [setting floorplan.tcl channel]
set row_halo [setting floorplan.tcl row_halo]
set tolerance 0.005

set routing_layers {}
foreach file [glob $flow_dir/*.tcl] {
  set handle [open $file]
  foreach {-> top} [regexp -all -inline {set_routing_layers -signal M\d+-(M\d+)} [read $handle]] {
    lappend routing_layers $top
  }
  close $handle
}
check [expr {[llength $routing_layers] > 0 && [lsort -unique $routing_layers] eq "M6"}] \
  "signal routing ends on M6 in every flow script ([lsort -unique $routing_layers])"

# OUTLINE
set die [rect_box [$block getDieArea]]
set core [rect_box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Outline figures of the requirements, not of the flow
set aspect 1.5
set row_height 0.27
set utilization_band {0.535 0.545}

set height_off [expr {$die_height - $aspect * $die_width}]
check [expr {abs($height_off) <= $row_height + 1e-6}] \
  [format "die %.3f x %.3f um, aspect %.4f, height %+.3f um off %s x width (within a row, %.2f um)" \
     $die_width $die_height [expr {$die_height / $die_width}] $height_off $aspect $row_height]

set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {$stage eq "floorplan"} {
  lassign $utilization_band lowest highest
  check [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "utilization at the floorplan %.2f%% (band %.1f%% to %.1f%%)" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
} else {
  puts [format "INFO utilization after placement %.2f%%" [expr {100 * $utilization}]]
}

# Every ring pin faces a row
set ring_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^ring_(in|out)_} [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] -> shape_y0 -> shape_y1
      lappend ring_pins [list [$bterm getName] $shape_y0 $shape_y1]
    }
  }
}
set outside 0
foreach pin $ring_pins {
  lassign $pin name py0 py1
  if {$py0 < $core_y0} {
    set place below
  } elseif {$py1 > $core_y1} {
    set place above
  } else {
    continue
  }
  incr outside
  check 0 [format "%s is %s the core (y %.3f to %.3f um, core %.3f to %.3f um)" $name $place $py0 $py1 $core_y0 $core_y1]
}
set ring_names [lsort -unique [lmap pin $ring_pins {lindex $pin 0}]]
if {[llength $ring_names] == 0} {
  check 0 "ring pins lie within the core's height (no ring pin)"
} elseif {$outside == 0} {
  set heights [lsort -real [concat {*}[lmap pin $ring_pins {lrange $pin 1 2}]]]
  check 1 [format "%d ring pins lie within the core's height, y %.3f to %.3f um (core %.3f to %.3f um)" \
    [llength $ring_names] [lindex $heights 0] [lindex $heights end] $core_y0 $core_y1]
}

# MACROS
proc pin_side {inst} {
  lassign [box $inst] x0 y0 x1 y1
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box $iterm] px0 py0 px1 py1
    if {$px0 - $x0 < 1.0} {
      incr west
    } elseif {$x1 - $px1 < 1.0} {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

check [expr {[llength $macros] == 6}] "six macros ([llength $macros])"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  lassign [box $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  check [expr {$x0 >= $core_x0 - $tolerance && $y0 >= $core_y0 - $tolerance && $x1 <= $core_x1 + $tolerance && $y1 <= $core_y1 + $tolerance}] \
    "$name lies inside the core"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  if {$side eq "east"} {
    set facing [expr {$core_x1 - $x1 > $channel}]
  } elseif {$side eq "west"} {
    set facing [expr {$x0 - $core_x0 > $channel}]
  } else {
    set facing 0
  }
  check $facing "$name has its pins on one edge, facing the core ($side)"
  if {$master in {fakeram_256x64 fakeram7_64x256}} {
    check [expr {$orient eq "MY" && abs($x0 - $core_x0) <= $tolerance}] \
      "$name is in the west column, mirrored and flush with the core edge ($orient, x $x0)"
  }
  foreach other $macros {
    if {$other ne $inst} {
      check [expr {![overlaps [box $inst] [box $other]]}] "$name clears [$other getName]"
    }
  }
}

# KEEP-OUTS
# No cell may sit within the row halo of a macro, nor in the channel along
# a macro edge that has no pins and does not lie on the core edge.
if {$stage eq "place"} {
  foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    set zones [list [list [expr {$x0 - $row_halo + $tolerance}] [expr {$y0 - $row_halo + $tolerance}] \
                         [expr {$x1 + $row_halo - $tolerance}] [expr {$y1 + $row_halo - $tolerance}]]]
    lappend zones [list $x0 [expr {$y1 + $tolerance}] $x1 [expr {$y1 + $channel - $tolerance}]]
    lappend zones [list $x0 [expr {$y0 - $channel + $tolerance}] $x1 [expr {$y0 - $tolerance}]]
    if {$side eq "east"} {
      lappend zones [list [expr {$x0 - $channel + $tolerance}] $y0 [expr {$x0 - $tolerance}] $y1]
    } else {
      lappend zones [list [expr {$x1 + $tolerance}] $y0 [expr {$x1 + $channel - $tolerance}] $y1]
    }
    set intruders {}
    foreach cell $cells {
      set cell_box [box $cell]
      foreach zone $zones {
        if {[overlaps $cell_box $zone]} {
          lappend intruders [$cell getName]
          break
        }
      }
    }
    check [expr {[llength $intruders] == 0}] \
      "keep-out of [$inst getName] is free of cells ([llength $intruders] inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}])"
  }

  foreach upper $macros {
    foreach lower $macros {
      lassign [box $upper] ux0 uy0 ux1 uy1
      lassign [box $lower] lx0 ly0 lx1 ly1
      set gap [expr {$uy0 - $ly1}]
      if {$gap <= 0 || $gap > 2 * $channel || abs($ux1 - $lx1) >= $channel} {
        continue
      }
      set mouth [list $ux1 $ly1 [expr {$ux1 + 1.0}] $uy0]
      set covered 0
      foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [overlaps [box $blockage] $mouth]} {
          set covered 1
        }
      }
      check $covered "the mouth between [$upper getName] and [$lower getName] has a soft blockage"
    }
  }
}

# PINS
set north_ports {qz_valid qz_first qz_last qz_data* clk rst_n ring_clk ring_rst_n scan_en scan_in*}
set south_ports {tp_valid tp_first tp_last tp_data* scan_out*}
proc pin_of {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [[$shape getTechLayer] getName] [box $shape]]
    }
  }
  return {}
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    check [expr {[llength $layers] > 0 && [lsearch -all -inline -not -regexp $layers {^M[89]$}] eq ""}] \
      "supply $name has its pins on M8 and M9 ($layers)"
    continue
  }
  set pin [pin_of $bterm]
  if {$pin eq ""} {
    check 0 "port $name has a pin"
    continue
  }
  lassign $pin layer pin_box
  lassign $pin_box px0 py0 px1 py1
  if {[string match ring_in_* $name]} {
    set partner [$block findBTerm [string map {ring_in_ ring_out_} $name]]
    set partner_pin [expr {$partner eq "NULL" ? "" : [pin_of $partner]}]
    check [expr {$layer in {M4 M6} && abs($px0 - $die_x0) <= $tolerance}] "$name is on the west edge on M4 or M6 ($layer)"
    if {$partner_pin eq ""} {
      check 0 "$name has a placed partner on the east edge"
      continue
    }
    lassign $partner_pin partner_layer partner_box
    lassign $partner_box qx0 qy0 qx1 qy1
    check [expr {$partner_layer eq $layer && abs($qx1 - $die_x1) <= $tolerance}] "[$partner getName] is on the east edge on $layer ($partner_layer)"
    check [expr {abs(($py0 + $py1) - ($qy0 + $qy1)) <= $tolerance}] \
      [format "%s and %s are at one height (%.3f, %.3f um)" $name [$partner getName] [expr {($py0 + $py1) / 2}] [expr {($qy0 + $qy1) / 2}]]
  } elseif {[string match ring_out_* $name]} {
    continue
  } else {
    set edge none
    foreach pattern $north_ports {
      if {[string match $pattern $name]} {
        set edge north
      }
    }
    foreach pattern $south_ports {
      if {[string match $pattern $name]} {
        set edge south
      }
    }
    set on_edge [expr {($edge eq "north" && abs($py1 - $die_y1) <= $tolerance) || ($edge eq "south" && abs($py0 - $die_y0) <= $tolerance)}]
    check [expr {$on_edge && $layer eq "M5"}] "$name is on the $edge edge on M5 ($layer)"
  }
}

# SCAN CHAINS
proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

# Follows buffers and inverters back from an input pin to the driving pin
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list pin $driver]
    }
  }
  return {}
}

proc domain {flop} {
  lassign [source_of [$flop findITerm CLK]] kind name
  return [expr {$kind eq "port" ? $name : ""}]
}

set asynchronous_ports {rst_n ring_rst_n}
proc first_stage {flop} {
  lassign [source_of [$flop findITerm D]] kind from
  if {$kind eq "port"} {
    return [expr {$from in $::asynchronous_ports}]
  }
  if {$kind ne "pin"} {
    return 0
  }
  set driver [$from getInst]
  if {![is_flop [[$driver getMaster] getName]]} {
    return 0
  }
  return [expr {[domain $driver] ne [domain $flop]}]
}

set scan_flops {}
set plain_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $cell
  } elseif {[is_flop $master]} {
    lappend plain_flops $cell
  }
}
check [expr {[llength $plain_flops] == 0}] \
  "every flop is a scan flop ([llength $plain_flops] are not[expr {[llength $plain_flops] ? ", first [[lindex $plain_flops 0] getName]" : ""}])"

set bad_enables 0
foreach flop $scan_flops {
  if {[source_of [$flop findITerm SE]] ne {port scan_en}} {
    incr bad_enables
  }
}
check [expr {$bad_enables == 0}] "every scan enable is driven from scan_en ($bad_enables are not)"

# Each chain is traced from its scan_in port through SI pins, buffers and
# inverters to the scan_out port that ends it.
proc next_links {net chain} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list end $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return $found
}

# A release that stitches its chains after placement has none in its scan
# stage DEF, and CHECK_CHAINS=0 leaves them to the check of the placed one
if {![info exists ::env(CHECK_CHAINS)] || $::env(CHECK_CHAINS)} {
  set chained [dict create]
  set chain_count 0
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set ended 0
    set branched 0
    while {$net ne "NULL" && [llength $flops] < 100000} {
      set links [next_links $net $chain]
      if {[llength $links] != 1} {
        set branched [expr {[llength $links] > 1}]
        break
      }
      lassign [lindex $links 0] kind object
      if {$kind eq "end"} {
        set ended 1
        break
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    if {[llength $flops] == 0} {
      continue
    }
    incr chain_count
    set domains [lsort -unique [lmap flop $flops {domain $flop}]]
    check [expr {$ended && !$branched}] "chain $chain runs unbranched to scan_out\[$chain\] ([llength $flops] flops)"
    check [expr {[llength $domains] == 1 && $domains eq [expr {$chain < 7 ? "clk" : "ring_clk"}]}] \
      "chain $chain holds one clock domain ($domains)"
    check [expr {![first_stage [lindex $flops end]]}] "chain $chain does not end on a synchronizer's first stage"
    foreach flop $flops {
      dict incr chained [$flop getName]
    }
  }
  check [expr {$chain_count == 8}] "eight scan chains ($chain_count)"
  set unchained 0
  set repeated 0
  foreach flop $scan_flops {
    if {![dict exists $chained [$flop getName]]} {
      incr unchained
    } elseif {[dict get $chained [$flop getName]] > 1} {
      incr repeated
    }
  }
  check [expr {$unchained == 0 && $repeated == 0}] \
    "every scan flop is on exactly one chain ([llength $scan_flops] flops, $unchained on none, $repeated on several)"
} else {
  puts "INFO scan chains are not checked on this DEF"
}

# POWER LAYERS
# M7 may carry only the landings of the via stacks under the M8 straps.
set stray 0
set landings 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set straps {}
  set on_m7 {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M7" in $layers} {
          lappend on_m7 [box $shape]
        }
      } elseif {[[$shape getTechLayer] getName] eq "M8"} {
        lappend straps [box $shape]
      } elseif {[[$shape getTechLayer] getName] eq "M7"} {
        lappend on_m7 [box $shape]
      }
    }
  }
  foreach shape $on_m7 {
    lassign $shape x0 y0 x1 y1
    set inside 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$x0 >= $sx0 - $tolerance && $x1 <= $sx1 + $tolerance && $y0 >= $sy0 - $tolerance && $y1 <= $sy1 + $tolerance} {
        set inside 1
        break
      }
    }
    incr landings
    if {!$inside} {
      incr stray
    }
  }
}
check [expr {$landings > 0 && $stray == 0}] "M7 holds only via landings under M8 straps ($landings shapes, $stray elsewhere)"

# SUPPLY PINS
# The grid stage only warns when a global connection joins no pin, so every
# supply pin of a cell or macro is held to VDD or VSS on the floorplan. Cells
# that later stages add are connected by the finish stage, and sign-off's
# LVS holds the final layout.
set supply_pins 0
set open_supply {}
foreach inst [expr {$stage eq "floorplan" ? [$block getInsts] : {}}] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open_supply 0 4] {
  puts "INFO supply pin $pin is not on its supply net"
}
if {$stage eq "floorplan"} {
  check [expr {$supply_pins > 0 && [llength $open_supply] == 0}] \
    "every supply pin is on VDD or VSS ($supply_pins pins, [llength $open_supply] open or on another net)"
}

# A placed design has no signal wires yet. Any that a later stage adds must
# stay on M6 and below.
set def_handle [open $::env(CHECK_DEF)]
set in_nets 0
set high_wires 0
while {[gets $def_handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (M7|M8|M9|Pad) } $line]} {
    incr high_wires
  }
}
close $def_handle
check [expr {$high_wires == 0}] "no signal wire above M6 ($high_wires)"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
