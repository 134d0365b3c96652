set previous_stage scan
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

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
