Release 1.0 rebuilt from release 1.1's commit
=============================================

``make signoff OUTLINE=1_0 SIGNOFF_ARGS="-v"`` ran in the same fresh clone of
commit ``a2645b3`` as r12, at the same time, with the locked limits beside it
and an empty build folder of its own. It rebuilt the 1.0 outline from
synthesis to GDS and the hand-off views, ran the whole sign-off and then
every own check, and took 46 min 47 s on four threads a step.

Sign-off gave SIGNOFF PASS: the lock check found the three locked files
equal, the goals held the 1.0 die area (25,973 um2), the record check held
every main figure within 2% of release 1.0's rows, and the rebuilt check
found every view in handoff/1_0 equal to the one just built. The GDS, LEF,
pin-order file, netlist and all six Liberty views have exactly the SHA-256
that release 1.0's run r10 recorded (below), so no change of release 1.1
reaches this outline's layout. The power grid settings, the spare cells and
the checks that 1.1 added are chosen by the outline's settings, and the 1.0
outline keeps release 1.0's.

Own checks passed but two, which fail on this outline as the review of
release 1.0 found (G1) and as release 1.1 fixes:

- check-grid finds 465 pins of copies 1 to 3 off the kit's tracks, the M8
  straps short of the side edges, and the M9 straps and M7 landings at other
  phases in every later copy.
- array-route, which now runs on one track pattern a layer, stops in
  detailed routing because 465 pins have no access point. Release 1.0's
  trial route gave each copy its own M5 tracks, which a chip cannot.

