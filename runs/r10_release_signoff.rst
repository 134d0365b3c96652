Release sign-off
================

``make signoff SIGNOFF_ARGS="--release -v"`` ran in a fresh clone of commit
``40a6307`` with the locked limits beside it and an empty build folder. It
rebuilt every stage from synthesis to GDS and the hand-off views, ran the
whole sign-off with the release bars and then every own check, and exited
0 after 43 min 25 s. Sign-off gave SIGNOFF PASS with the release bars, the
record check held every main figure within 2% of runs/signoff.csv from r09,
and the rebuilt check found every committed view in handoff/ equal to the
one just built. This is the run that signs off release 1.0.

The commit differs from r09's only in documents and run records, so the
layout repeated exactly: the GDS, the netlist, the DEF and the SPEF have the
same SHA-256 as r09's, and every figure of the run equals r09's but the
simulator's run time.

Sign-off report
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
           pass files: 0 of 1 locked files are missing or changed
           pass limits: 0 locked limits files of this name are not included
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
           pass handoff/trellis_optimizer.lef: equals build/handoff/trellis_optimizer.lef
           pass handoff/trellis_optimizer_ff.lib: 0 entries differ from build/handoff/trellis_optimizer_ff.lib
           pass handoff/trellis_optimizer_ff_early.lib: 0 entries differ from build/handoff/trellis_optimizer_ff_early.lib
           pass handoff/trellis_optimizer_ss.lib: 0 entries differ from build/handoff/trellis_optimizer_ss.lib
           pass handoff/trellis_optimizer_ss_early.lib: 0 entries differ from build/handoff/trellis_optimizer_ss_early.lib
           pass handoff/trellis_optimizer_tt.lib: 0 entries differ from build/handoff/trellis_optimizer_tt.lib
           pass handoff/trellis_optimizer_tt_early.lib: 0 entries differ from build/handoff/trellis_optimizer_tt_early.lib
           pass handoff/trellis_optimizer.pins: equals build/handoff/trellis_optimizer.pins
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        16 of 16 items passed, 90 s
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
   PASS  crossings    10 of 10 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 142 s
           pass pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
           pass lines: 100 % (at least 90), 708 of 708 covered
           pass branches: 99.639 % (at least 90), 276 of 277 covered; not rtl/lane.sv:54 (else); see build/signoff/trellis_optimizer/coverage/uncovered.txt
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  macros       19 of 19 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   13 of 13 items passed, 210 s
           pass slew/func/SS: 0 pins over; worst gen_lane[1].u_lane.u_rate.rate_low_7[36]$_DFF_P_/SE 0.2159 ns (at most 0.32)
           pass capacitance/func/SS: 0 pins over; worst _106880_/Y 5.815 fF (at most 23.04)
           pass port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  slack        36 of 36 items passed, 214 s
           pass setup/func/SS: 0.038966 ns (at least 0), gen_lane[2].u_lane.u_quantizer.is_dc_3$_DFF_P_/QN to gen_lane[2].u_lane.u_quantizer.level_4[7]$_DFF_P_/D
           pass output_setup/func/SS: 0.24191 ns (at least 0), gen_lane[3].u_lane.u_distortion_low.distortion[17]$_DFF_P_/QN to scan_out[6]
           pass hold/func/SS: 0.036286 ns (at least 0), u_group_buffer.header1_q[40]$_DFF_P_/QN to gen_lane[2].u_lane.coef_1[14]$_DFF_P_/SI
           pass output_hold/func/SS: 0.12472 ns (at least 0), u_stream_output.tp_valid$_DFF_P_/QN to tp_valid
           pass setup/func/FF: 0.31182 ns (at least 0), u_ring_bridge.u_status.request_q$_DFF_P_/QN to u_ring_bridge.u_status.u_request_sync.meta_q$_DFF_P_/D
           pass output_setup/func/FF: 0.38333 ns (at least 0), gen_lane[3].u_lane.u_distortion_low.distortion[17]$_DFF_P_/QN to scan_out[6]
           pass hold/func/FF: 0.013462 ns (at least 0), scan_in[6] to u_stream_input.beat_data_q[60]$_DFF_P_/SI
           pass output_hold/func/FF: 0.059205 ns (at least 0), u_stream_output.tp_valid$_DFF_P_/QN to tp_valid
           pass setup/shift/SS: 0.82359 ns (at least 0), u_ring_bridge.u_fifo.gen_entry[0].data_q[3]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[3]$_DFF_P_/D
           pass output_setup/shift/SS: 7.1842 ns (at least 0), u_ring_node.ring_out_data[19]$_SDFF_PP0_/QN to scan_out[7]
           pass hold/shift/SS: 0.036286 ns (at least 0), u_group_buffer.header1_q[40]$_DFF_P_/QN to gen_lane[2].u_lane.coef_1[14]$_DFF_P_/SI
           pass output_hold/shift/SS: 0.12472 ns (at least 0), u_stream_output.tp_valid$_DFF_P_/QN to tp_valid
           pass setup/shift/FF: 0.97372 ns (at least 0), u_ring_bridge.u_fifo.gen_entry[0].data_q[3]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[3]$_DFF_P_/D
           pass output_setup/shift/FF: 7.3283 ns (at least 0), u_ring_node.ring_out_data[19]$_SDFF_PP0_/QN to scan_out[7]
           pass hold/shift/FF: 0.013462 ns (at least 0), scan_in[6] to u_stream_input.beat_data_q[60]$_DFF_P_/SI
           pass output_hold/shift/FF: 0.059205 ns (at least 0), u_stream_output.tp_valid$_DFF_P_/QN to tp_valid
   PASS  corners      11 of 11 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 274 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass wells: 0 n-wells reach no tap (fill every row)
           pass devices: 0 shapes on device layers are drawn over the cells
           pass ports: 0 of 223 ports lack their label on their pin
           pass shorts: 0 shorts
           pass opens: 0 of 73372 nets open
   PASS  routing      6 of 6 items passed, 342 s
           pass inside: 0 signal nets have a wire or pin wholly outside the die
           pass opens: 0 of 73370 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
           pass top_layer: 0 nets above M6
           pass top_supply_layer: 0 nets above M9
   PASS  gatesim      24 of 24 items passed, 415 s
   PASS  drc          3 of 3 items passed, 507 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 258 rules; markers in build/signoff/trellis_optimizer/drc/violations.txt
   PASS  clocks       16 of 16 items passed, 521 s
           pass port_skew/func/SS/clk: 0.0094971 ns (at most 0.05555), u_stream_input.beat_valid_q$_SDFF_PP0_/CLK at 0.2099, mean 0.2194; 0 of 142 port registers over
           pass port_skew/func/SS/ring_clk: 0.0025175 ns (at most 0.25), u_ring_node.in_valid_q$_SDFF_PP0_/CLK at 0.197, mean 0.1945; 0 of 68 port registers over
           pass slew/func/TT: 42.583 ps (at most 60), gen_lane[2].u_lane.u_rate.step_class0[59]$_DFF_P_/CLK; 0 of 7100 pins over
   PASS  constrained  19 of 19 items passed, 521 s
   PASS  sdc          21 of 21 items passed, 521 s
           pass read/func: holds at 3 corners
           pass no_help/func: holds at 3 corners
           pass derate/func: holds at 3 corners
           pass period/func: holds at 3 corners
           pass uncertainty/func: holds at 3 corners
           pass input_delay/func: holds at 3 corners
           pass output_delay/func: holds at 3 corners
           pass driver/func: holds at 3 corners
           pass load/func: holds at 3 corners
           pass read/shift: holds at 3 corners
           pass no_help/shift: holds at 3 corners
           pass derate/shift: holds at 3 corners
           pass period/shift: holds at 3 corners
           pass uncertainty/shift: holds at 3 corners
           pass input_delay/shift: holds at 3 corners
           pass output_delay/shift: holds at 3 corners
           pass driver/shift: holds at 3 corners
           pass load/shift: holds at 3 corners
           pass target/clk: 1.111 ns (at most 1.111), the shortest period of any mode, against the design's target_ns
           pass target/ring_clk: 5 ns (at most 5), the shortest period of any mode, against the design's target_ns
           pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
   PASS  exceptions   3 of 3 items passed, 521 s
           pass reasons: 0 of 12 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
           pass paths: 0 of 12 exceptions match no path in any mode
           pass blanket: none
   PASS  mutants      2 of 2 items passed, 526 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside); see build/signoff/trellis_optimizer/mutants/mutants.csv
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see build/signoff/trellis_optimizer/mutants/mutants.csv
   PASS  power        4 of 4 items passed, 546 s
           pass annotated: 100 % (at least 95), of 267771 pins
           pass total: 34.64 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS
           pass period/clk: the workload test=workload,case=sustained,groups=240,seed=1 runs clk at 1.111 ns, and the mode func signs it off at 1.111 ns
           pass period/ring_clk: the workload test=workload,case=sustained,groups=240,seed=1 runs ring_clk at 5 ns, and the mode func signs it off at 5 ns
   PASS  rtl          7 of 7 items passed, 612 s
   PASS  ir           2 of 2 items passed, 632 s
           pass drop/VDD: 1.4865 % (at most 3), 9.36 mV at u_group_buffer.u_ram.u_macro (125.258, 181.104)
           pass drop/VSS: 1.8324 % (at most 3), 11.5 mV at u_group_buffer.u_ram.u_macro (125.258, 181.104)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
           pass bench_lane_block_cycles: 18 (at most 18)
           pass bench_group_latency_cycles: 49 (at most 53)
           pass die_area_um2/min: 25973 (at least 25973)
           pass die_area_um2/max: 25973 (at most 25974)
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
           pass listed: 0 figures are not in runs/signoff.csv (--record writes them)
           pass measured: 0 recorded figures were not measured
           pass bench_group_latency_cycles: 49, recorded as 49 (within 0.98)
           pass bench_lane_block_cycles: 18, recorded as 18 (within 0.36)
           pass bench_stream_end_ns: 10657, recorded as 10657 (within 213)
           pass bench_stream_start_ns: 5799, recorded as 5799 (within 116)
           pass cell_area_um2: 9064.2, recorded as 9064.2 (within 181)
           pass core_area_um2: 24571, recorded as 24571 (within 491)
           pass die_area_um2: 25973, recorded as 25974 (within 519)
           pass excepted_endpoints: 21808, recorded as 21808 (within 0.02)
           pass exceptions: 12, recorded as 12 (within 0.02)
           pass hold_slack_ns: 0.013462, recorded as 0.013462 (within 0.0222)
           pass max_delays_ns: 11.666, recorded as 11.666 (within 0.233)
           pass period_ns: 1.111, recorded as 1.111 (within 0.0222)
           pass power_mw: 34.638, recorded as 34.638 (within 0.693)
           pass setup_slack_ns: 0.038966, recorded as 0.038966 (within 0.0222)
           pass synth_cells: 58816, recorded as 58816 (within 1.18e+03)
           pass timed_endpoints: 37544, recorded as 37544 (within 751)
           pass wire_length_um: 3.4459e+05, recorded as 3.4459e+05 (within 6.89e+03)
   SIGNOFF PASS trellis_optimizer: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS SLVT cells are 13.1% of 66388 standard cells in build/layout/final.def
   PASS clock insertion and skew at ss
   PASS clock insertion and skew at tt
   PASS clock insertion and skew at ff
   PASS M7 holds only the 748 power landings of the M6 to M8 stacks
   PASS 99 ring joints meet across 4 abutted copies, and only ring pins reach the west and east edges
   PASS chain 0: 967 flops expected, 967 measured, 0 mismatches
   PASS chain 1: 968 flops expected, 968 measured, 0 mismatches
   PASS chain 2: 967 flops expected, 967 measured, 0 mismatches
   PASS chain 3: 968 flops expected, 968 measured, 0 mismatches
   PASS chain 4: 967 flops expected, 967 measured, 0 mismatches
   PASS chain 5: 968 flops expected, 968 measured, 0 mismatches
   PASS chain 6: 968 flops expected, 968 measured, 0 mismatches
   PASS chain 7: 327 flops expected, 327 measured, 0 mismatches
   PASS ss read_pointer: spread 88.4 ps, latest 151.6, earliest 63.1, bound 555 ps
   PASS ss write_pointer: spread 94.4 ps, latest 125.8, earliest 31.5, bound 555 ps
   PASS ss request_toggle: spread 88.1 ps, latest 155.3, earliest 67.2, bound 555 ps
   PASS ss acknowledge_toggle: spread 95.0 ps, latest 139.9, earliest 44.9, bound 555 ps
   PASS tt read_pointer: spread 62.2 ps, latest 101.8, earliest 39.6, bound 555 ps
   PASS tt write_pointer: spread 66.0 ps, latest 79.9, earliest 13.9, bound 555 ps
   PASS tt request_toggle: spread 62.0 ps, latest 105.0, earliest 43.0, bound 555 ps
   PASS tt acknowledge_toggle: spread 67.3 ps, latest 90.7, earliest 23.4, bound 555 ps
   PASS ff read_pointer: spread 50.3 ps, latest 75.2, earliest 24.8, bound 555 ps
   PASS ff write_pointer: spread 52.5 ps, latest 55.1, earliest 2.7, bound 555 ps
   PASS ff request_toggle: spread 50.1 ps, latest 78.0, earliest 27.9, bound 555 ps
   PASS ff acknowledge_toggle: spread 53.6 ps, latest 63.9, earliest 10.3, bound 555 ps
   PASS 223 pins match the routed DEF, no obstruction comes within spacing of a pin, and M7 is obstructed only at the 748 routed landings
   PASS 879 nets routed without violations over 4 abutted copies

