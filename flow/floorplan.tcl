set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]

set target_utilization 0.54
set aspect 1.5
set row_height 0.27
set site_width 0.054
set m4_pitch 0.048                ;# macro y and ring pins stay on M4 tracks
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Largest multiple of step not above value, on the manufacturing grid
proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000.0) / 1000.0}]
}

# Smallest multiple of step not below value
proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

# AREA WITH SCAN FLOPS
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]

# OUTLINE
# The outline file of the variant fixes the core margin and the core. The
# size that the margin and the target utilization give is derived beside it
# for the log. The tap count follows from the core width, so the size is
# solved a few times over. Taps alternate between rows, one every two tap
# distances.
set outline_file $::env(OUTLINE)
source $outline_file
set derived_file $layout_dir/outline.tcl
set tap_estimate 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $target_utilization}]
  set stretch [expr {2 * $core_margin * ($aspect - 1)}]
  set width [expr {(-$stretch + sqrt($stretch ** 2 + 4 * $aspect * $core_area)) / (2 * $aspect)}]
  set best_error 1.0
  foreach height_step {0 1} {
    set height [expr {[snap [expr {$aspect * $width + $stretch}] $row_height] + $row_height * $height_step}]
    set trial_width [snap [expr {($height + 2 * $core_margin) / $aspect - 2 * $core_margin + $site_width / 2}] $site_width]
    set error [expr {abs(($cell_area + $macro_area + $tap_estimate) / ($trial_width * $height) - $target_utilization)}]
    if {$error < $best_error} {
      set best_error $error
      set derived_width $trial_width
      set derived_height $height
    }
  }
  set rows [expr {round($derived_height / $row_height)}]
  set tap_estimate [expr {$rows * (2 + $derived_width / (2 * $tap_distance)) * $tap_area}]
}
set file [open $derived_file w]
puts $file "set core_width $derived_width"
puts $file "set core_height $derived_height"
close $file
puts "Outline: frozen core $core_width x $core_height um, margin $core_margin um (derived $derived_width x $derived_height)"
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# ROWS AND TRACKS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# MACROS
set channel 4.32
foreach master_name $macro_masters {
  set instances($master_name) {}
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[info exists instances($master_name)]} {
    lappend instances($master_name) $inst
  }
}
set expected {fakeram_256x64 1 fakeram7_64x256 2 fakeregfile_64x64 1 fakeram7_128x64 2}
foreach {master_name count} $expected {
  set names [lsort [lmap inst $instances($master_name) {$inst getName}]]
  set instances($master_name) [lmap name $names {$block findInst $name}]
  if {[llength $instances($master_name)] != $count} {
    error "expected $count instances of $master_name, found [llength $instances($master_name)]"
  }
}
set probability_store [lindex $instances(fakeram_256x64) 0]
lassign $instances(fakeram7_64x256) rate_table_0 rate_table_1
set group_buffer [lindex $instances(fakeregfile_64x64) 0]
lassign $instances(fakeram7_128x64) survivor_0 survivor_1

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# West column, mirrored so that the pins on the macros' M4 edge face east
lassign [macro_size $probability_store] width height
set y [snap [expr {$core_y1 - $height}] $m4_pitch]
place_macro -macro_name [$probability_store getName] -location [list $core_x0 $y] -orientation MY -exact
foreach inst [list $rate_table_0 $rate_table_1] {
  lassign [macro_size $inst] width height
  set y [snap [expr {$y - $channel - $height}] $m4_pitch]
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY -exact
}
set column_right [expr {$core_x0 + $width}]

# Group buffer in the north-east corner next to the quantizer pins
lassign [macro_size $group_buffer] width height
set group_buffer_x [expr {$core_x1 - $width}]
place_macro -macro_name [$group_buffer getName] \
  -location [list $group_buffer_x [snap [expr {$core_y1 - $height}] $m4_pitch]] -orientation R0 -exact

# Survivor macros under lanes 0-1 and 2-3, pins facing each other. Their
# y is rounded up on a 2.16 um grid from the die's origin, on the row and
# M4 grids, so that the south band keeps room for the ring pins whatever
# the core margin.
set south_band 17.28
set lanes_x0 [expr {$column_right + $channel}]
set lane_width [expr {($core_x1 - $lanes_x0) / 4.0}]
set survivor_y [snap_up [expr {$core_y0 + $south_band}] 2.16]
lassign [macro_size $survivor_0] width height
set x [snap [expr {$lanes_x0 + $lane_width - $width / 2}] $site_width]
place_macro -macro_name [$survivor_0 getName] -location [list $x $survivor_y] -orientation MY -exact
set x [snap [expr {$lanes_x0 + 3 * $lane_width - $width / 2}] $site_width]
place_macro -macro_name [$survivor_1 getName] -location [list $x $survivor_y] -orientation R0 -exact