The make target exits with an error for these two checks.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: trellis_optimizer-1_0 (block, asap7); logs in build/1_0/signoff/trellis_optimizer-1_0
   PASS  lock         2 of 2 items passed, 0 s
           pass files: 0 of 3 locked files are missing or changed
           pass limits: 0 locked limits files of this name are not included
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 1 s
           pass handoff/1_0/trellis_optimizer.lef: equals build/1_0/handoff/trellis_optimizer.lef
           pass handoff/1_0/trellis_optimizer_ff.lib: 0 entries differ from build/1_0/handoff/trellis_optimizer_ff.lib
           pass handoff/1_0/trellis_optimizer_ff_early.lib: 0 entries differ from build/1_0/handoff/trellis_optimizer_ff_early.lib
           pass handoff/1_0/trellis_optimizer_ss.lib: 0 entries differ from build/1_0/handoff/trellis_optimizer_ss.lib
           pass handoff/1_0/trellis_optimizer_ss_early.lib: 0 entries differ from build/1_0/handoff/trellis_optimizer_ss_early.lib
           pass handoff/1_0/trellis_optimizer_tt.lib: 0 entries differ from build/1_0/handoff/trellis_optimizer_tt.lib
           pass handoff/1_0/trellis_optimizer_tt_early.lib: 0 entries differ from build/1_0/handoff/trellis_optimizer_tt_early.lib
           pass handoff/1_0/trellis_optimizer.pins: equals build/1_0/handoff/trellis_optimizer.pins
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
           pass inside: 0 cells lie outside the die
   PASS  size         2 of 2 items passed, 62 s
   PASS  grid         7 of 7 items passed, 66 s
           pass ports: 0 ports have power and ground crossed
   PASS  structure    6 of 6 items passed, 71 s
   PASS  design       14 of 14 items passed, 74 s
           pass files: 0 named files do not exist
           pass ports: 0 ports are neither scalars nor packed vectors
   PASS  bench        16 of 16 items passed, 176 s
           pass run/test=cases,cases=planes,candidates,ties,eob,saturation,high_cost,zero_prob,contexts,cover,seed=1: BENCH PASS
           pass run/test=cases,cases=random,gaps=3,seed=2: BENCH PASS
           pass run/test=workload,case=sustained,groups=240,seed=1: BENCH PASS
           pass run/test=swap,case=swap,seed=3: BENCH PASS
           pass run/test=framing,case=random,gaps=2,seed=4: BENCH PASS
           pass run/test=no_table,case=planes,seed=5: BENCH PASS
           pass run/test=core_reset,case=swap,seed=6: BENCH PASS
           pass run/test=core_reset,case=random,gaps=2,seed=9: BENCH PASS
           pass run/test=ring_reset,case=swap,seed=7: BENCH PASS
           pass run/test=ring_reset,case=random,gaps=2,seed=10: BENCH PASS
           pass run/test=both_resets,case=planes,seed=8,verilator+rand+reset+2,verilator+seed+8: BENCH PASS
           pass run/test=both_resets,case=random,seed=11,verilator+rand+reset+2,verilator+seed+11: BENCH PASS
   PASS  crossings    10 of 10 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 205 s
           pass lines: 100 % (at least 90), 708 of 708 covered
           pass branches: 99.639 % (at least 90), 276 of 277 covered; not rtl/lane.sv:54 (else); see build/1_0/signoff/trellis_optimizer-1_0/coverage/uncovered.txt
   PASS  equiv        6 of 6 items passed, 270 s
           pass ports: the same port bits as the synthesised netlist
   PASS  lvs          7 of 7 items passed, 341 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass wells: 0 n-wells reach no tap (fill every row)
           pass ports: 0 of 223 ports lack their label on their pin
           pass shorts: 0 shorts
           pass opens: 0 of 73372 nets open
   PASS  electrical   13 of 13 items passed, 400 s
           pass slew/func/TT: 0 pins over; worst _080424_/A3 0.1389 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 405 s
   PASS  corners      11 of 11 items passed, 407 s
           pass files/SS: 0 files don't suit a slow corner with max RC (*.spef_extractor rules never do)
           pass files/TT: 0 files don't suit a typical corner with nom RC (*.spef_extractor rules never do)
           pass files/FF: 0 files don't suit a fast corner with min RC (*.spef_extractor rules never do)
   PASS  slack        36 of 36 items passed, 407 s
           pass setup/func/SS: 0.038966 ns (at least 0), gen_lane[2].u_lane.u_quantizer.is_dc_3$_DFF_P_/QN to gen_lane[2].u_lane.u_quantizer.level_4[7]$_DFF_P_/D
           pass output_setup/func/SS: 0.24191 ns (at least 0), gen_lane[3].u_lane.u_distortion_low.distortion[17]$_DFF_P_/QN to scan_out[6]
           pass hold/func/SS: 0.036286 ns (at least 0), u_group_buffer.header1_q[40]$_DFF_P_/QN to gen_lane[2].u_lane.coef_1[14]$_DFF_P_/SI
           pass output_hold/func/SS: 0.12472 ns (at least 0), u_stream_output.tp_valid$_DFF_P_/QN to tp_valid
           pass hold/func/TT: 0.023581 ns (at least 0), u_group_buffer.header1_q[40]$_DFF_P_/QN to gen_lane[2].u_lane.coef_1[14]$_DFF_P_/SI
           pass setup/func/FF: 0.31182 ns (at least 0), u_ring_bridge.u_status.request_q$_DFF_P_/QN to u_ring_bridge.u_status.u_request_sync.meta_q$_DFF_P_/D
           pass output_setup/func/FF: 0.38333 ns (at least 0), gen_lane[3].u_lane.u_distortion_low.distortion[17]$_DFF_P_/QN to scan_out[6]
           pass hold/func/FF: 0.013462 ns (at least 0), scan_in[6] to u_stream_input.beat_data_q[60]$_DFF_P_/SI
           pass output_hold/func/FF: 0.059205 ns (at least 0), u_stream_output.tp_valid$_DFF_P_/QN to tp_valid
           pass setup/shift/SS: 0.82359 ns (at least 0), u_ring_bridge.u_fifo.gen_entry[0].data_q[3]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[3]$_DFF_P_/D
           pass hold/shift/SS: 0.036286 ns (at least 0), u_group_buffer.header1_q[40]$_DFF_P_/QN to gen_lane[2].u_lane.coef_1[14]$_DFF_P_/SI
           pass hold/shift/TT: 0.023581 ns (at least 0), u_group_buffer.header1_q[40]$_DFF_P_/QN to gen_lane[2].u_lane.coef_1[14]$_DFF_P_/SI
           pass setup/shift/FF: 0.97372 ns (at least 0), u_ring_bridge.u_fifo.gen_entry[0].data_q[3]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[3]$_DFF_P_/D
           pass hold/shift/FF: 0.013462 ns (at least 0), scan_in[6] to u_stream_input.beat_data_q[60]$_DFF_P_/SI
   PASS  macros       19 of 19 items passed, 442 s
           pass inside: 0 macros are not placed inside the die
   PASS  routing      6 of 6 items passed, 796 s
           pass inside: 0 signal nets have a wire or pin wholly outside the die
           pass opens: 0 of 73370 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
           pass top_layer: 0 nets above M6
           pass top_supply_layer: 0 nets above M9
   PASS  gatesim      24 of 24 items passed, 876 s
   PASS  power        4 of 4 items passed, 907 s
           pass annotated: 100 % (at least 95), of 267771 pins
           pass total: 34.64 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS
           pass period/clk: the workload test=workload,case=sustained,groups=240,seed=1 runs clk at 1.111 ns, and the mode func signs it off at 1.111 ns
           pass period/ring_clk: the workload test=workload,case=sustained,groups=240,seed=1 runs ring_clk at 5 ns, and the mode func signs it off at 5 ns
   PASS  drc          3 of 3 items passed, 921 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 258 rules; markers in build/1_0/signoff/trellis_optimizer-1_0/drc/violations.txt
   PASS  mutants      2 of 2 items passed, 966 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside); see build/1_0/signoff/trellis_optimizer-1_0/mutants/mutants.csv
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see build/1_0/signoff/trellis_optimizer-1_0/mutants/mutants.csv
   PASS  clocks       16 of 16 items passed, 981 s
           pass port_skew/func/SS/clk: 0.0094971 ns (at most 0.05555), u_stream_input.beat_valid_q$_SDFF_PP0_/CLK at 0.2099, mean 0.2194; 0 of 142 port registers over
           pass port_skew/func/SS/ring_clk: 0.0025175 ns (at most 0.25), u_ring_node.in_valid_q$_SDFF_PP0_/CLK at 0.197, mean 0.1945; 0 of 68 port registers over
           pass slew/func/TT: 42.583 ps (at most 60), gen_lane[2].u_lane.u_rate.step_class0[59]$_DFF_P_/CLK; 0 of 7100 pins over
   PASS  constrained  19 of 19 items passed, 982 s
   PASS  exceptions   3 of 3 items passed, 982 s
           pass reasons: 0 of 12 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
           pass paths: 0 of 12 exceptions match no path in any mode
           pass blanket: none
   PASS  sdc          21 of 21 items passed, 982 s
           pass period/func: holds at 3 corners
           pass period/shift: holds at 3 corners
           pass target/clk: 1.111 ns (at most 1.111), the shortest period of any mode, against the design's target_ns
           pass target/ring_clk: 5 ns (at most 5), the shortest period of any mode, against the design's target_ns
           pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
   PASS  ir           2 of 2 items passed, 987 s
           pass drop/VDD: 1.4865 % (at most 3), 9.36 mV at u_group_buffer.u_ram.u_macro (125.258, 181.104)
           pass drop/VSS: 1.8324 % (at most 3), 11.5 mV at u_group_buffer.u_ram.u_macro (125.258, 181.104)
   PASS  rtl          7 of 7 items passed, 999 s
           pass ports: the same port bits as the RTL
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
           pass bench_lane_block_cycles: 18 (at most 18)
           pass bench_group_latency_cycles: 49 (at most 53)
           pass die_area_um2/min: 25973 (at least 25973)
           pass die_area_um2/max: 25973 (at most 25974)
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
           pass bench_group_latency_cycles: 49, recorded as 49 (within 0.98)
           pass bench_lane_block_cycles: 18, recorded as 18 (within 0.36)
           pass bench_stream_end_ns: 10657, recorded as 10657 (within 213)
           pass bench_stream_start_ns: 5799, recorded as 5799 (within 116)
           pass die_area_um2: 25973, recorded as 25974 (within 519)
   SIGNOFF PASS trellis_optimizer-1_0: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_lane_block_cycles=18 bench_min_lane_block_cycles=18 bench_max_lane_block_cycles=18 bench_group_latency_cycles=49 bench_min_group_latency_cycles=49 bench_max_group_latency_cycles=49 bench_stream_start_ns=5799 bench_min_stream_start_ns=5799 bench_max_stream_start_ns=5799 bench_stream_end_ns=10657 bench_min_stream_end_ns=10657 bench_max_stream_end_ns=10657 rtl_simulation_s=3.959 lines_percent=100 branches_percent=99.639 mutants_percent=93.333 control_mutants_percent=85 synth_cells=58816 logic_cells=58732 registers=7100 crossings=243 die_area_um2=25973 die_width_um=131.6 die_height_um=197.37 core_area_um2=24571 core_width_um=127.28 core_height_um=193.05 placed_cells=66388 cell_area_um2=9064.2 macro_area_um2=4770.8 utilisation_pct=56.668 wire_length_um=3.4459e+05 vias=6.3024e+05 wire_length_M1_um=0 wire_length_M2_um=58193 wire_length_M3_um=1.0954e+05 wire_length_M4_um=70741 wire_length_M5_um=77044 wire_length_M6_um=29071 wire_length_M7_um=0 wire_length_M8_um=0 wire_length_M9_um=0 wire_length_Pad_um=0 router_violations=0 power_mw=34.638 internal_power_mw=21.391 switching_power_mw=2.5648 leakage_power_mw=1.6824 clock_power_mw=1.5433 sequential_power_mw=2.9872 combinational_power_mw=3.357 macro_power_mw=26.751 pad_power_mw=0 workload_ns=10739 workload_energy_nj=371.97 ir_drop_pct=1.8324 ir_drop_mv=11.544 drc_violations=0 drc_stock_markers=33196 wire_capacitance_SS_pf=52.933 wire_capacitance_TT_pf=52.933 wire_capacitance_FF_pf=52.933 setup_slack_func_SS_ns=0.038966 hold_slack_func_SS_ns=0.036286 setup_slack_func_TT_ns=0.27809 hold_slack_func_TT_ns=0.023581 setup_slack_func_FF_ns=0.31182 hold_slack_func_FF_ns=0.013462 setup_slack_shift_SS_ns=0.82359 hold_slack_shift_SS_ns=0.036286 setup_slack_shift_TT_ns=0.92251 hold_slack_shift_TT_ns=0.023581 setup_slack_shift_FF_ns=0.97372 hold_slack_shift_FF_ns=0.013462 period_ns=1.111 period_clk_ns=1.111 period_ring_clk_ns=5 setup_slack_ns=0.038966 hold_slack_ns=0.013462 clock_arrival_clk_func_SS_ns=0.21935 clock_arrival_ring_clk_func_SS_ns=0.1945 clock_arrival_clk_func_TT_ns=0.16906 clock_arrival_ring_clk_func_TT_ns=0.15167 clock_arrival_clk_func_FF_ns=0.14213 clock_arrival_ring_clk_func_FF_ns=0.12892 clock_arrival_clk_shift_SS_ns=0.21935 clock_arrival_ring_clk_shift_SS_ns=0.1945 clock_arrival_clk_shift_TT_ns=0.16906 clock_arrival_ring_clk_shift_TT_ns=0.15167 clock_arrival_clk_shift_FF_ns=0.14213 clock_arrival_ring_clk_shift_FF_ns=0.12892 clock_latency_ns=0.21935 clock_skew_ns=0.019428 port_skew_ns=0.0094971 clock_slew_ps=42.583 timed_endpoints=37544 exceptions=12 excepted_endpoints=21808 max_delays_ns=11.666 all_levels_cells=58732