Own checks
----------

.. code-block:: text

   == check-xprop
   FIGURE xprop_unknown_samples 0
   == check-slvt
   FIGURE slvt_share_pct 13.1
   PASS SLVT cells are 13.1% of 66388 standard cells in build/layout/final.def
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
   PASS ss read_pointer: spread 88.4 ps, latest 151.6, earliest 63.1, bound 555 ps
   PASS ss write_pointer: spread 94.4 ps, latest 125.8, earliest 31.5, bound 555 ps
   PASS ss request_toggle: spread 88.1 ps, latest 155.3, earliest 67.2, bound 555 ps
   PASS ss acknowledge_toggle: spread 95.0 ps, latest 139.9, earliest 44.9, bound 555 ps
   PASS tt read_pointer: spread 62.2 ps, latest 101.8, earliest 39.6, bound 555 ps
   PASS tt write_pointer: spread 66.0 ps, latest 79.9, earliest 13.9, bound 555 ps
   PASS tt request_toggle: spread 62.0 ps, latest 105.0, earliest 43.0, bound 555 ps
   PASS tt acknowledge_toggle: spread 67.3 ps, latest 90.7, earliest 23.4, bound 555 ps
   PASS ff read_pointer: spread 50.3 ps, latest 75.2, earliest 24.8, bound 555 ps
   PASS ff write_pointer: spread 52.5 ps, latest 55.1, earliest 2.7, bound 555 ps
   PASS ff request_toggle: spread 50.1 ps, latest 78.0, earliest 27.9, bound 555 ps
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
   FIGURE array_routed_nets 879
   FIGURE array_violations 0
   FIGURE array_opens 0
   FIGURE array_through_nets_on_m7 160 of 160
   FIGURE array_through_net_m7_length_um 36489.3
   PASS 879 nets routed without violations over 4 abutted copies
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
   FIGURE flat_setup_slack_ps_ss_alone 31.0
   FIGURE flat_hold_slack_ps_ss_alone 36.4
   FIGURE flat_setup_slack_ps_ss_u_west 31.0
   FIGURE flat_hold_slack_ps_ss_u_west 36.4
   FIGURE flat_setup_slack_ps_ss_u_east 31.0
   FIGURE flat_hold_slack_ps_ss_u_east 36.4
   FIGURE flat_hop_setup_slack_ps_ss 4438.4
   FIGURE flat_hop_hold_slack_ps_ss 188.5
   FIGURE flat_hop_setup_difference_ps_ss -6.4
   FIGURE flat_hop_hold_difference_ps_ss 1.8
   FIGURE flat_setup_slack_ps_tt_alone 274.5
   FIGURE flat_hold_slack_ps_tt_alone 23.6
   FIGURE flat_setup_slack_ps_tt_u_west 274.1
   FIGURE flat_hold_slack_ps_tt_u_west 23.6
   FIGURE flat_setup_slack_ps_tt_u_east 274.1
   FIGURE flat_hold_slack_ps_tt_u_east 23.6
   FIGURE flat_hop_setup_slack_ps_tt 4572.6
   FIGURE flat_hop_hold_slack_ps_tt 116.6
   FIGURE flat_hop_setup_difference_ps_tt -2.7
   FIGURE flat_hop_hold_difference_ps_tt 1.6
   FIGURE flat_setup_slack_ps_ff_alone 308.4
   FIGURE flat_hold_slack_ps_ff_alone 14.5
   FIGURE flat_setup_slack_ps_ff_u_west 308.2
   FIGURE flat_hold_slack_ps_ff_u_west 14.5
   FIGURE flat_setup_slack_ps_ff_u_east 308.2
   FIGURE flat_hold_slack_ps_ff_u_east 14.5
   FIGURE flat_hop_setup_slack_ps_ff 4648.8
   FIGURE flat_hop_hold_slack_ps_ff 76.8
   FIGURE flat_hop_setup_difference_ps_ff -0.5
   FIGURE flat_hop_hold_difference_ps_ff 1.1
   checks passed

