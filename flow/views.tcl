set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set design trellis_optimizer
set_thread_count $::env(THREADS)

# LIBERTY
# One corner a session, so that no view or delay of another corner mixes in
set tag [string toupper $corner]
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2\[12\]*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $layout_dir/final.odb

# PARASITICS
# A session without a mode extracts the corner's SPEF, and a session with
# one writes that mode's constraints flat, with the port budgets resolved
# against the corner's clock arrivals
set spef $handoff_dir/${design}_$corner.spef
set mode $::env(VIEW_MODE)
if {$mode eq ""} {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
read_spef $spef

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(SDC_DIR)/${design}_$mode.sdc
write_sdc $handoff_dir/${design}_${mode}_$corner.sdc
report_worst_slack -max
report_worst_slack -min