Own checks
----------

.. code-block:: text

   == check-xprop
   FIGURE xprop_unknown_samples 0
   == check-slvt
   FIGURE slvt_share_pct 13.1
   PASS SLVT cells are 13.1% of 66388 standard cells in build/1_0/layout/final.def
   == check-clocks
   TABLE clk ss sinks 6779 early 191.7 to 207.2 late 227.5 to 249.7 skew 22.2
   FIGURE clock_insertion_ps_clk_ss 249.7
   FIGURE clock_skew_ps_clk_ss 22.2
   TABLE ring_clk ss sinks 327 early 174.9 to 182.7 late 208.9 to 213.8 skew 4.8
   FIGURE clock_insertion_ps_ring_clk_ss 213.8
   FIGURE clock_skew_ps_ring_clk_ss 4.8
   PASS clock insertion and skew at ss
   TABLE clk tt sinks 6779 early 146.9 to 162.3 late 174.4 to 193.0 skew 18.6
   FIGURE clock_insertion_ps_clk_tt 193.0
   FIGURE clock_skew_ps_clk_tt 18.6
   TABLE ring_clk tt sinks 327 early 137.5 to 144.2 late 162.1 to 166.6 skew 4.5
   FIGURE clock_insertion_ps_ring_clk_tt 166.6
   FIGURE clock_skew_ps_ring_clk_tt 4.5
   PASS clock insertion and skew at tt
   TABLE clk ff sinks 6779 early 121.8 to 139.4 late 143.5 to 164.8 skew 21.2
   FIGURE clock_insertion_ps_clk_ff 164.8
   FIGURE clock_skew_ps_clk_ff 21.2
   TABLE ring_clk ff sinks 327 early 117.2 to 124.0 late 137.2 to 143.9 skew 6.6
   FIGURE clock_insertion_ps_ring_clk_ff 143.9
   FIGURE clock_skew_ps_ring_clk_ff 6.6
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
   FIGURE views_port_difference_ps_ss 6.6
   PASS ss: every port of the view is within 10 ps of the block
   FIGURE views_port_difference_ps_tt 5.1
   PASS tt: every port of the view is within 10 ps of the block
   FIGURE views_port_difference_ps_ff 4.5
   PASS ff: every port of the view is within 10 ps of the block
   == check-scan
   PASS chain 0: 967 flops expected, 967 measured, 0 mismatches
   PASS chain 1: 968 flops expected, 968 measured, 0 mismatches
   PASS chain 2: 967 flops expected, 967 measured, 0 mismatches
   PASS chain 3: 968 flops expected, 968 measured, 0 mismatches
   PASS chain 4: 967 flops expected, 967 measured, 0 mismatches
   PASS chain 5: 968 flops expected, 968 measured, 0 mismatches
   PASS chain 6: 968 flops expected, 968 measured, 0 mismatches
   PASS chain 7: 327 flops expected, 327 measured, 0 mismatches
   FIGURE scan_chains_passed 8
   FIGURE scan_flops_shifted 7100
   == check-spread
   FIGURE crossing_spread_ps_read_pointer_ss 88.4
   PASS ss read_pointer: spread 88.4 ps, latest 151.6, earliest 63.1, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_ss 94.4
   PASS ss write_pointer: spread 94.4 ps, latest 125.8, earliest 31.5, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_ss 88.1
   PASS ss request_toggle: spread 88.1 ps, latest 155.3, earliest 67.2, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_ss 95.0
   PASS ss acknowledge_toggle: spread 95.0 ps, latest 139.9, earliest 44.9, bound 555 ps
   FIGURE crossing_spread_ps_read_pointer_tt 62.2
   PASS tt read_pointer: spread 62.2 ps, latest 101.8, earliest 39.6, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_tt 66.0
   PASS tt write_pointer: spread 66.0 ps, latest 79.9, earliest 13.9, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_tt 62.0
   PASS tt request_toggle: spread 62.0 ps, latest 105.0, earliest 43.0, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_tt 67.3
   PASS tt acknowledge_toggle: spread 67.3 ps, latest 90.7, earliest 23.4, bound 555 ps
   FIGURE crossing_spread_ps_read_pointer_ff 50.3
   PASS ff read_pointer: spread 50.3 ps, latest 75.2, earliest 24.8, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_ff 52.5
   PASS ff write_pointer: spread 52.5 ps, latest 55.1, earliest 2.7, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_ff 50.1
   PASS ff request_toggle: spread 50.1 ps, latest 78.0, earliest 27.9, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_ff 53.6
   PASS ff acknowledge_toggle: spread 53.6 ps, latest 63.9, earliest 10.3, bound 555 ps
   == check-timing-excerpts
   FIGURE scan_en_setup_slack_ns_clock_gate_SS 3.5355 u_rate_builder.gen_context[2].gen_token[7].u_field_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_SS 3.1627 gen_lane[3].u_lane.u_distortion_low.out_of_range$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_SS 0.1919 u_ring_bridge.u_fifo.gen_entry[0].u_entry_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_SS 0.0860 u_ring_bridge.u_fifo.gen_entry[2].data_q[21]$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_clock_gate_TT 3.9111 u_survivor_store.u_write_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_TT 3.6498 gen_lane[3].u_lane.u_distortion_low.out_of_range$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_TT 0.1292 u_ring_bridge.u_fifo.u_read_data_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_TT 0.0533 u_ring_bridge.u_fifo.read_data[1]$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_clock_gate_FF 4.1243 u_stream_output.u_port_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_FF 3.9293 gen_lane[3].u_lane.u_distortion_low.out_of_range$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_FF 0.0912 u_ring_bridge.u_fifo.u_read_data_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_FF 0.0320 u_sequencer.build_half_q$_DFFE_PP_/SE
   == check-abstract
   FIGURE m7_tracks_total 2056
   FIGURE m7_tracks_free 1836
   FIGURE abstract_m7_excess 0
   FIGURE abstract_m7_bare 0
   FIGURE abstract_pin_conflicts 0
   FIGURE abstract_pin_faults 0
   PASS 223 pins match the routed DEF, no obstruction comes within spacing of a pin, and M7 is obstructed only at the 748 routed landings
   == array-route
   INFO copy 1 lies 0.030 um off the M5 tracks of the array
   INFO copy 2 lies 0.012 um off the M5 tracks of the array
   INFO copy 3 lies 0.042 um off the M5 tracks of the array
   INFO copy 1 lies 0.014 um off the M7 tracks of the array
   INFO copy 2 lies 0.028 um off the M7 tracks of the array
   INFO copy 3 lies 0.042 um off the M7 tracks of the array
   FIGURE array_m7_free_tracks_copy1 1793 of 2057
   [ERROR DRT-0073] No access point for copy1/clk (trellis_optimizer). 465 pins have none (trellis_optimizer/clk N: 3, trellis_optimizer/qz_data[0] N: 3, trellis_optimizer/qz_data[10] N: 3, trellis_op...
   FIGURE array_routed_nets 0
   FAIL detailed routing stopped: DRT-0073
   == ring-hop
   FIGURE ring_hop_setup_slack_ps_ss 4444.8
   FIGURE ring_hop_hold_slack_ps_ss 186.7
   FIGURE ring_hop_skew_late_ps_ss 186.7
   FIGURE ring_hop_skew_early_ps_ss 4444.8
   PASS ss: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_tt 4575.3
   FIGURE ring_hop_hold_slack_ps_tt 115.0
   FIGURE ring_hop_skew_late_ps_tt 115.0
   FIGURE ring_hop_skew_early_ps_tt 4575.3
   PASS tt: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_ff 4649.3
   FIGURE ring_hop_hold_slack_ps_ff 75.7
   FIGURE ring_hop_skew_late_ps_ff 75.7
   FIGURE ring_hop_skew_early_ps_ff 4649.3
   PASS ff: every ring bit meets setup and hold between abutted instances
   == flat-array
   FIGURE ring_hop_setup_slack_ps_ss 4444.8
   FIGURE ring_hop_hold_slack_ps_ss 186.7
   FIGURE ring_hop_skew_late_ps_ss 186.7
   FIGURE ring_hop_skew_early_ps_ss 4444.8
   PASS ss: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_tt 4575.3
   FIGURE ring_hop_hold_slack_ps_tt 115.0
   FIGURE ring_hop_skew_late_ps_tt 115.0
   FIGURE ring_hop_skew_early_ps_tt 4575.3
   PASS tt: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_ff 4649.3
   FIGURE ring_hop_hold_slack_ps_ff 75.7
   FIGURE ring_hop_skew_late_ps_ff 75.7
   FIGURE ring_hop_skew_early_ps_ff 4649.3
   PASS ff: every ring bit meets setup and hold between abutted instances
   FIGURE flat_setup_slack_ps_ss_alone 31.0
   FIGURE flat_hold_slack_ps_ss_alone 36.4
   FIGURE flat_worst_setup_slack_ps_ss_alone 31.0
   FIGURE flat_worst_hold_slack_ps_ss_alone 36.4
   INFO ss: alone run took 54 s
   FIGURE flat_setup_slack_ps_ss_u_west 31.0
   FIGURE flat_hold_slack_ps_ss_u_west 36.4
   FIGURE flat_setup_slack_ps_ss_u_east 31.0
   FIGURE flat_hold_slack_ps_ss_u_east 36.4
   FIGURE flat_worst_setup_slack_ps_ss_array 31.0
   FIGURE flat_worst_hold_slack_ps_ss_array 36.4
   FIGURE flat_setup_difference_ps_ss_u_west -0.0
   FIGURE flat_hold_difference_ps_ss_u_west -0.0
   FIGURE flat_setup_difference_ps_ss_u_east -0.0
   FIGURE flat_hold_difference_ps_ss_u_east -0.0
   FIGURE flat_hop_setup_slack_ps_ss 4438.4
   FIGURE flat_hop_hold_slack_ps_ss 188.5
   FIGURE flat_hop_setup_difference_ps_ss -6.4
   FIGURE flat_hop_hold_difference_ps_ss 1.8
   INFO ss: flat run took 123 s
   FIGURE flat_setup_slack_ps_tt_alone 274.5
   FIGURE flat_hold_slack_ps_tt_alone 23.6
   FIGURE flat_worst_setup_slack_ps_tt_alone 274.5
   FIGURE flat_worst_hold_slack_ps_tt_alone 23.6
   INFO tt: alone run took 57 s
   FIGURE flat_setup_slack_ps_tt_u_west 274.1
   FIGURE flat_hold_slack_ps_tt_u_west 23.6
   FIGURE flat_setup_slack_ps_tt_u_east 274.1
   FIGURE flat_hold_slack_ps_tt_u_east 23.6
   FIGURE flat_worst_setup_slack_ps_tt_array 274.1
   FIGURE flat_worst_hold_slack_ps_tt_array 23.6
   FIGURE flat_setup_difference_ps_tt_u_west -0.5
   FIGURE flat_hold_difference_ps_tt_u_west 0.0
   FIGURE flat_setup_difference_ps_tt_u_east -0.5
   FIGURE flat_hold_difference_ps_tt_u_east 0.0
   FIGURE flat_hop_setup_slack_ps_tt 4572.6
   FIGURE flat_hop_hold_slack_ps_tt 116.6
   FIGURE flat_hop_setup_difference_ps_tt -2.7
   FIGURE flat_hop_hold_difference_ps_tt 1.6
   INFO tt: flat run took 132 s
   FIGURE flat_setup_slack_ps_ff_alone 308.4
   FIGURE flat_hold_slack_ps_ff_alone 14.5
   FIGURE flat_worst_setup_slack_ps_ff_alone 308.4
   FIGURE flat_worst_hold_slack_ps_ff_alone 14.5
   INFO ff: alone run took 53 s
   FIGURE flat_setup_slack_ps_ff_u_west 308.2
   FIGURE flat_hold_slack_ps_ff_u_west 14.5
   FIGURE flat_setup_slack_ps_ff_u_east 308.2
   FIGURE flat_hold_slack_ps_ff_u_east 14.5
   FIGURE flat_worst_setup_slack_ps_ff_array 308.2
   FIGURE flat_worst_hold_slack_ps_ff_array 14.5
   FIGURE flat_setup_difference_ps_ff_u_west -0.2
   FIGURE flat_hold_difference_ps_ff_u_west 0.0
   FIGURE flat_setup_difference_ps_ff_u_east -0.2
   FIGURE flat_hold_difference_ps_ff_u_east 0.0
   FIGURE flat_hop_setup_slack_ps_ff 4648.8
   FIGURE flat_hop_hold_slack_ps_ff 76.8
   FIGURE flat_hop_setup_difference_ps_ff -0.5
   FIGURE flat_hop_hold_difference_ps_ff 1.1
   INFO ff: flat run took 118 s
   == check-grid
   FIGURE grid_copies 4
   FIGURE grid_copy_shift_um M1 0.018 M3 0.018 M5 0.030 M7 0.014 M9 0.078
   FIGURE grid_pins_checked 884
   FIGURE grid_pins_off_grid 465
   FIGURE grid_m8_straps 34
   FIGURE grid_m8_seams_broken 3 of 3
   FIGURE grid_m9_pitch_um VDD 11.520 divides_width no
   FIGURE grid_m9_pitch_um VSS 11.520 divides_width no
   FIGURE grid_m7_landings 748
   FIGURE grid_m7_landing_phases_um copy0 0.000 copy1 0.014 copy2 0.028 copy3 0.042
   FAIL copy 1: 155 M5 pins 0.030 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12], qz_data[13], ...
   FAIL copy 2: 155 M5 pins 0.012 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12], qz_data[13], ...
   FAIL copy 3: 155 M5 pins 0.042 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12], qz_data[13], ...
   FAIL 34 M8 straps short of a side edge: VDD y 10.000-11.600 x 2.160-129.438, VDD y 21.520-23.120 x 2.160-129.438, VDD y 33.040-34.640 x 2.160-129.438, VDD y 44.560-46.160 x 2.160-129.438, VDD y 56....
   FAIL seam 1, copy 0 to copy 1: 34 M8 straps without a strap of the same net and span across it
   FAIL seam 2, copy 1 to copy 2: 34 M8 straps without a strap of the same net and span across it
   FAIL seam 3, copy 2 to copy 3: 34 M8 straps without a strap of the same net and span across it
   FAIL VDD M9 straps do not repeat across the seams: 11.520 um inside a copy, 16.398 um from the last strap of a copy to the first of the next (131.598 um is not a whole number of 11.520 um)
   FAIL VSS M9 straps do not repeat across the seams: 11.520 um inside a copy, 16.398 um from the last strap of a copy to the first of the next (131.598 um is not a whole number of 11.520 um)
   FAIL M7 landings of copy 1 sit 0.014 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   FAIL M7 landings of copy 2 sit 0.028 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   FAIL M7 landings of copy 3 sit 0.042 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   checks failed: array-route check-grid

