Sign-off of the 1.2 outline
===========================

The 1.2 outline (129.600 x 194.400 um) was built in the working tree on
four threads a step, first
through the layout and the sign-off drop step, then as a whole run of
``make signoff OUTLINE=1_2 SIGNOFF_ARGS="--record -v"`` at commit
``d7325d9`` with the views of the same layout committed in handoff/1_2. The
whole run is the one recorded here and in runs/signoff.csv. It took
25 min 56 s, gave SIGNOFF PASS with the lock and the goals on die area,
width and height passing, and every own check passed.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Result
   * - 1
     - 1.2 outline with a 1.08 um margin, strap offsets from the die's
       origin, survivors rounded up to 19.44 um, M8 straps at 11.52 um a
       net; layout, then ``signoff run --only ir,slack,goals``
     - slack passed (setup +27.9 ps at SS, hold +13.6 ps at FF); drop
       1.69% VDD, 1.13% VSS; goals could not be judged, since a partial
       run measures no bench or layout figure
   * - 2
     - M8 straps at 5.76 um a net; layout, then ``signoff run --only
       ir,slack``
     - slack passed (setup +37.3 ps, hold +15.8 ps); drop 1.05% VDD,
       0.73% VSS
   * - 3
     - views built and committed, then the whole run
     - this record

After each change to the shared floorplan and power scripts, the 1.1 and
1.0 layouts were rebuilt in their own build folders, and their GDS and LEF
abstract kept the SHA-256 of runs r12 and r10 (GDS ``c80e3d3f...6b042`` and
``8804b0f3...6cde4``).

Outline and floorplan
---------------------

The floorplan log and the floorplan check of this run:

.. code-block:: text

   Outline: frozen core 127.44 x 192.24 um, margin 1.08 um (derived 127.818 x 192.78)
   Floorplan: die 129.600 x 194.400 um, core 127.440 x 192.240 um
   Floorplan: cells 8423.1 um2 with scan flops, macros 4770.8 um2, taps 88.4 um2
   Floorplan: utilization 54.22% with scan flops
   PASS die 129.600 x 194.400 um, aspect 1.5000, height +0.000 um off 1.5 x width (within a row, 0.27 um)
   PASS utilization at the floorplan 54.35% (band 53.5% to 54.5%)
   PASS 66 ring pins lie within the core's height, y 1.920 to 14.232 um (core 1.080 to 193.320 um)

The check counts the spare cells, which the floorplan log does not, so it
reads 0.13 points higher. The same check on the 1.1 outline fails on its
aspect (run r16), and on the 1.0 outline it passes at 54.06%.

Static drop at the group buffer
-------------------------------

Release 1.1 (run r12) dropped 2.28% on VSS and 1.86% on VDD, against 1.83%
and 1.49% in release 1.0 (run r10), although its M9 straps were denser.
Both worst nodes were the group buffer, in the north-east corner of the
core. The first 1.2 layout, with release 1.1's supply pattern on the die,
moved the worst rail to VDD, again at the group buffer. The worst node
elsewhere in the core read 6.5 mV or less in every one of these layouts.
The drop step alone (``signoff run --only ir,slack`` on the 1.2 layout)
gave:

.. code-block:: text

   VDD  Worstcase IR drop: 1.07e-02 V   Percentage drop  : 1.69 %
   VSS  Worstcase IR drop: 7.14e-03 V   Percentage drop  : 1.13 %
   worst node, both nets: u_group_buffer.u_ram.u_macro

The group buffer (8.36 x 28 um, 1.5 mW) has its VDD and VSS pins as 19
horizontal M4 stripes each across its width. It reaches the grid only
through the core's M5 straps that cross those stripes, one or two of each
net at 5.76 um a net, and along those straps to the nearest stack from M5
to an M8 strap of the same net. The M8 straps of a net were 11.52 um apart
and counted from the die's lower edge, and the group buffer stands flush
with the core's north edge, so the length of that M5 run depends on where
the north edge falls in the M8 pattern. We read the layouts for the
farthest end of the group buffer from a stack of its net, along the M5
straps that cross it:

