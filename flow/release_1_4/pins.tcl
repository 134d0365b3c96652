set previous_stage floorplan
source [file join [file dirname [file dirname [info script]]] setup.tcl]

# PINS OF RELEASE 1.3
# The floorplan places the north and south pins by the netlist's
# connections, which the macro clock gates change. Every signal pin is put
# back where release 1.3's abstract has it, which are release 1.2's places.
set abstract [file join [file dirname [file dirname [file dirname [info script]]]] handoff 1_3 trellis_optimizer.lef]
set dbu [$block getDbUnitsPerMicron]
set pins [dict create]
set file [open $abstract]
set name ""
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set name [lindex $words 1]
      set use ""
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$name ne "" && $use eq "SIGNAL"} {
        if {[dict exists $pins $name]} {
          error "pins: $name has more than one shape in $abstract"
        }
        dict set pins $name [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $name} {
        set name ""
      }
    }
  }
}
close $file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    error "pins: $name is not in $abstract"
  }
  lassign [dict get $pins $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Every pin must land exactly on its shape
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [dict get $pins $name] layer x0 y0 x1 y1
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $boxes 0]
  set expected [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set got [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength [$bterm getBPins]] != 1 || [llength $boxes] != 1 || $got ne $expected || [[$box getTechLayer] getName] ne $layer} {
    error "pins: $name is at $got on [[$box getTechLayer] getName], not at $expected on $layer"
  }
  incr placed
}
puts "Pins: $placed signal pins at release 1.3's places"

write_stage floorplan
