set previous_stage stitch
source [file join [file dirname [file dirname [info script]]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# INPUT BUFFERS
# An input that reaches logic directly, such as a reset into its
# synchronizer, gets a buffer of its own at the port
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk ring_clk} || $net eq "NULL"} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    set base [regsub -all {\W} $name _]
    insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name ${base}_port -net_name ${base}_port
    # Setup repair removes buffers it finds useless, a reset's among them
    set_dont_touch [get_cells ${base}_port*]
    puts "Input buffer on $name"
  }
}

# MACRO CLOCK GATES
# Each gate drives its macro's clock pin alone, so the tree builder must not
# buffer the gated net. It still balances the pin behind the gate.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx4_ASAP7_75t_R"} {
    [[$inst findITerm GCLK] getNet] setDoNotTouch 1
  }
}

# CLOCK TREES
estimate_parasitics -placement
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
source $::env(LAYOUT_HOOKS)
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -apply_ndr none {*}$clock_tree_bounds

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_layout_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin

# HOLD
# Release 1.4's sizing-down step stood here and saved nothing, since the
# setup repair before it already sizes cells for area; release 1.5 leaves it
# out. Threshold voltages are recovered after routing, on extracted wires.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_check_types -max_delay -corner ss
report_check_types -min_delay -corner ss
report_check_types -min_delay -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_tns -max

write_stage cts