.. list-table::
   :header-rows: 1

   * - Layout
     - M8 a net
     - VSS: straps, farthest end
     - VDD: straps, farthest end
     - Drop VSS / VDD
   * - 1.0 (r10)
     - 11.52 um
     - 1, 5.8 um
     - 2, 4.9 um
     - 1.83% / 1.49%
   * - 1.1 (r12)
     - 11.52 um
     - 1, 8.8 um
     - 1, 3.0 um
     - 2.28% / 1.86%
   * - 1.2, first layout
     - 11.52 um
     - 1, 4.0 um
     - 2, 9.7 um
     - 1.13% / 1.69%
   * - 1.2
     - 5.76 um
     - 1, 4.0 um
     - 2, 1.9 um
     - 0.73% / 1.05%

The drop follows the M5 run, not the M9 pitch, since it sits below M8. The
1.1 outline put the group buffer's top 8.8 um along its one VSS strap from
a VSS stack, and the 1.2 outline put its top 9.7 um from a VDD stack.

The 1.2 grid therefore has a strap on M8 every 2.88 um, VSS and VDD in
turn, each net every 5.76 um, 1.6 um wide with 1.28 um between them. Each
stack's landings still lie in the gap between two M6 straps, the M8 straps
still run edge to edge, and the M9 pattern and the M7 landing columns under
the M5 straps are unchanged. The drop step on the rebuilt layout:

.. code-block:: text

   VDD  Worstcase IR drop: 6.63e-03 V   Percentage drop  : 1.05 %
   VSS  Worstcase IR drop: 4.61e-03 V   Percentage drop  : 0.73 %
   worst node, both nets: u_group_buffer.u_ram.u_macro

Setup at SS went from +27.9 to +37.3 ps and hold at FF from +13.6 to
+15.8 ps in the same step, since the rebuilt layout placed and routed
again. The 1.1 and 1.0 outlines keep their M8 straps at 11.52 um, so that
they rebuild their releases exactly, and their drops stay as recorded in
r12 and r10.

Sign-off report
---------------

Status lines and the items behind the README's figures, from the run's
log:

.. code-block:: text

   signoff 1.6d: trellis_optimizer-1_2 (block, asap7); logs in /var/cache/argentinosaurus/work/1_2/signoff/trellis_optimizer-1_2
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
           pass files: 0 of 4 locked files are missing or changed
           pass limits: 0 locked limits files of this name are not included
   PASS  rebuilt      8 of 8 items passed, 0 s
           pass handoff/1_2/trellis_optimizer.lef: equals build/1_2/handoff/trellis_optimizer.lef
           pass handoff/1_2/trellis_optimizer_ff.lib: 0 entries differ from build/1_2/handoff/trellis_optimizer_ff.lib
           pass handoff/1_2/trellis_optimizer_ff_early.lib: 0 entries differ from build/1_2/handoff/trellis_optimizer_ff_early.lib
           pass handoff/1_2/trellis_optimizer_ss.lib: 0 entries differ from build/1_2/handoff/trellis_optimizer_ss.lib
           pass handoff/1_2/trellis_optimizer_ss_early.lib: 0 entries differ from build/1_2/handoff/trellis_optimizer_ss_early.lib
           pass handoff/1_2/trellis_optimizer_tt.lib: 0 entries differ from build/1_2/handoff/trellis_optimizer_tt.lib
           pass handoff/1_2/trellis_optimizer_tt_early.lib: 0 entries differ from build/1_2/handoff/trellis_optimizer_tt_early.lib
           pass handoff/1_2/trellis_optimizer.pins: equals build/1_2/handoff/trellis_optimizer.pins
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
           pass inside: 0 cells lie outside the die
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  grid         7 of 7 items passed, 34 s
           pass ports: 0 ports have power and ground crossed
   PASS  design       14 of 14 items passed, 56 s
           pass ports: 0 ports are neither scalars nor packed vectors
   PASS  bench        16 of 16 items passed, 66 s
           pass run/test=workload,case=sustained,groups=240,seed=1: BENCH PASS
   PASS  crossings    10 of 10 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 96 s
           pass lines: 100 % (at least 90), 708 of 708 covered
           pass branches: 99.639 % (at least 90), 276 of 277 covered; not rtl/lane.sv:54 (else); see /var/cache/argentinosaurus/work/1_2/signoff/trellis_optimizer-1_2/coverage/uncovered.txt
   PASS  equiv        6 of 6 items passed, 123 s
           pass ports: the same port bits as the synthesised netlist
           pass outputs: 100 of 100 outputs proved equal to the synthesised netlist
           pass registers: 7126 of 7126 registers' next states proved equal to the synthesised netlist
   PASS  macros       19 of 19 items passed, 160 s
           pass inside: 0 macros are not placed inside the die
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  electrical   13 of 13 items passed, 162 s
           pass slew/func/TT: 0 pins over; worst _082213_/C2 0.1544 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 166 s
           pass setup/func/SS: 0.037307 ns (at least 0), gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN to gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_/D
           pass hold/func/SS: 0.041242 ns (at least 0), gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
           pass hold/func/TT: 0.028449 ns (at least 0), spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
           pass hold/func/FF: 0.015795 ns (at least 0), u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
           pass setup/shift/SS: 0.77905 ns (at least 0), u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
           pass hold/shift/FF: 0.015795 ns (at least 0), u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
   PASS  corners      11 of 11 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 201 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass wells: 0 n-wells reach no tap (fill every row)
           pass ports: 0 of 223 ports lack their label on their pin
           pass shorts: 0 shorts
           pass opens: 0 of 73658 nets open
   PASS  routing      6 of 6 items passed, 246 s
           pass inside: 0 signal nets have a wire or pin wholly outside the die
           pass opens: 0 of 73656 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
           pass top_layer: 0 nets above M6
           pass top_supply_layer: 0 nets above M9
   PASS  gatesim      24 of 24 items passed, 358 s
   PASS  drc          3 of 3 items passed, 405 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 258 rules; markers in /var/cache/argentinosaurus/work/1_2/signoff/trellis_optimizer-1_2/drc/violations.txt
   PASS  power        4 of 4 items passed, 422 s
           pass annotated: 100 % (at least 95), of 268562 pins
           pass total: 34.88 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS
   PASS  constrained  19 of 19 items passed, 424 s
           pass registers: 0 registers are clocked in no mode
   PASS  exceptions   3 of 3 items passed, 424 s
   PASS  clocks       16 of 16 items passed, 424 s
           pass port_skew/func/SS/clk: 0.010023 ns (at most 0.05555), u_stream_input.beat_data_q[30]$_DFF_P_/CLK at 0.2272, mean 0.2172; 0 of 144 port registers over
           pass port_skew/func/SS/ring_clk: 0.0038825 ns (at most 0.25), u_ring_node.ring_out_data[16]$_SDFF_PP0_/CLK at 0.1941, mean 0.1902; 0 of 68 port registers over
           pass slew/func/TT: 40.755 ps (at most 60), u_rate_row.row_q[316]$_DFF_P_/CLK; 0 of 7136 pins over
   PASS  sdc          21 of 21 items passed, 424 s
   PASS  mutants      2 of 2 items passed, 450 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside); see /var/cache/argentinosaurus/work/1_2/signoff/trellis_optimizer-1_2/mutants/mutants.csv
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see /var/cache/argentinosaurus/work/1_2/signoff/trellis_optimizer-1_2/mutants/mutants.csv
   PASS  ir           2 of 2 items passed, 491 s
           pass drop/VDD: 1.0519 % (at most 3), 6.63 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
           pass drop/VSS: 0.73238 % (at most 3), 4.61 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
   PASS  rtl          7 of 7 items passed, 520 s
           pass ports: the same port bits as the RTL
           pass outputs: 100 of 100 outputs proved equal to the RTL
           pass registers: 6253 of 7122 registers' next states proved equal to the RTL
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
           pass bench_lane_block_cycles: 18 (at most 18)
           pass bench_group_latency_cycles: 49 (at most 53)
           pass die_area_um2/min: 25194 (at least 25194)
           pass die_area_um2/max: 25194 (at most 25194)
           pass die_width_um/min: 129.6 (at least 129.6)
           pass die_width_um/max: 129.6 (at most 129.6)
           pass die_height_um/min: 194.4 (at least 194.4)
           pass die_height_um/max: 194.4 (at most 194.4)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trellis_optimizer-1_2: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is a lane's distortion product (``square_high`` into
``distortion``), as in release 1.1. The worst hold path at FF now ends on
the probability store's address pins rather than on a scan hop between
lanes.

Own checks
----------

Figures and verdicts of every own check, from the run's log. The flat
timing figures of each instance and the ring hop's skew bounds are left
out, since they repeat the lines shown:

.. code-block:: text

   == check-xprop
   FIGURE xprop_unknown_samples 0
   == check-slvt
   FIGURE slvt_share_pct 15.4
   PASS SLVT cells are 15.4% of 66807 standard cells in build/1_2/layout/final.def
   == check-clocks
   TABLE clk ss sinks 6810 early 191.5 to 214.4 late 226.7 to 249.8 skew 23.1
   FIGURE clock_insertion_ps_clk_ss 249.8
   FIGURE clock_skew_ps_clk_ss 23.1
   TABLE ring_clk ss sinks 332 early 169.3 to 179.1 late 201.7 to 210.2 skew 8.5
   FIGURE clock_insertion_ps_ring_clk_ss 210.2
   FIGURE clock_skew_ps_ring_clk_ss 8.5
   PASS clock insertion and skew at ss
   TABLE clk tt sinks 6810 early 145.8 to 167.8 late 172.7 to 194.8 skew 22.0
   FIGURE clock_insertion_ps_clk_tt 194.8
   FIGURE clock_skew_ps_clk_tt 22.0
   TABLE ring_clk tt sinks 332 early 129.3 to 139.0 late 152.1 to 161.2 skew 9.1
   FIGURE clock_insertion_ps_ring_clk_tt 161.2
   FIGURE clock_skew_ps_ring_clk_tt 9.1
   PASS clock insertion and skew at tt
   TABLE clk ff sinks 6810 early 120.7 to 142.6 late 141.9 to 165.0 skew 23.2
   FIGURE clock_insertion_ps_clk_ff 165.0
   FIGURE clock_skew_ps_clk_ff 23.2
   TABLE ring_clk ff sinks 332 early 107.9 to 117.4 late 126.1 to 135.7 skew 9.6
   FIGURE clock_insertion_ps_ring_clk_ff 135.7
   FIGURE clock_skew_ps_ring_clk_ff 9.6
   PASS clock insertion and skew at ff
   == check-m7
   FIGURE m7_signal_shapes 0
   FIGURE m7_power_wires 0
   FIGURE m7_loose_power_vias 0
   PASS M7 holds only the 1452 power landings of the M6 to M8 stacks
   == check-abutment
   FIGURE abutment_ring_joints_met 99
   FIGURE abutment_ring_joints_unmet 0
   FIGURE abutment_edge_intruders 0
   PASS 99 ring joints meet across 4 abutted copies, and only ring pins reach the west and east edges
   == check-views
   FIGURE views_port_difference_ps_ss 5.6
   PASS ss: every port of the view is within 10 ps of the block
   FIGURE views_port_difference_ps_tt 4.9
   PASS tt: every port of the view is within 10 ps of the block
   FIGURE views_port_difference_ps_ff 5.8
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
   FIGURE crossing_spread_ps_read_pointer_ss 90.5
   PASS ss read_pointer: spread 90.5 ps, latest 159.3, earliest 68.9, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_ss 95.5
   PASS ss write_pointer: spread 95.5 ps, latest 125.1, earliest 29.6, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_ss 85.6
   PASS ss request_toggle: spread 85.6 ps, latest 155.1, earliest 69.5, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_ss 95.2
   PASS ss acknowledge_toggle: spread 95.2 ps, latest 133.0, earliest 37.8, bound 555 ps
   FIGURE crossing_spread_ps_read_pointer_tt 63.9
   PASS tt read_pointer: spread 63.9 ps, latest 114.2, earliest 50.3, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_tt 66.2
   PASS tt write_pointer: spread 66.2 ps, latest 72.8, earliest 6.6, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_tt 60.6
   PASS tt request_toggle: spread 60.6 ps, latest 111.5, earliest 50.9, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_tt 67.7
   PASS tt acknowledge_toggle: spread 67.7 ps, latest 78.7, earliest 11.0, bound 555 ps
   FIGURE crossing_spread_ps_read_pointer_ff 51.3
   PASS ff read_pointer: spread 51.3 ps, latest 89.7, earliest 38.4, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_ff 51.8
   PASS ff write_pointer: spread 51.8 ps, latest 43.7, earliest -8.1, bound 555 ps
   FIGURE crossing_spread_ps_request_toggle_ff 49.1
   PASS ff request_toggle: spread 49.1 ps, latest 88.0, earliest 38.9, bound 555 ps
   FIGURE crossing_spread_ps_acknowledge_toggle_ff 53.5
   PASS ff acknowledge_toggle: spread 53.5 ps, latest 48.6, earliest -4.9, bound 555 ps
   == check-timing-excerpts
   FIGURE scan_en_setup_slack_ns_clock_gate_SS 3.6893 u_ring_node.u_out_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_SS 3.3857 gen_lane[2].u_lane.u_rate.step_class1[21]$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_SS 0.2672 u_stream_input.u_valid_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_SS 0.0915 gen_lane[1].u_lane.u_quantizer.is_dc_3$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_clock_gate_TT 4.0140 u_ring_node.u_out_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_TT 3.8099 gen_lane[2].u_lane.u_rate.zero_suffix[21]$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_TT 0.1744 u_stream_input.u_valid_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_TT 0.0562 gen_lane[1].u_lane.u_quantizer.is_dc_3$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_clock_gate_FF 4.1947 u_ring_node.u_out_gate.u_icg/SE
   FIGURE scan_en_setup_slack_ns_flop_FF 4.0478 gen_lane[2].u_lane.u_rate.zero_suffix[21]$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_clock_gate_FF 0.1204 u_ring_bridge.u_status.u_source_gate.u_icg/SE
   FIGURE scan_en_hold_slack_ns_flop_FF 0.0331 u_group_buffer.header0_q[37]$_DFF_P_/SE
   == check-abstract
   FIGURE m7_tracks_total 2025
   FIGURE m7_tracks_free 1805
   FIGURE abstract_m7_excess 0
   FIGURE abstract_m7_bare 0
   FIGURE abstract_pin_conflicts 0
   FIGURE abstract_pin_faults 0
   PASS 223 pins match the routed DEF, no obstruction comes within spacing of a pin, and M7 is obstructed only at the 1452 routed landings
   == array-route
   FIGURE array_m7_free_tracks_copy1 1805 of 2025
   FIGURE array_routed_nets 879
   FIGURE array_violations 0
   FIGURE array_opens 0
   FIGURE array_through_nets_on_m7 160 of 160
   FIGURE array_through_net_m7_length_um 36014.1
   PASS 879 nets routed without violations over 4 abutted copies
   == ring-hop
   FIGURE ring_hop_setup_slack_ps_ss 4440.5
   FIGURE ring_hop_hold_slack_ps_ss 188.7
   PASS ss: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_tt 4573.0
   FIGURE ring_hop_hold_slack_ps_tt 118.1
   PASS tt: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_ff 4646.9
   FIGURE ring_hop_hold_slack_ps_ff 79.7
   PASS ff: every ring bit meets setup and hold between abutted instances
   == flat-array
   FIGURE ring_hop_setup_slack_ps_ss 4440.5
   FIGURE ring_hop_hold_slack_ps_ss 188.7
   PASS ss: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_tt 4573.0
   FIGURE ring_hop_hold_slack_ps_tt 118.1
   PASS tt: every ring bit meets setup and hold between abutted instances
   FIGURE ring_hop_setup_slack_ps_ff 4646.9
   FIGURE ring_hop_hold_slack_ps_ff 79.7
   PASS ff: every ring bit meets setup and hold between abutted instances
   FIGURE flat_worst_setup_slack_ps_ss_alone 26.5
   FIGURE flat_worst_hold_slack_ps_ss_alone 41.5
   FIGURE flat_worst_setup_slack_ps_ss_array 26.5
   FIGURE flat_worst_hold_slack_ps_ss_array 41.5
   FIGURE flat_hop_setup_slack_ps_ss 4433.0
   FIGURE flat_hop_hold_slack_ps_ss 190.5
   FIGURE flat_hop_setup_difference_ps_ss -7.5
   FIGURE flat_hop_hold_difference_ps_ss 1.8
   FIGURE flat_worst_setup_slack_ps_tt_alone 266.1
   FIGURE flat_worst_hold_slack_ps_tt_alone 29.2
   FIGURE flat_worst_setup_slack_ps_tt_array 265.6
   FIGURE flat_worst_hold_slack_ps_tt_array 29.2
   FIGURE flat_hop_setup_slack_ps_tt 4569.0
   FIGURE flat_hop_hold_slack_ps_tt 119.8
   FIGURE flat_hop_setup_difference_ps_tt -4.0
   FIGURE flat_hop_hold_difference_ps_tt 1.7
   FIGURE flat_worst_setup_slack_ps_ff_alone 297.2
   FIGURE flat_worst_hold_slack_ps_ff_alone 16.9
   FIGURE flat_worst_setup_slack_ps_ff_array 297.0
   FIGURE flat_worst_hold_slack_ps_ff_array 16.9
   FIGURE flat_hop_setup_slack_ps_ff 4645.2
   FIGURE flat_hop_hold_slack_ps_ff 81.0
   FIGURE flat_hop_setup_difference_ps_ff -1.7
   FIGURE flat_hop_hold_difference_ps_ff 1.3
   == check-floorplan
   == check-grid
   FIGURE grid_copies 4
   FIGURE grid_copy_shift_um M1 0.000 M3 0.000 M5 0.000 M7 0.000 M9 0.000
   FIGURE grid_pins_checked 884
   FIGURE grid_pins_off_grid 0
   FIGURE grid_m8_straps 66
   FIGURE grid_m8_seams_broken 0 of 3
   FIGURE grid_m9_pitch_um VDD 10.800 divides_width yes
   FIGURE grid_m9_pitch_um VSS 10.800 divides_width yes
   FIGURE grid_m9_straps_checked 24
   FIGURE grid_m9_straps_off_track 0
   FIGURE grid_m7_landings 1452
   FIGURE grid_m7_landings_off_track 0
   FIGURE grid_m7_landing_phases_um copy0 0.000 copy1 0.000 copy2 0.000 copy3 0.000
   PASS 884 pins of 4 abutted copies lie on the kit's tracks, 66 M8 straps a copy continue across 3 seams, the 24 M9 straps repeat as one pattern on the die's M9 tracks, and the 1452 M7 landings keep one phase on the die's M7 tracks
   == check-spares
   TABLE unit lane0 registers 1191 at 87.823 92.487 spares 20 at 88.686 91.678 distance 1.182 um
   TABLE unit lane1 registers 1189 at 53.399 74.322 spares 20 at 52.146 74.129 distance 1.267 um
   TABLE unit lane2 registers 1189 at 74.521 122.144 spares 20 at 75.148 121.325 distance 1.032 um
   TABLE unit lane3 registers 1189 at 89.598 56.101 spares 20 at 87.087 56.038 distance 2.511 um
   TABLE unit sequencer registers 116 at 67.701 144.757 spares 25 at 69.806 143.915 distance 2.267 um
   TABLE unit bridge registers 388 at 28.221 168.914 spares 34 at 29.109 166.574 distance 2.502 um
   TABLE unit output registers 250 at 77.833 23.718 spares 25 at 76.182 22.999 distance 1.801 um
   FIGURE spare_cells 164
   FIGURE spare_flops 36
   FIGURE spare_gates 128
   FIGURE spare_ties 164
   FIGURE spare_unit_distance_um_max 2.511
   PASS 36 spare flops and 128 spare gates in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit
   checks passed

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r12)
     - 1.2 (this run)
   * - die
     - 129.600 x 200.340 um, aspect 1.5458
     - 129.600 x 194.400 um, aspect 1.5000
   * - utilization, floorplan / routed
     - 54.08% / 56.6%
     - 54.22% / 57.0%
   * - setup at SS, hold at FF
     - +36.1 ps, +14.9 ps
     - +37.3 ps, +15.8 ps
   * - placed cells
     - 66,246
     - 66,807
   * - drop, VSS / VDD
     - 2.28% / 1.86%
     - 0.73% / 1.05%
   * - M8 straps a copy, M7 landings
     - 34, 748
     - 66, 1,452
   * - M7 tracks free over one copy
     - 1,805 of 2,025
     - 1,805 of 2,025
   * - clock insertion at SS, clk / ring_clk
     - 243.1 / 223.9 ps
     - 249.8 / 210.2 ps
   * - ring hop hold at FF, views / flat
     - 69.2 / 70.3 ps
     - 79.7 / 81.0 ps
   * - power on the workload at SS
     - 35.1 mW
     - 34.9 mW

The M7 landings doubled with the M8 straps, but they stand in the same
columns under the M5 straps, so the tracks free over a copy are the same.

Not checked
-----------

- The macros are timed from typical-only views with a 10% derate, so paths
  through them, the worst hold path among them, are estimates.
- The DRC deck ran on a draw of the die's windows, as every run does, and
  the kit has no antenna rules.
- The drop figures take 1.5 mW for each macro, as the specification states,
  not a macro power model.
- The self-tests of the own checks were not run on this build; the release
  run r15 runs them.