Worst endpoints
---------------

Taken by check-timing-excerpts from the sign-off run's timing reports. They
equal r09's, since the layout is release 1.0's.

.. code-block:: text

   == func: ten worst setup endpoints at SS
     slack ns  check    endpoint  <-  startpoint
       0.0390  setup    gen_lane[2].u_lane.u_quantizer.level_4[7]$_DFF_P_/D  <-  gen_lane[2].u_lane.u_quantizer.is_dc_3$_DFF_P_/QN
       0.0392  setup    gen_lane[0].u_lane.u_distortion_high.square_high[23]$_DFF_P_/D  <-  gen_lane[0].u_lane.u_quantizer.step[0]$_DFF_P_/QN
       0.0400  setup    gen_lane[2].u_lane.u_quantizer.level_4[0]$_DFF_P_/D  <-  gen_lane[2].u_lane.u_quantizer.is_dc_3$_DFF_P_/QN
       0.0401  setup    gen_lane[2].u_lane.u_quantizer.level_4[9]$_DFF_P_/D  <-  gen_lane[2].u_lane.u_quantizer.is_dc_3$_DFF_P_/QN
       0.0401  setup    gen_lane[2].u_lane.u_quantizer.level_4[4]$_DFF_P_/D  <-  gen_lane[2].u_lane.u_quantizer.is_dc_3$_DFF_P_/QN
       0.0403  setup    gen_lane[0].u_lane.u_distortion_high.square_high[22]$_DFF_P_/D  <-  gen_lane[0].u_lane.u_quantizer.error[1]$_DFF_P_/QN
       0.0403  setup    gen_lane[3].u_lane.u_distortion_high.square_high[31]$_DFF_P_/D  <-  gen_lane[3].u_lane.u_quantizer.step[0]$_DFF_P_/QN
       0.0405  setup    gen_lane[2].u_lane.u_quantizer.level_4[6]$_DFF_P_/D  <-  gen_lane[2].u_lane.u_quantizer.is_dc_3$_DFF_P_/QN
       0.0406  setup    gen_lane[0].u_lane.u_distortion_high.square_high[31]$_DFF_P_/D  <-  gen_lane[0].u_lane.u_quantizer.error[1]$_DFF_P_/QN
       0.0407  setup    gen_lane[2].u_lane.u_quantizer.level_4[10]$_DFF_P_/D  <-  gen_lane[2].u_lane.u_quantizer.is_dc_3$_DFF_P_/QN
   
   == func: ten worst hold endpoints at FF
     slack ns  check    endpoint  <-  startpoint
       0.0135  hold     u_stream_input.beat_data_q[60]$_DFF_P_/SI  <-  scan_in[6]
       0.0145  hold     gen_lane[2].u_lane.coef_1[14]$_DFF_P_/SI  <-  u_group_buffer.header1_q[40]$_DFF_P_/QN
       0.0154  hold     gen_lane[2].u_lane.u_distortion_low.square_high[33]$_DFF_P_/SI  <-  scan_in[2]
       0.0165  hold     gen_traceback[3].u_traceback.level[7]$_DFF_P_/SI  <-  u_stream_output.tp_data[22]$_DFF_P_/QN
       0.0169  hold     gen_lane[2].u_lane.is_first_pipe[3]$_DFF_P_/SI  <-  gen_lane[3].u_lane.skip_pipe[3]$_DFF_P_/QN
       0.0173  hold     u_probability_store.u_ram.u_macro/wd_in[60]  <-  u_ring_bridge.u_fifo.read_data[12]$_DFF_P_/QN
       0.0174  hold     u_sequencer.front_step_q[4]$_DFF_P_/SI  <-  scan_in[5]
       0.0174  hold     gen_lane[2].u_lane.u_quantizer.error[17]$_DFF_P_/SI  <-  u_stream_input.open_q$_DFFE_PP_/QN
       0.0174  hold     gen_lane[2].u_lane.u_acs.surv_record[9]$_DFF_P_/SI  <-  gen_lane[0].u_lane.u_distortion_high.distortion[3]$_DFF_P_/QN
       0.0175  hold     gen_lane[2].u_lane.u_rate.record_level[4]$_DFF_P_/SI  <-  gen_lane[0].u_lane.u_distortion_high.distortion[5]$_DFF_P_/QN
   
   == shift: ten worst setup endpoints at SS
     slack ns  check    endpoint  <-  startpoint
       0.8236  setup    u_ring_bridge.u_fifo.read_data[3]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[0].data_q[3]$_DFF_P_/QN
       0.8260  setup    u_ring_bridge.u_fifo.read_data[11]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[11]$_DFF_P_/QN
       0.8270  setup    u_ring_bridge.u_fifo.read_data[17]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[0].data_q[17]$_DFF_P_/QN
       0.8272  setup    u_ring_bridge.u_fifo.read_data[13]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[0].data_q[13]$_DFF_P_/QN
       0.8275  setup    u_ring_bridge.u_fifo.read_data[16]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[0].data_q[16]$_DFF_P_/QN
       0.8285  setup    u_ring_bridge.u_fifo.read_data[18]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[0].data_q[18]$_DFF_P_/QN
       0.8287  setup    u_ring_bridge.u_fifo.read_data[10]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[10]$_DFF_P_/QN
       0.8290  setup    u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN
       0.8304  setup    u_ring_bridge.u_fifo.read_data[8]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[8]$_DFF_P_/QN
       0.8305  setup    u_ring_bridge.u_fifo.read_data[6]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[6]$_DFF_P_/QN
   
   == shift: ten worst hold endpoints at FF
     slack ns  check    endpoint  <-  startpoint
       0.0135  hold     u_stream_input.beat_data_q[60]$_DFF_P_/SI  <-  scan_in[6]
       0.0145  hold     gen_lane[2].u_lane.coef_1[14]$_DFF_P_/SI  <-  u_group_buffer.header1_q[40]$_DFF_P_/QN
       0.0154  hold     gen_lane[2].u_lane.u_distortion_low.square_high[33]$_DFF_P_/SI  <-  scan_in[2]
       0.0165  hold     gen_traceback[3].u_traceback.level[7]$_DFF_P_/SI  <-  u_stream_output.tp_data[22]$_DFF_P_/QN
       0.0169  hold     gen_lane[2].u_lane.is_first_pipe[3]$_DFF_P_/SI  <-  gen_lane[3].u_lane.skip_pipe[3]$_DFF_P_/QN
       0.0173  hold     u_probability_store.u_ram.u_macro/wd_in[60]  <-  u_ring_bridge.u_fifo.read_data[12]$_DFF_P_/QN
       0.0174  hold     u_sequencer.front_step_q[4]$_DFF_P_/SI  <-  scan_in[5]
       0.0174  hold     gen_lane[2].u_lane.u_quantizer.error[17]$_DFF_P_/SI  <-  u_stream_input.open_q$_DFFE_PP_/QN
       0.0174  hold     gen_lane[2].u_lane.u_acs.surv_record[9]$_DFF_P_/SI  <-  gen_lane[0].u_lane.u_distortion_high.distortion[3]$_DFF_P_/QN
       0.0175  hold     gen_lane[2].u_lane.u_rate.record_level[4]$_DFF_P_/SI  <-  gen_lane[0].u_lane.u_distortion_high.distortion[5]$_DFF_P_/QN
   
   == shift: scan_en at the clock gates' test enables and the flops' SE pins
   FIGURE scan_en_setup_slack_ns_clock_gate_SS 3.5355 u_rate_builder.gen_context[2].gen_token[7].u_field_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_SS 3.1627 gen_lane[3].u_lane.u_distortion_low.out_of_range$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_SS 0.1919 u_ring_bridge.u_fifo.gen_entry[0].u_entry_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_SS 0.0860 u_ring_bridge.u_fifo.gen_entry[2].data_q[21]$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_clock_gate_TT 3.9111 u_survivor_store.u_write_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_TT 3.6498 gen_lane[3].u_lane.u_distortion_low.out_of_range$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_TT 0.1292 u_ring_bridge.u_fifo.u_read_data_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_TT 0.0533 u_ring_bridge.u_fifo.read_data[1]$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_clock_gate_FF 4.1243 u_stream_output.u_port_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_FF 3.9293 gen_lane[3].u_lane.u_distortion_low.out_of_range$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_FF 0.0912 u_ring_bridge.u_fifo.u_read_data_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_FF 0.0320 u_sequencer.build_half_q$_DFFE_PP_/SE

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run. The GDS, LEF,
pins, netlist and Liberty views equal those of r10.

