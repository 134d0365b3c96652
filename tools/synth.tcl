lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# Cells come first because the first library sets the units (ps, fF). The
# macros' views are in ns and pF.
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
set macros {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
read_liberty {*}$cell_libs
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# CELLS
# Plain rising flops only, each with a scan twin (DFFHQN to SDFH), since the
# layout swaps them for scan flops. Small cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# REGISTERS
# Lanes run in lockstep, so many of their registers are equal. They must stay
# apart for the layout and for the register-by-register equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
# SYNTH_EFFORT raises the effort for a release that asks for it
set synth_options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend synth_options -effort $::env(SYNTH_EFFORT)
}
file mkdir $out_dir
synthesize -stages $out_dir/stages {*}$synth_options

# REPORTS
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 10 -format end > $out_dir/endpoints.txt
report_checks -group_path_count 10 > $out_dir/paths.txt

# Threshold plan. LVT by default, SLVT where timing needs it, at most 35% of cells.
set vt_count [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr vt_count $vt
    incr total
  }
}
set vt_file [open $out_dir/vt.txt w]
foreach vt {L R SL} {
  puts $vt_file [format "%-3s %7d %6.1f%%" $vt [dict get $vt_count $vt] [expr {$total ? 100.0 * [dict get $vt_count $vt] / $total : 0}]]
}
close $vt_file

write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
