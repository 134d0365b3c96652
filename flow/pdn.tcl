set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STRAP SETTINGS
# Release 1.0's straps, unless the outline sets its own. Strap offsets are
# given from the die's origin, so that the straps keep their place on the
# die's tracks whatever the core margin. The grid counts them from the
# core's edge.
set m5_offset 3.6
set m6_offset 3.6
set m8_offset 5.04
set m8_pitch 11.52
set m8_spacing 4.16
set m9_pitch 11.52
set m9_spacing 4.16
set m9_offset 5.04
set m8_extension {}
source $::env(OUTLINE)

proc from_core {die_offset} {
  return [format %.3f [expr {$die_offset - $::core_margin}]]
}

# CORE GRID
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.664 -pitch 5.76 -offset [from_core $m5_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.592 -pitch 5.76 -offset [from_core $m6_offset]

# M6 and M8 both run horizontally in this kit, so M8 is fed from the M5
# straps by stacked vias, which leave short M6 and M7 landings at each
# crossing and the rest of M7 free. M8 straps are centred in the gaps
# between M6 straps so that those landings clear them.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $m8_spacing -pitch $m8_pitch -offset [from_core $m8_offset] {*}$m8_extension
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $m9_spacing -pitch $m9_pitch -offset [from_core $m9_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Seven rows of cuts keep each M6 landing under the layer's 0.64 um width
# limit, which a stack as tall as the M8 strap breaks
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
define_pdn_grid -name macros -macro -default -halo 1.08
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
