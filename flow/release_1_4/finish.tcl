set previous_stage vt
set clock_tree_built 1
source [file join [file dirname [file dirname [info script]]] setup.tcl]

# FILL
# Every row is filled, since an n-well gap between cells would leave wells
# without a tap. The taps stay where the floorplan put them. Each threshold
# has its own fillers, so that the implant layers run on unbroken.
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers ${size}_ASAP7_75t_*
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTING CHECK
# Decaps were added after routing, so the router's checker runs once more on
# the filled layout
drt::check_drc -output_file $layout_dir/final_drc.rpt
check_antennas -verbose

# OUTPUTS
# Written ahead of extraction, which would drop the router's patches
write_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $layout_dir/final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_design_area
report_check_types -max_delay -corner ss
report_check_types -min_delay -corner ss
report_check_types -max_delay -corner ff
report_check_types -min_delay -corner ff
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_clock_skew
report_clock_latency