.. code-block:: text

   8804b0f3288d0246cb00cfcf20b9cacf27f90bb0d2b84389675606de8d86cde4  trellis_optimizer.gds
   d0e5e7f4f7179cbe13c93cdacc9c85614e2272f866f915238ab179f6626d9809  trellis_optimizer.lef
   eb59b82f6e571adff5ddf921a0982820a2327e3e560fc50581917b8e50c323d4  trellis_optimizer.pins
   1062208ad19fa46b629668d295ec9e6ad8ebe45c64fb65a27787518a89394c20  trellis_optimizer_ff.lib
   c3a2a2390c8ad18beafde253c2a404f3da0e9225a263f9079395dad598e7390e  trellis_optimizer_ff_early.lib
   56a9ad17158e0aa3d9710170ff02221b191aa9094c5c74c13d3f3455dd7e6fb6  trellis_optimizer_ss.lib
   8e00f6441ed4b93310aff8a1642c47aa571b9d788c3a6b2b73f5b32541f40e43  trellis_optimizer_ss_early.lib
   0464e0fe94fa4fe7d0f7b08b303df9cf3797aac894da0c1fb5b009b5b5f55093  trellis_optimizer_tt.lib
   9eff230bd3eb93ea0b8ccced42be8466a832cc9ace665b498b67d6cf30ae379f  trellis_optimizer_tt_early.lib
   2ed6deb7e2c9e78c49014801f8e8c3ad5ca63b696a1956442eacdf12230ea713  trellis_optimizer.v
   1d3e7eeee0640f58db56a590ec59b806abd9bffa98b5776fdc19076b1d5b1ebf  trellis_optimizer.def
   05419dac46bc8efa347ae34c1977bab2919317409ad614cf8e19eb4427aaa886  trellis_optimizer_ff.spef
   c68bd50fc2b6c4a1dea7efe747f42fb21849b15d8795f5f27d65fbda81dd4e73  trellis_optimizer_ss.spef
   bdc695ac7aac354a57b84d461b4cfb129ae2814445e6cc6405f2ffa0973ea2dd  trellis_optimizer_tt.spef
   51fc219de488d9b7f9d6a48f08c32ad5b806c82db5390eef01748c03d04bb25c  trellis_optimizer_func_ff.sdc
   dd847c7f476c04a480a30280c415275330d90aae13a6d4fecc973cb3dfa20889  trellis_optimizer_func_ss.sdc
   57e63aeacc76ccbde4273a6f4392d17102b81c8d67658f209a490d0491159ed7  trellis_optimizer_func_tt.sdc
   4a27fe0abe263795a232bcbb3137aab60b2233d7bf33d6b9ae55108b97c55c4d  trellis_optimizer_shift_ff.sdc
   9fed1eb397b7fe0eee653873e35eaeb41a4345118cbe2a633ac9672a5fb7ff7d  trellis_optimizer_shift_ss.sdc
   512a19e34f5df1761c0b5e8b5834885894d5b24f4b544208d3d3288f4296b759  trellis_optimizer_shift_tt.sdc