The crossing spread check passed at every corner with the spreads of r09
(at most 95.0 ps against 555 ps). The timing excerpts are those of r09.

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run, for a
rebuild to be compared against:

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

The LEF, Liberty and pin-order views are the committed ones, byte for byte.

The abstract check on the r08 abstract
--------------------------------------

The abstract check was run once on the abstract that r08 handed off, with
its routed DEF, and failed as it should (exit 1):

.. code-block:: text

   INFO trellis_optimizer is 131.598 x 197.370 um, the routed die 131.598 x 197.370 um
   INFO 1496 M7 shapes in the routed supply wiring, 1 M7 obstructions in the abstract
   INFO pins too close to an obstruction: M4 66, M5 155, M8 34, M9 22
   INFO M7 tracks from the DEF's TRACKS, wire 0.032 um, spaced by the width table (0 free at the minimum spacing of 0.032 um)
   FIGURE m7_tracks_total 2056
   FIGURE m7_tracks_free 0
   FIGURE abstract_m7_excess 1
   FIGURE abstract_m7_bare 0
   FIGURE abstract_pin_conflicts 277
   FIGURE abstract_pin_faults 0
   FAIL M7 obstruction 0.000 0.000 131.598 197.370 reaches 25863.039 um2 beyond the routed M7 shapes grown by 0.032 um
   FAIL M4 obstruction 0.000 0.000 131.598 197.370 overlaps pin ring_in_data[0] at 0.000 2.448 0.084 2.472
   FAIL M4 obstruction 0.000 0.000 131.598 197.370 overlaps pin ring_in_data[10] at 0.000 6.288 0.084 6.312
   ... and 8 more FAIL lines

Self-tests and CI
-----------------

``make checks-selftest`` then ran in the same build folder, and every own
check failed on its broken input as it should, check-spread,
check-timing-excerpts, check-abstract (three broken copies), array-route,
ring-hop and flat-array among them. ``bash .ci/run`` passed in a fresh clone
of commit ``1369d7f`` with an empty HOME in 5 min 32 s.

Not run or not checked: the DRC deck checks its draw of windows, and the kit
states no antenna rules.