foreach inst [concat {*}[lmap m $macro_masters {set instances($m)}]] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard channel runs along every macro edge without pins, and soft
# blockages sit in the mouths of the channels between stacked macros, where
# the pin escapes of both macros meet. Rows are cut out of the hard
# channels before the taps go in, so that no tap or end cap lies under a
# blockage.
proc cut_rows {x0 y0 x1 y1} {
  set scale [$::block getDbUnitsPerMicron]
  set x0 [expr {round($x0 * $scale)}]
  set y0 [expr {round($y0 * $scale)}]
  set x1 [expr {round($x1 * $scale)}]
  set y1 [expr {round($y1 * $scale)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    set west_sites [expr {max(0, ($x0 - $row_x0) / $step)}]
    set east_x [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {max(0, ($row_x1 - $east_x) / $step)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}

proc keep_out {x0 y0 x1 y1 soft} {
  set x0 [expr {max($x0, $::core_x0)}]
  set y0 [expr {max($y0, $::core_y0)}]
  set x1 [expr {min($x1, $::core_x1)}]
  set y1 [expr {min($y1, $::core_y1)}]
  if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} {
    return
  }
  if {$soft} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  } else {
    cut_rows $x0 $y0 $x1 $y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set left [expr {$pins_east ? $x0 - $channel : $x0}]
  set right [expr {$pins_east ? $x1 : $x1 + $channel}]
  keep_out $left $y1 $right [expr {$y1 + $channel}] 0
  keep_out $left [expr {$y0 - $channel}] $right $y0 0
  if {$pins_east} {
    keep_out [expr {$x0 - $channel}] $y0 $x0 $y1 0
  } else {
    keep_out $x1 $y0 [expr {$x1 + $channel}] $y1 0
  }
}
set mouth_depth 5.4
foreach upper $macros {
  foreach lower $macros {
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set gap [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    if {$gap <= 0 || $gap > 2 * $channel} {
      continue
    }
    set mouth_y0 [expr {[microns [$lower_box yMax]] - $channel}]
    set mouth_y1 [expr {[microns [$upper_box yMin]] + $channel}]
    set east [microns [$upper_box xMax]]
    if {abs($east - [microns [$lower_box xMax]]) < $channel} {
      keep_out $east $mouth_y0 [expr {$east + $mouth_depth}] $mouth_y1 1
    }
    set west [microns [$upper_box xMin]]
    if {abs($west - [microns [$lower_box xMin]]) < $channel} {
      keep_out [expr {$west - $mouth_depth}] $mouth_y0 $west $mouth_y1 1
    }
  }
}

# TAPS
set row_halo 1.08
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# RING PINS
# The ring enters on the west and leaves on the east at the same heights,
# so that abutted instances chain. The pins sit below the west column,
# facing logic rather than a macro.
set ring_pin_pitch 0.384
set ring_bits [list valid]
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend ring_bits "data\[$bit\]"
}
set span [expr {($survivor_y - $channel - $core_y0)}]
set ring_top [expr {$core_y0 + ($span + ([llength $ring_bits] - 1) * $ring_pin_pitch) / 2}]
set ring_top [expr {[snap [expr {$ring_top - 0.012}] $m4_pitch] + 0.012}]
set index 0
foreach bit $ring_bits {
  set y [expr {$ring_top - $index * $ring_pin_pitch}]
  place_pin -pin_name ring_in_$bit -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name ring_out_$bit -layer M4 -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# NORTH AND SOUTH PINS
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set quantizer_pins [lsearch -all -inline -glob $port_names qz_*]
set control_pins {}
foreach pattern {clk rst_n ring_clk ring_rst_n scan_en scan_in*} {
  lappend control_pins {*}[lsearch -all -inline -glob $port_names $pattern]
}
set south_pins [concat [lsearch -all -inline -glob $port_names tp_*] [lsearch -all -inline -glob $port_names scan_out*]]
set lanes_middle [expr {$lanes_x0 + 2 * $lane_width}]
set_io_pin_constraint -pin_names $quantizer_pins \
  -region top:[expr {$lanes_middle}]-[expr {$group_buffer_x - $channel}]
set_io_pin_constraint -pin_names $control_pins \
  -region top:[expr {$lanes_x0}]-[expr {$lanes_middle}]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$core_x0 + $channel}]-[expr {$core_x1 - $channel}]
place_pins -hor_layers M4 -ver_layers M5

# REPORT
set scan_area [expr {$cell_area + $macro_area}]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set scan_area [expr {$scan_area + $tap_area}]
  }
}
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2, taps %.1f um2" \
  $cell_area $macro_area [expr {$scan_area - $cell_area - $macro_area}]]
puts [format "Floorplan: utilization %.2f%% with scan flops" [expr {100 * $scan_area / ($core_width * $core_height)}]]

write_stage floorplan
