set previous_stage pdn
source [file join [file dirname [file dirname [info script]]] setup.tcl]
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
# As in the shared scan stage, each flop is rebuilt as its scan twin under
# the same name. The chains are stitched later, on the final placement.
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
# The clusters are built as in release 1.2 and then moved to the places
# that release 1.2's spare list gives each cell and tie
source $::env(OUTLINE)
source [file join [file dirname [file dirname [info script]]] spares.tcl]

set places [dict create]
set spare_table [file join [file dirname [info script]] spare_cells_1_2.txt]
set table [open $spare_table]
while {[gets $table line] >= 0} {
  switch -- [lindex $line 0] {
    spare {
      lassign $line kind name master unit clock x y orient
      dict set places $name [list $master $x $y $orient]
    }
    tie {
      lassign $line kind name master spare x y orient
      dict set places $name [list $master $x $y $orient]
    }
  }
}
close $table

set def_orient_name [dict create N R0 W R90 S R180 E R270 FN MY FE MYR90 FS MX FW MXR90]
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "spare cells: $name is not in $spare_table"
  }
  lassign [dict get $places $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    error "spare cells: $name is [[$inst getMaster] getName], $master in $spare_table"
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $def_orient_name $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict unset places $name
  incr moved
}
if {[dict size $places] > 0} {
  error "spare cells: [dict size $places] cells of $spare_table were not built, such as [lindex [dict keys $places] 0]"
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set places $name [list $x $y]
}
set table [open $spare_table]
while {[gets $table line] >= 0} {
  if {[lindex $line 0] in {spare tie}} {
    lassign [lrange $line end-2 end] x y
    if {[dict get $places [lindex $line 1]] ne [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
      error "spare cells: legalization moved [lindex $line 1] off release 1.2's place"
    }
  }
}
close $table
puts "Spare cells: $moved cells and ties at release 1.2's places"

# The list that the spare check reads is release 1.2's
file copy -force $spare_table $layout_dir/spare_cells.txt

write_stage scan
