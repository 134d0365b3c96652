set previous_stage stitch
source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $::env(STAGE_SETTINGS)

# RING PORTS
# The Liberty views time each ring port from an ideal edge into a fixed load,
# so the hop between abutted instances must not hang on the edge that the
# neighbour drives in. Each ring pin gets a buffer of its own beside it, and
# the net between pin and buffer is left alone by every repair: hold cells
# then stand behind an input's buffer, and an output is driven strongly
# whatever the logic behind it is sized to.
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set ring_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^ring_(in|out)_(valid|data)} $name]} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$bterm getIoType] eq "INPUT"} {
    set x [expr {[$core xMin] / double($dbu) + 1.0}]
  } else {
    set x [expr {[$core xMax] / double($dbu) - 1.0}]
  }
  set base [regsub -all {\W} $name _]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
    -buffer_name ${base}_port -net_name ${base}_port]

  # An output's net may also feed logic inside, which moves to the
  # buffer's input so that the pin's net holds the pin alone
  if {[$bterm getIoType] eq "OUTPUT"} {
    set inner_net [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ne [$buffer getName]} {
        $iterm disconnect
        $iterm connect $inner_net
      }
    }
  }
  set pin_side [$bterm getNet]
  if {[llength [$pin_side getITerms]] != 1 || [[lindex [$pin_side getITerms] 0] getInst] eq "NULL"
      || [[[lindex [$pin_side getITerms] 0] getInst] getName] ne [$buffer getName]} {
    error "ring port $name: the pin's net holds more than its buffer"
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr ring_ports
}
puts "Ring ports: $ring_ports buffered"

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
# Both parts aim 10 ps above the setup bound here
repair_design
repair_timing -setup -setup_margin 10

# POWER RECOVERY
# Only the 900 MHz part's settings give a margin for it. Cells with slack
# are sized down here, before routing, and threshold voltages are left to
# the stage after routing, which times extracted wires.
if {[info exists recovery_setup_margin]} {
  repair_timing -recover_power 100 -skip_vt_swap -setup_margin $recovery_setup_margin
}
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
