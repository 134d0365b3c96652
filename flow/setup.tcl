set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set design trellis_optimizer
set_thread_count $::env(THREADS)
file mkdir $layout_dir

# MACROS
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64}

# LIBERTY
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $file
    }
  }
  # The macros have a typical view only, so it stands in at both corners
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# DESIGN
if {$previous_stage eq ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $layout_dir/$previous_stage.odb
  set_routing_layers -signal M2-M6 -clock M4-M6
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# The layout leaves scan_en free where the functional mode holds it at 0, so
# that repairs also see the shift paths and the scan enable tree. Its hold
# budget is that of shift mode. Its setup has several nanoseconds to spare
# at the scan clock and gets no budget here, where the clocks run at speed.
proc read_layout_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]
}
read_layout_constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# HOLD MARGIN
# Repairs aim 20 ps above the hold bound. Routing and extraction take a few
# picoseconds of it, and flat timing of abutted instances a few more, since
# the chip drives the clock pins unlike the block's own constraints.
set hold_margin 20

# PARASITICS
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -signal -layers {M3 M4}
set_wire_rc -clock -layer M5

# Scan twin of a flop master, or "" when it has none. The kit's scan
# flops have QN only, so a flop with Q maps to the same-size twin and
# its output gets an inverter.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_\w+)$} $master_name -> edge suffix]} {
    return SDF${edge}x4_$suffix
  }
  return ""
}

proc write_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}
