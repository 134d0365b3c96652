Sign-off of the 1.1 outline
===========================

The 1.1 outline (129.600 x 200.340 um) with its spare cells took four whole
runs of ``make signoff SIGNOFF_ARGS="--record -v"`` in the working tree and
two trials of the power grid, each on four threads a step. The last run, at
commit ``83ea0e2``, is the one recorded here and in runs/signoff.csv. Its
build folder held the synthesis of the earlier runs, which did not change,
and every layout stage from the power grid on was rebuilt. It took
45 min 19 s. Sign-off passed every check but rebuilt, which compared the
views that run 3 had left in handoff/1_1, whose LEF has the M9 straps at
8.64 um. Every own check passed. The views of this run were then copied to
handoff/1_1 and committed, a rebuilt check alone on this run's build passed
8 of 8, and the release run compares them again from a clean checkout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - 1.1 outline, M9 straps at 12.96 um, spare cells with each tie's net
       named like its tie cell
     - parasitics failed on 148 tie nets; gatesim, equiv, rtl, structure,
       crossings, power and ir could not read the netlist; stopped during
       the own checks
   * - 2
     - tie nets renamed ``spare_*_low``
     - sign-off passed but rebuilt (no 1.1 views yet); every own check
       passed; drop 2.40% on VSS
   * - trial
     - M9 straps at 8.64 um, ``--only power,ir`` on the same cells and nets
     - drop 2.11% on VSS, 1.88% on VDD
   * - 3
     - M9 straps at 8.64 um
     - sign-off passed but rebuilt; check-grid failed on the VDD straps
   * - trial
     - M9 straps at 10.8 um, ``--only power,ir`` and the grid check
     - drop 2.28% on VSS, 1.86% on VDD; grid check passed
   * - 4
     - M9 straps at 10.8 um
     - this record

Run 1 named each spare's tie cell and the net that it drives alike,
``spare_bridge_0_tie``. The timer then took the SPEF's inner nodes of the
net for pins of the cell, and the netlist reader that sign-off's gate
simulation, equivalence, structure, crossing and power checks use stopped on
the second object of that name:

.. code-block:: text

   [WARNING STA-1652] .../parasitics/SS.spef line 3685931, pin spare_bridge_0_tie:10 not found.
   fail SS: 148 of 73031 loaded nets have no or partial parasitics (unrouted or open?): spare_bridge_0_tie, ...
   error run: yosys exited with 1: .../layout/final.v:326851: ERROR: Cannot add cell `\spare_bridge_0_tie'
     because a signal with the same name was already created at .../layout/final.v:72728.7-72728.25!

The cause was in the flow, not in the checks, so the tie nets are now named
``spare_UNIT_N_low``. Run 2 then passed, with the worst drop on VSS at
2.40% against 1.83% in release 1.0. The M9 straps had gone from 11.52 um to
12.96 um, the nearest pitch on the M9 tracks that divides the width with
both nets inside the core. A trial at 8.64 um on the same cells and nets
read 2.11%, but in run 3 the grid check showed that the core holds only
fourteen VDD straps at that pitch, so the last one of each copy is missing:

.. code-block:: text

   FIGURE grid_m9_pitch_um VDD 8.640 divides_width yes
   FAIL VDD M9 straps do not repeat across the seams: 8.640 um inside a copy,
     17.280 um from the last strap of a copy to the first of the next

At 10.8 um twelve straps of each net fit the core, with VDD 4.8 um east of
each VSS strap, every strap on an M9 track. The pitch only moves straps on
M9, so the cells, the signal nets and every timing figure are the same in
runs 2 to 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (M9 12.96 um)
     - Run 4 (M9 10.8 um)
   * - drop, VSS / VDD
     - 2.40% / 1.89%
     - 2.28% / 1.86%
   * - setup at SS (func)
     - +36.2 ps
     - +36.1 ps
   * - hold at FF
     - +14.9 ps
     - +14.9 ps
   * - M9 straps a net
     - 10
     - 12
   * - grid check
     - passed
     - passed

Release 1.0 on the new build
----------------------------

Before any change to the layout, the two variants were split into their own
build folders, sign-off names, committed views and record rows (commit
``aafd593``). A whole ``make signoff OUTLINE=1_0`` from a fresh clone of that
commit gave SIGNOFF PASS with the record check against the renamed 1.0 rows,
and built the GDS, LEF, pin-order file and netlist with the same SHA-256 as
release 1.0's run r10 (GDS ``8804b0f3...6cde4``). Its own checks were
stopped during flat-array, after all but that one and the grid check had
passed.

Sign-off report
---------------

Status lines and the items behind the README's figures, from the run's
log:

.. code-block:: text

   signoff 1.6d: trellis_optimizer-1_1 (block, asap7); logs in build/1_1/signoff/trellis_optimizer-1_1
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      7 of 8 items passed, 0 s
           fail handoff/1_1/trellis_optimizer.lef: differs from build/1_1/handoff/trellis_optimizer.lef
           pass handoff/1_1/trellis_optimizer_ff.lib: 0 entries differ from build/1_1/handoff/trellis_optimizer_ff.lib
           pass handoff/1_1/trellis_optimizer_ff_early.lib: 0 entries differ from build/1_1/handoff/trellis_optimizer_ff_early.lib
           pass handoff/1_1/trellis_optimizer_ss.lib: 0 entries differ from build/1_1/handoff/trellis_optimizer_ss.lib
           pass handoff/1_1/trellis_optimizer_ss_early.lib: 0 entries differ from build/1_1/handoff/trellis_optimizer_ss_early.lib
           pass handoff/1_1/trellis_optimizer_tt.lib: 0 entries differ from build/1_1/handoff/trellis_optimizer_tt.lib
           pass handoff/1_1/trellis_optimizer_tt_early.lib: 0 entries differ from build/1_1/handoff/trellis_optimizer_tt_early.lib
           pass handoff/1_1/trellis_optimizer.pins: equals build/1_1/handoff/trellis_optimizer.pins
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
           pass inside: 0 cells lie outside the die
   PASS  grid         7 of 7 items passed, 44 s
           pass ports: 0 ports have power and ground crossed
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  design       14 of 14 items passed, 64 s
           pass ports: 0 ports are neither scalars nor packed vectors
   PASS  bench        16 of 16 items passed, 74 s
           pass run/test=workload,case=sustained,groups=240,seed=1: BENCH PASS
   PASS  macros       19 of 19 items passed, 120 s
           pass inside: 0 macros are not placed inside the die
   PASS  coverage     3 of 3 items passed, 123 s
           pass lines: 100 % (at least 90), 708 of 708 covered
           pass branches: 99.639 % (at least 90), 276 of 277 covered; not rtl/lane.sv:54 (else); see build/1_1/signoff/trellis_optimizer-1_1/coverage/uncovered.txt
   PASS  crossings    10 of 10 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 177 s
           pass ports: the same port bits as the synthesised netlist
           pass outputs: 100 of 100 outputs proved equal to the synthesised netlist
           pass registers: 7125 of 7125 registers' next states proved equal to the synthesised netlist
   PASS  electrical   13 of 13 items passed, 201 s
           pass slew/func/TT: 0 pins over; worst _068286_/C2 0.1368 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  slack        36 of 36 items passed, 209 s
           pass setup/func/SS: 0.036138 ns (at least 0), gen_lane[0].u_lane.mult_6[3]$_DFFE_PP_/QN to gen_lane[0].u_lane.u_distortion_mid.distortion[7]$_DFF_P_/D
           pass hold/func/SS: 0.029346 ns (at least 0), gen_lane[0].u_lane.u_rate.level_6[2]$_DFF_P_/QN to gen_lane[2].u_lane.u_acs.track_q[14]$_DFF_P_/SI
           pass hold/func/TT: 0.023236 ns (at least 0), gen_lane[0].u_lane.u_rate.level_6[2]$_DFF_P_/QN to gen_lane[2].u_lane.u_acs.track_q[14]$_DFF_P_/SI
           pass hold/func/FF: 0.014928 ns (at least 0), gen_lane[3].u_lane.skip_pipe[5]$_DFF_P_/QN to gen_lane[2].u_lane.u_distortion_high.distortion[5]$_DFF_P_/SI
           pass setup/shift/SS: 0.78165 ns (at least 0), u_ring_bridge.u_fifo.gen_entry[5].data_q[17]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[17]$_DFF_P_/D
           pass hold/shift/FF: 0.014928 ns (at least 0), gen_lane[3].u_lane.skip_pipe[5]$_DFF_P_/QN to gen_lane[2].u_lane.u_distortion_high.distortion[5]$_DFF_P_/SI
   PASS  corners      11 of 11 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 273 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass wells: 0 n-wells reach no tap (fill every row)
           pass ports: 0 of 223 ports lack their label on their pin
           pass shorts: 0 shorts
           pass opens: 0 of 73102 nets open
   PASS  routing      6 of 6 items passed, 368 s
           pass inside: 0 signal nets have a wire or pin wholly outside the die
           pass opens: 0 of 73100 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
           pass top_layer: 0 nets above M6
           pass top_supply_layer: 0 nets above M9
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  mutants      2 of 2 items passed, 460 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside); see build/1_1/signoff/trellis_optimizer-1_1/mutants/mutants.csv
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see build/1_1/signoff/trellis_optimizer-1_1/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 474 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 258 rules; markers in build/1_1/signoff/trellis_optimizer-1_1/drc/violations.txt
   PASS  constrained  19 of 19 items passed, 509 s
           pass registers: 0 registers are clocked in no mode
   PASS  clocks       16 of 16 items passed, 509 s
           pass port_skew/func/SS/clk: 0.0056328 ns (at most 0.05555), u_stream_input.beat_valid_q$_SDFF_PP0_/CLK at 0.2078, mean 0.2134; 0 of 143 port registers over
           pass port_skew/func/SS/ring_clk: 0.007262 ns (at most 0.25), u_ring_node.in_accept_q$_SDFF_PP0_/CLK at 0.1955, mean 0.2028; 0 of 68 port registers over
           pass slew/func/TT: 40.94 ps (at most 60), gen_lane[2].u_lane.first_pipe[7]$_DFF_P_/CLK; 0 of 7136 pins over
   PASS  exceptions   3 of 3 items passed, 509 s
   PASS  sdc          21 of 21 items passed, 509 s
   PASS  power        4 of 4 items passed, 586 s
           pass annotated: 100 % (at least 95), of 267483 pins
           pass total: 35.09 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS
   PASS  ir           2 of 2 items passed, 679 s
           pass drop/VDD: 1.8597 % (at most 3), 11.7 mV at u_group_buffer.u_ram.u_macro (123.26, 184.08)
           pass drop/VSS: 2.2795 % (at most 3), 14.4 mV at u_group_buffer.u_ram.u_macro (123.26, 184.08)
   PASS  rtl          7 of 7 items passed, 683 s
           pass ports: the same port bits as the RTL
           pass outputs: 100 of 100 outputs proved equal to the RTL
           pass registers: 6250 of 7121 registers' next states proved equal to the RTL
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
           pass bench_lane_block_cycles: 18 (at most 18)
           pass bench_group_latency_cycles: 49 (at most 53)
           pass die_area_um2/min: 25964 (at least 25964)
           pass die_area_um2/max: 25964 (at most 25964)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trellis_optimizer-1_1 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   figures: bench_lane_block_cycles=18 bench_min_lane_block_cycles=18 bench_max_lane_block_cycles=18 bench_group_latency_cycles=49 bench_min_group_latency_cycles=49 bench_max_group_latency_cycles=49 bench_stream_start_ns=5799 bench_min_stream_start_ns=5799 bench_max_stream_start_ns=5799 bench_stream_end_ns=10657 bench_min_stream_end_ns=10657 bench_max_stream_end_ns=10657 rtl_simulation_s=3.453 lines_percent=100 branches_percent=99.639 mutants_percent=93.333 control_mutants_percent=85 synth_cells=58816 logic_cells=58732 registers=7100 crossings=243 die_area_um2=25964 die_width_um=129.6 die_height_um=200.34 core_area_um2=24557 core_width_um=125.28 core_height_um=196.02 placed_cells=66246 cell_area_um2=9045 macro_area_um2=4770.8 utilisation_pct=56.615 wire_length_um=3.4287e+05 vias=6.318e+05 wire_length_M1_um=0 wire_length_M2_um=58314 wire_length_M3_um=1.0923e+05 wire_length_M4_um=68873 wire_length_M5_um=78037 wire_length_M6_um=28416 wire_length_M7_um=0 wire_length_M8_um=0 wire_length_M9_um=0 wire_length_Pad_um=0 router_violations=0 power_mw=35.089 internal_power_mw=21.568 switching_power_mw=2.5896 leakage_power_mw=1.9316 clock_power_mw=1.6227 sequential_power_mw=3.0198 combinational_power_mw=3.6953 macro_power_mw=26.751 pad_power_mw=0 workload_ns=10739 workload_energy_nj=376.81 ir_drop_pct=2.2795 ir_drop_mv=14.361 drc_violations=0 drc_stock_markers=34357 wire_capacitance_SS_pf=52.199 wire_capacitance_TT_pf=52.199 wire_capacitance_FF_pf=52.199 setup_slack_func_SS_ns=0.036138 hold_slack_func_SS_ns=0.029346 setup_slack_func_TT_ns=0.28885 hold_slack_func_TT_ns=0.023236 setup_slack_func_FF_ns=0.32371 hold_slack_func_FF_ns=0.014928 setup_slack_shift_SS_ns=0.78165 hold_slack_shift_SS_ns=0.029346 setup_slack_shift_TT_ns=0.89713 hold_slack_shift_TT_ns=0.023236 setup_slack_shift_FF_ns=0.95842 hold_slack_shift_FF_ns=0.014928 period_ns=1.111 period_clk_ns=1.111 period_ring_clk_ns=5 setup_slack_ns=0.036138 hold_slack_ns=0.014928 clock_arrival_clk_func_SS_ns=0.21344 clock_arrival_ring_clk_func_SS_ns=0.20276 clock_arrival_clk_func_TT_ns=0.16301 clock_arrival_ring_clk_func_TT_ns=0.15647 clock_arrival_clk_func_FF_ns=0.13617 clock_arrival_ring_clk_func_FF_ns=0.13186 clock_arrival_clk_shift_SS_ns=0.21344 clock_arrival_ring_clk_shift_SS_ns=0.20276 clock_arrival_clk_shift_TT_ns=0.16301 clock_arrival_ring_clk_shift_TT_ns=0.15647 clock_arrival_clk_shift_FF_ns=0.13617 clock_arrival_ring_clk_shift_FF_ns=0.13186 clock_latency_ns=0.21344 clock_skew_ns=0.015214 port_skew_ns=0.007262 clock_slew_ps=40.94 timed_endpoints=37652 exceptions=12 excepted_endpoints=21916 max_delays_ns=11.666 all_levels_cells=58732

Own checks
----------

Figures and verdicts of every own check, from the run's log:

.. code-block:: text

   == check-xprop
   FIGURE xprop_unknown_samples 0
   == check-slvt
   FIGURE slvt_share_pct 21.1
   PASS SLVT cells are 21.1% of 66246 standard cells in build/1_1/layout/final.def
   == check-clocks
   TABLE clk ss sinks 6810 early 188.7 to 207.3 late 224.6 to 243.1 skew 18.5
   FIGURE clock_insertion_ps_clk_ss 243.1
   FIGURE clock_skew_ps_clk_ss 18.5
   TABLE ring_clk ss sinks 332 early 180.8 to 190.4 late 210.2 to 223.9 skew 13.7
   FIGURE clock_insertion_ps_ring_clk_ss 223.9
   FIGURE clock_skew_ps_ring_clk_ss 13.7
   PASS clock insertion and skew at ss
   TABLE clk tt sinks 6810 early 143.8 to 158.0 late 171.0 to 184.3 skew 13.3
   FIGURE clock_insertion_ps_clk_tt 184.3
   FIGURE clock_skew_ps_clk_tt 13.3
   TABLE ring_clk tt sinks 332 early 140.6 to 149.6 late 163.0 to 171.8 skew 8.8
   FIGURE clock_insertion_ps_ring_clk_tt 171.8
   FIGURE clock_skew_ps_ring_clk_tt 8.8
   PASS clock insertion and skew at tt
   TABLE clk ff sinks 6810 early 119.2 to 132.8 late 140.5 to 155.3 skew 14.8
   FIGURE clock_insertion_ps_clk_ff 155.3
   FIGURE clock_skew_ps_clk_ff 14.8
   TABLE ring_clk ff sinks 332 early 118.6 to 128.4 late 137.8 to 147.0 skew 9.2
   FIGURE clock_insertion_ps_ring_clk_ff 147.0
   FIGURE clock_skew_ps_ring_clk_ff 9.2
   PASS clock insertion and skew at ff
   == check-m7
   FIGURE m7_signal_shapes 0
   FIGURE m7_power_wires 0
   FIGURE m7_loose_power_vias 0
   PASS M7 holds only the 748 power landings of the M6 to M8 stacks
   == check-abutment
   FIGURE abutment_ring_joints_met 99
   FIGURE abutment_ring_joints_unmet 0
   FIGURE abutment_edge_intruders 0
   PASS 99 ring joints meet across 4 abutted copies, and only ring pins reach the west and east edges
   == check-views
   FIGURE views_port_difference_ps_ss 5.7
   PASS ss: every port of the view is within 10 ps of the block
   FIGURE views_port_difference_ps_tt 5.3
   PASS tt: every port of the view is within 10 ps of the block
   FIGURE views_port_difference_ps_ff 6.2
   PASS ff: every port of the view is within 10 ps of the block
   == check-scan
   PASS chain 0: 972 flops expected, 972 measured, 0 mismatches
   PASS chain 1: 972 flops expected, 972 measured, 0 mismatches
   PASS chain 2: 972 flops expected, 972 measured, 0 mismatches
   PASS chain 3: 972 flops expected, 972 measured, 0 mismatches
   PASS chain 4: 972 flops expected, 972 measured, 0 mismatches
   PASS chain 5: 972 flops expected, 972 measured, 0 mismatches
   PASS chain 6: 972 flops expected, 972 measured, 0 mismatches
   PASS chain 7: 332 flops expected, 332 measured, 0 mismatches
   FIGURE scan_chains_passed 8
   FIGURE scan_flops_shifted 7136
   == check-spread
   FIGURE crossing_spread_ps_read_pointer_ss 90.3
   PASS ss read_pointer: spread 90.3 ps, latest 148.7, earliest 58.4, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_ss 91.3
   PASS ss write_pointer: spread 91.3 ps, latest 122.0, earliest 30.7, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_ss 83.3
   PASS ss request_toggle: spread 83.3 ps, latest 138.8, earliest 55.4, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_ss 89.8
   PASS ss acknowledge_toggle: spread 89.8 ps, latest 143.8, earliest 54.0, bound 555 ps
   FIGURE crossing_spread_ps_read_pointer_tt 62.3
   PASS tt read_pointer: spread 62.3 ps, latest 96.5, earliest 34.2, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_tt 62.8
   PASS tt write_pointer: spread 62.8 ps, latest 79.3, earliest 16.5, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_tt 58.0
   PASS tt request_toggle: spread 58.0 ps, latest 90.1, earliest 32.1, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_tt 62.9
   PASS tt acknowledge_toggle: spread 62.9 ps, latest 93.8, earliest 30.8, bound 555 ps
   FIGURE crossing_spread_ps_read_pointer_ff 48.6
   PASS ff read_pointer: spread 48.6 ps, latest 68.0, earliest 19.4, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_ff 48.6
   PASS ff write_pointer: spread 48.6 ps, latest 56.3, earliest 7.7, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_ff 45.8
   PASS ff request_toggle: spread 45.8 ps, latest 63.7, earliest 17.9, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_ff 48.7
   PASS ff acknowledge_toggle: spread 48.7 ps, latest 66.2, earliest 17.5, bound 555 ps
   == check-timing-excerpts
   FIGURE scan_en_setup_slack_ns_clock_gate_SS 3.5473 u_ring_node.u_out_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_SS 3.3579 gen_lane[3].u_lane.mult_nonzero_6$_DFFE_PP_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_SS 0.2263 u_sequencer.u_hold_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_SS 0.0944 gen_lane[1].u_lane.u_distortion_low.distortion[6]$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_clock_gate_TT 3.9094 u_ring_node.u_out_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_TT 3.7929 gen_lane[3].u_lane.u_quantizer.error[18]$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_TT 0.1560 u_sequencer.u_hold_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_TT 0.0607 gen_lane[1].u_lane.u_distortion_low.distortion[6]$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_clock_gate_FF 4.1173 u_ring_node.u_out_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_FF 4.0334 gen_lane[3].u_lane.u_quantizer.error[18]$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_FF 0.1139 u_sequencer.u_hold_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_FF 0.0396 gen_lane[1].u_lane.u_quantizer.rounded_3[1]$_DFF_P_/SE
   == check-abstract
   FIGURE m7_tracks_total 2025
   FIGURE m7_tracks_free 1805
   FIGURE abstract_m7_excess 0
   FIGURE abstract_m7_bare 0
   FIGURE abstract_pin_conflicts 0
   FIGURE abstract_pin_faults 0
   PASS 223 pins match the routed DEF, no obstruction comes within spacing of a pin, and M7 is obstructed only at the 748 routed landings
   == array-route
   FIGURE array_m7_free_tracks_copy1 1805 of 2025
   FIGURE array_routed_nets 879
   FIGURE array_violations 0
   FIGURE array_opens 0
   FIGURE array_through_nets_on_m7 160 of 160
   FIGURE array_through_net_m7_length_um 36964.5
   PASS 879 nets routed without violations over 4 abutted copies
   == ring-hop
   FIGURE ring_hop_setup_slack_ps_ss 4425.3
   FIGURE ring_hop_hold_slack_ps_ss 171.9
   FIGURE ring_hop_skew_late_ps_ss 171.9
   FIGURE ring_hop_skew_early_ps_ss 4425.3
   PASS ss: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_tt 4563.3
   FIGURE ring_hop_hold_slack_ps_tt 105.2
   FIGURE ring_hop_skew_late_ps_tt 105.2
   FIGURE ring_hop_skew_early_ps_tt 4563.3
   PASS tt: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_ff 4641.5
   FIGURE ring_hop_hold_slack_ps_ff 69.2
   FIGURE ring_hop_skew_late_ps_ff 69.2
   FIGURE ring_hop_skew_early_ps_ff 4641.5
   PASS ff: every ring bit meets setup and hold between abutted instances
   == flat-array
   FIGURE ring_hop_setup_slack_ps_ss 4425.3
   FIGURE ring_hop_hold_slack_ps_ss 171.9
   FIGURE ring_hop_skew_late_ps_ss 171.9
   FIGURE ring_hop_skew_early_ps_ss 4425.3
   PASS ss: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_tt 4563.3
   FIGURE ring_hop_hold_slack_ps_tt 105.2
   FIGURE ring_hop_skew_late_ps_tt 105.2
   FIGURE ring_hop_skew_early_ps_tt 4563.3
   PASS tt: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_ff 4641.5
   FIGURE ring_hop_hold_slack_ps_ff 69.2
   FIGURE ring_hop_skew_late_ps_ff 69.2
   FIGURE ring_hop_skew_early_ps_ff 4641.5
   PASS ff: every ring bit meets setup and hold between abutted instances
   FIGURE flat_setup_slack_ps_ss_alone 28.6
   FIGURE flat_hold_slack_ps_ss_alone 30.1
   FIGURE flat_worst_setup_slack_ps_ss_alone 28.6
   FIGURE flat_worst_hold_slack_ps_ss_alone 30.1
   INFO ss: alone run took 80 s
   FIGURE flat_setup_slack_ps_ss_u_west 28.6
   FIGURE flat_hold_slack_ps_ss_u_west 30.1
   FIGURE flat_setup_slack_ps_ss_u_east 28.6
   FIGURE flat_hold_slack_ps_ss_u_east 30.1
   FIGURE flat_worst_setup_slack_ps_ss_array 28.6
   FIGURE flat_worst_hold_slack_ps_ss_array 30.1
   FIGURE flat_setup_difference_ps_ss_u_west -0.0
   FIGURE flat_hold_difference_ps_ss_u_west -0.0
   FIGURE flat_setup_difference_ps_ss_u_east -0.0
   FIGURE flat_hold_difference_ps_ss_u_east -0.0
   FIGURE flat_hop_setup_slack_ps_ss 4420.4
   FIGURE flat_hop_hold_slack_ps_ss 172.8
   FIGURE flat_hop_setup_difference_ps_ss -4.9
   FIGURE flat_hop_hold_difference_ps_ss 0.9
   INFO ss: flat run took 175 s
   FIGURE flat_setup_slack_ps_tt_alone 284.1
   FIGURE flat_hold_slack_ps_tt_alone 23.9
   FIGURE flat_worst_setup_slack_ps_tt_alone 284.1
   FIGURE flat_worst_hold_slack_ps_tt_alone 23.9
   INFO tt: alone run took 74 s
   FIGURE flat_setup_slack_ps_tt_u_west 283.7
   FIGURE flat_hold_slack_ps_tt_u_west 23.9
   FIGURE flat_setup_slack_ps_tt_u_east 283.7
   FIGURE flat_hold_slack_ps_tt_u_east 23.9
   FIGURE flat_worst_setup_slack_ps_tt_array 283.7
   FIGURE flat_worst_hold_slack_ps_tt_array 23.9
   FIGURE flat_setup_difference_ps_tt_u_west -0.4
   FIGURE flat_hold_difference_ps_tt_u_west 0.0
   FIGURE flat_setup_difference_ps_tt_u_east -0.4
   FIGURE flat_hold_difference_ps_tt_u_east 0.0
   FIGURE flat_hop_setup_slack_ps_tt 4561.3
   FIGURE flat_hop_hold_slack_ps_tt 106.4
   FIGURE flat_hop_setup_difference_ps_tt -2.0
   FIGURE flat_hop_hold_difference_ps_tt 1.2
   INFO tt: flat run took 160 s
   FIGURE flat_setup_slack_ps_ff_alone 319.1
   FIGURE flat_hold_slack_ps_ff_alone 15.3
   FIGURE flat_worst_setup_slack_ps_ff_alone 319.1
   FIGURE flat_worst_hold_slack_ps_ff_alone 15.3
   INFO ff: alone run took 61 s
   FIGURE flat_setup_slack_ps_ff_u_west 318.9
   FIGURE flat_hold_slack_ps_ff_u_west 15.3
   FIGURE flat_setup_slack_ps_ff_u_east 318.9
   FIGURE flat_hold_slack_ps_ff_u_east 15.3
   FIGURE flat_worst_setup_slack_ps_ff_array 318.9
   FIGURE flat_worst_hold_slack_ps_ff_array 15.3
   FIGURE flat_setup_difference_ps_ff_u_west -0.3
   FIGURE flat_hold_difference_ps_ff_u_west -0.0
   FIGURE flat_setup_difference_ps_ff_u_east -0.3
   FIGURE flat_hold_difference_ps_ff_u_east -0.0
   FIGURE flat_hop_setup_slack_ps_ff 4641.4
   FIGURE flat_hop_hold_slack_ps_ff 70.3
   FIGURE flat_hop_setup_difference_ps_ff -0.1
   FIGURE flat_hop_hold_difference_ps_ff 1.1
   INFO ff: flat run took 116 s
   == check-grid
   FIGURE grid_copies 4
   FIGURE grid_copy_shift_um M1 0.000 M3 0.000 M5 0.000 M7 0.000 M9 0.000
   FIGURE grid_pins_checked 884
   FIGURE grid_pins_off_grid 0
   FIGURE grid_m8_straps 34
   FIGURE grid_m8_seams_broken 0 of 3
   FIGURE grid_m9_pitch_um VDD 10.800 divides_width yes
   FIGURE grid_m9_pitch_um VSS 10.800 divides_width yes
   FIGURE grid_m7_landings 748
   FIGURE grid_m7_landing_phases_um copy0 0.000 copy1 0.000 copy2 0.000 copy3 0.000
   PASS 884 pins of 4 abutted copies lie on the kit's tracks, 34 M8 straps a copy continue across 3 seams, the M9 straps repeat as one pattern, and the 748 M7 landings keep one phase
   == check-spares
   TABLE unit lane0 registers 1191 at 87.506 96.046 spares 20 at 87.765 95.539 distance 0.569 um
   TABLE unit lane1 registers 1189 at 52.196 87.884 spares 20 at 51.755 88.249 distance 0.573 um
   TABLE unit lane2 registers 1189 at 74.853 118.632 spares 20 at 75.501 118.813 distance 0.673 um
   TABLE unit lane3 registers 1189 at 87.935 59.474 spares 20 at 85.686 59.521 distance 2.249 um
   TABLE unit sequencer registers 116 at 72.377 149.019 spares 25 at 68.899 150.752 distance 3.886 um
   TABLE unit bridge registers 388 at 28.641 173.267 spares 34 at 28.279 173.507 distance 0.435 um
   TABLE unit output registers 250 at 77.231 20.264 spares 25 at 76.167 21.724 distance 1.807 um
   FIGURE spare_cells 164
   FIGURE spare_flops 36
   FIGURE spare_gates 128
   FIGURE spare_ties 164
   FIGURE spare_unit_distance_um_max 3.886
   PASS 36 spare flops and 128 spare gates in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit
   checks passed

Self-tests
----------

``make checks-selftest`` then ran every own check on a broken input on this
run's build, and each failed as it should. The grid check ran on release
1.0's committed abstract, and the spare-cell check on a copy of the routed
DEF with one spare gate's input taken off its tie and on one with a spare
moved by a site:

.. code-block:: text

   == check-xprop-selftest
   check-xprop-selftest: the check failed as it should
   == check-slvt-selftest
   check-slvt-selftest: the check failed as it should
   == check-clocks-selftest
   check-clocks-selftest: the check failed as it should
   == check-m7-selftest
   check-m7-selftest: the check failed as it should
   == check-abutment-selftest
   check-abutment-selftest: the check failed as it should
   == check-views-selftest
   check-views-selftest: the check failed as it should
   == check-scan-selftest
   check-scan-selftest: the check failed as it should
   == check-spread-selftest
   check-spread-selftest: the check failed as it should
   == check-timing-excerpts-selftest
   check-timing-excerpts-selftest: the check failed as it should
   == check-abstract-selftest
   check-abstract-selftest: the check failed as it should
   check-abstract-selftest: the check failed as it should
   check-abstract-selftest: the check failed as it should
   == array-route-selftest
   array-route-selftest: the check failed as it should
   == ring-hop-selftest
   ring-hop-selftest: the check failed as it should
   == flat-array-selftest
   flat-array-selftest: the check failed as it should
   == check-grid-selftest
   check-grid-selftest: the check failed as it should
   == check-spares-selftest
   check-spares-selftest: the check failed as it should
   check-spares-selftest: the check failed as it should
   self-tests passed

.. code-block:: text

   FAIL copy 1: 155 M5 pins 0.030 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12...
   FAIL copy 2: 155 M5 pins 0.012 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12...
   FAIL copy 3: 155 M5 pins 0.042 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12...
   FAIL 34 M8 straps short of a side edge: VDD y 10.000-11.600 x 2.160-129.438, VDD y 21.520-23.120 x 2.160-129.438, VDD y 33.040-34.640 x 2.160-129.438, VDD y ...
   FAIL seam 1, copy 0 to copy 1: 34 M8 straps without a strap of the same net and span across it
   FAIL seam 2, copy 1 to copy 2: 34 M8 straps without a strap of the same net and span across it
   FAIL seam 3, copy 2 to copy 3: 34 M8 straps without a strap of the same net and span across it
   FAIL VDD M9 straps do not repeat across the seams: 11.520 um inside a copy, 16.398 um from the last strap of a copy to the first of the next (131.598 um is n...
   FAIL VSS M9 straps do not repeat across the seams: 11.520 um inside a copy, 16.398 um from the last strap of a copy to the first of the next (131.598 um is n...
   FAIL M7 landings of copy 1 sit 0.014 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   FAIL M7 landings of copy 2 sit 0.028 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   FAIL M7 landings of copy 3 sit 0.042 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   FAIL spare spare_lane0_4 input A is unconnected, so it is untied
   FAIL spare spare_lane0_0 has moved: at 82.566 95.310 FS, listed at 82.512 95.310 FS
