Release sign-off of 1.2
=======================

``make signoff OUTLINE=1_2 SIGNOFF_ARGS="--release -v"`` ran in a fresh
clone of commit ``2e142eb`` with the locked limits beside it and an empty
build folder. It rebuilt every stage of the 1.2 outline from synthesis to
GDS and the hand-off views, ran the whole sign-off with the release bars and
then every own check, and exited 0 after 39 min 31 s on four threads a step.
Beside it, in the same checkout, run r17 rebuilt the 1.0 outline, and run
r16 had rebuilt the 1.1 outline.

The first attempt of this run started together with r16 and r17. Three
whole runs at once needed more than the machine's 47 GB, and the kernel's
out-of-memory killer stopped its sign-off process after the crossings
check:

.. code-block:: text

   Out of memory: Killed process 15719 (python3) total-vm:9908680kB, anon-rss:5220776kB

That attempt was stopped, its build folder emptied, and the run started
again from an empty build folder while r16 finished, two runs at a time.
This record is of the second attempt.

Sign-off gave SIGNOFF PASS with the release bars (report.json: verdict PASS,
release true). The lock check found the four locked files equal, the goals
held the 1.2 die area (25,194 um2), width (129.6 um) and height (194.4 um),
the record check held every main figure within 2% of the rows that r14
recorded, and the rebuilt check found every committed view in handoff/1_2
equal to the one just built. Every own check passed. This is the run that
signs off release 1.2.

The layout repeated r14's exactly: every view that the run built, the GDS
among them, has the same SHA-256 as r14's build, so every figure of r14
holds for the release.

Sign-off report
---------------

Status lines and the items behind the README's figures, from the run's log:

.. code-block:: text

   signoff 1.6d: trellis_optimizer-1_2 (block, asap7); logs in build/1_2/signoff/trellis_optimizer-1_2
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
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  bench        16 of 16 items passed, 76 s
           pass run/test=workload,case=sustained,groups=240,seed=1: BENCH PASS
   PASS  design       14 of 14 items passed, 93 s
   PASS  crossings    10 of 10 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 130 s
           pass lines: 100 % (at least 90), 708 of 708 covered
           pass branches: 99.639 % (at least 90), 276 of 277 covered; not rtl/lane.sv:54 (else); see build/1_2/signoff/trellis_optimizer-1_2/coverage/uncovered.txt
   PASS  macros       19 of 19 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 154 s
           pass outputs: 100 of 100 outputs proved equal to the synthesised netlist
           pass registers: 7126 of 7126 registers' next states proved equal to the synthesised netlist
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        36 of 36 items passed, 215 s
           pass setup/func/SS: 0.037307 ns (at least 0), gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN to gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_/D
           pass hold/func/SS: 0.041242 ns (at least 0), gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
           pass hold/func/TT: 0.028449 ns (at least 0), spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
           pass hold/func/FF: 0.015795 ns (at least 0), u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
           pass setup/shift/SS: 0.77905 ns (at least 0), u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
           pass hold/shift/FF: 0.015795 ns (at least 0), u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
   PASS  corners      11 of 11 items passed, 216 s
   PASS  lvs          7 of 7 items passed, 245 s
           pass shorts: 0 shorts
           pass opens: 0 of 73658 nets open
   PASS  routing      6 of 6 items passed, 441 s
           pass opens: 0 of 73656 signal nets open
           pass rules: 0 violations
           pass top_layer: 0 nets above M6
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  drc          3 of 3 items passed, 509 s
           pass deck: ran 258 rules; markers in build/1_2/signoff/trellis_optimizer-1_2/drc/violations.txt
   PASS  power        4 of 4 items passed, 509 s
           pass total: 34.88 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS
   PASS  clocks       16 of 16 items passed, 529 s
           pass port_skew/func/SS/clk: 0.010023 ns (at most 0.05555), u_stream_input.beat_data_q[30]$_DFF_P_/CLK at 0.2272, mean 0.2172; 0 of 144 port registers over
           pass port_skew/func/SS/ring_clk: 0.0038825 ns (at most 0.25), u_ring_node.ring_out_data[16]$_SDFF_PP0_/CLK at 0.1941, mean 0.1902; 0 of 68 port registers over
   PASS  constrained  19 of 19 items passed, 529 s
   PASS  exceptions   3 of 3 items passed, 530 s
   PASS  sdc          21 of 21 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 552 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside); see build/1_2/signoff/trellis_optimizer-1_2/mutants/mutants.csv
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see build/1_2/signoff/trellis_optimizer-1_2/mutants/mutants.csv
   PASS  rtl          7 of 7 items passed, 565 s
           pass outputs: 100 of 100 outputs proved equal to the RTL
           pass registers: 6253 of 7122 registers' next states proved equal to the RTL
   PASS  ir           2 of 2 items passed, 583 s
           pass drop/VDD: 1.0519 % (at most 3), 6.63 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
           pass drop/VSS: 0.73238 % (at most 3), 4.61 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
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
   PASS  record       19 of 19 items passed, 0 s
           pass die_area_um2: 25194, recorded as 25194 (within 504)
           pass hold_slack_ns: 0.015795, recorded as 0.015795 (within 0.0222)
           pass power_mw: 34.875, recorded as 34.875 (within 0.698)
           pass setup_slack_ns: 0.037307, recorded as 0.037307 (within 0.0222)
           pass wire_length_um: 3.4882e+05, recorded as 3.4882e+05 (within 6.98e+03)
   SIGNOFF PASS trellis_optimizer-1_2: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

Verdicts and main figures of every own check, from the run's log:

.. code-block:: text

   == check-xprop
   == check-slvt
   FIGURE slvt_share_pct 15.4
   PASS SLVT cells are 15.4% of 66807 standard cells in build/1_2/layout/final.def
   == check-clocks
   FIGURE clock_insertion_ps_clk_ss 249.8
   FIGURE clock_skew_ps_clk_ss 23.1
   FIGURE clock_insertion_ps_ring_clk_ss 210.2
   FIGURE clock_skew_ps_ring_clk_ss 8.5
   PASS clock insertion and skew at ss
   FIGURE clock_insertion_ps_clk_tt 194.8
   FIGURE clock_skew_ps_clk_tt 22.0
   FIGURE clock_insertion_ps_ring_clk_tt 161.2
   FIGURE clock_skew_ps_ring_clk_tt 9.1
   PASS clock insertion and skew at tt
   FIGURE clock_insertion_ps_clk_ff 165.0
   FIGURE clock_skew_ps_clk_ff 23.2
   FIGURE clock_insertion_ps_ring_clk_ff 135.7
   FIGURE clock_skew_ps_ring_clk_ff 9.6
   PASS clock insertion and skew at ff
   == check-m7
   PASS M7 holds only the 1452 power landings of the M6 to M8 stacks
   == check-abutment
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
   FIGURE scan_flops_shifted 7136
   == check-spread
   PASS ss read_pointer: spread 90.5 ps, latest 159.3, earliest 68.9, bound 555 ps
   FIGURE crossing_spread_ps_write_pointer_ss 95.5
   PASS ss write_pointer: spread 95.5 ps, latest 125.1, earliest 29.6, bound 555 ps
   PASS ss request_toggle: spread 85.6 ps, latest 155.1, earliest 69.5, bound 555 ps
   PASS ss acknowledge_toggle: spread 95.2 ps, latest 133.0, earliest 37.8, bound 555 ps
   PASS tt read_pointer: spread 63.9 ps, latest 114.2, earliest 50.3, bound 555 ps
   PASS tt write_pointer: spread 66.2 ps, latest 72.8, earliest 6.6, bound 555 ps
   PASS tt request_toggle: spread 60.6 ps, latest 111.5, earliest 50.9, bound 555 ps
   PASS tt acknowledge_toggle: spread 67.7 ps, latest 78.7, earliest 11.0, bound 555 ps
   PASS ff read_pointer: spread 51.3 ps, latest 89.7, earliest 38.4, bound 555 ps
   PASS ff write_pointer: spread 51.8 ps, latest 43.7, earliest -8.1, bound 555 ps
   PASS ff request_toggle: spread 49.1 ps, latest 88.0, earliest 38.9, bound 555 ps
   PASS ff acknowledge_toggle: spread 53.5 ps, latest 48.6, earliest -4.9, bound 555 ps
   == check-timing-excerpts
   FIGURE scan_en_setup_slack_ns_flop_SS 3.3857 gen_lane[2].u_lane.u_rate.step_class1[21]$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_flop_SS 0.0915 gen_lane[1].u_lane.u_quantizer.is_dc_3$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_flop_TT 3.8099 gen_lane[2].u_lane.u_rate.zero_suffix[21]$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_flop_TT 0.0562 gen_lane[1].u_lane.u_quantizer.is_dc_3$_DFF_P_/SE
   FIGURE scan_en_setup_slack_ns_flop_FF 4.0478 gen_lane[2].u_lane.u_rate.zero_suffix[21]$_DFF_P_/SE
   FIGURE scan_en_hold_slack_ns_flop_FF 0.0331 u_group_buffer.header0_q[37]$_DFF_P_/SE
   == check-abstract
   FIGURE m7_tracks_free 1805
   PASS 223 pins match the routed DEF, no obstruction comes within spacing of a pin, and M7 is obstructed only at the 1452 routed landings
   == array-route
   FIGURE array_m7_free_tracks_copy1 1805 of 2025
   FIGURE array_routed_nets 879
   FIGURE array_violations 0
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
   FIGURE flat_hop_setup_slack_ps_ss 4433.0
   FIGURE flat_hop_hold_slack_ps_ss 190.5
   FIGURE flat_hop_setup_difference_ps_ss -7.5
   FIGURE flat_hop_hold_difference_ps_ss 1.8
   FIGURE flat_hop_setup_slack_ps_tt 4569.0
   FIGURE flat_hop_hold_slack_ps_tt 119.8
   FIGURE flat_hop_setup_difference_ps_tt -4.0
   FIGURE flat_hop_hold_difference_ps_tt 1.7
   FIGURE flat_worst_hold_slack_ps_ff_alone 16.9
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
   FIGURE spare_unit_distance_um_max 2.511
   PASS 36 spare flops and 128 spare gates in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit
   checks passed

Worst paths
-----------

Taken by check-timing-excerpts from the sign-off run's timing reports. The
worst setup path at SS is again a lane's distortion stage, the squared
error times the multiplier into the 24-bit distortion, with 37.3 ps to
spare. The worst hold endpoints at FF are now the probability store's
address pins (the macro's typical-only view asks 50 ps of hold) and scan
hops between lanes, as G3 states; the spare flip-flops appear among the
scan hops because they are on the chains. In shift mode the worst setup
path is the bridge FIFO's read register at the scan clock.

.. code-block:: text

   == func: ten worst setup endpoints at SS
     slack ns  check    endpoint  <-  startpoint
       0.0373  setup    gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_/D  <-  gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN
       0.0373  setup    gen_lane[2].u_lane.u_distortion_high.distortion[20]$_DFF_P_/D  <-  gen_lane[2].u_lane.mult_6[4]$_DFFE_PP_/QN
       0.0376  setup    gen_lane[2].u_lane.u_distortion_high.distortion[21]$_DFF_P_/D  <-  gen_lane[2].u_lane.mult_6[4]$_DFFE_PP_/QN
       0.0389  setup    gen_lane[3].u_lane.u_distortion_high.distortion[16]$_DFF_P_/D  <-  gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN
       0.0403  setup    gen_lane[3].u_lane.u_distortion_high.distortion[18]$_DFF_P_/D  <-  gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN
       0.0420  setup    gen_lane[2].u_lane.u_distortion_high.distortion[17]$_DFF_P_/D  <-  gen_lane[2].u_lane.mult_6[4]$_DFFE_PP_/QN
       0.0426  setup    gen_lane[3].u_lane.u_distortion_high.distortion[7]$_DFF_P_/D  <-  gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN
       0.0431  setup    gen_lane[3].u_lane.u_distortion_high.distortion[10]$_DFF_P_/D  <-  gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN
       0.0434  setup    gen_lane[3].u_lane.u_distortion_high.distortion[13]$_DFF_P_/D  <-  gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN
       0.0434  setup    gen_lane[0].u_lane.u_distortion_mid.square_high[28]$_DFF_P_/D  <-  gen_lane[0].u_lane.u_quantizer.error[1]$_DFF_P_/QN

   == func: ten worst hold endpoints at FF
     slack ns  check    endpoint  <-  startpoint
       0.0158  hold     u_probability_store.u_ram.u_macro/addr_in[6]  <-  u_rate_builder.plane_q[0]$_DFFE_PP_/QN
       0.0162  hold     u_probability_store.u_ram.u_macro/addr_in[3]  <-  u_ring_bridge.u_fifo.read_data[21]$_DFF_P_/QN
       0.0166  hold     gen_lane[3].u_lane.u_distortion_mid.square_high[8]$_DFF_P_/SI  <-  gen_lane[0].u_lane.u_rate.sign_6$_DFF_P_/QN
       0.0166  hold     gen_lane[1].u_lane.u_rate.rate_high_7[14]$_DFF_P_/SI  <-  gen_lane[3].u_lane.u_rate.rate_low_7[6]$_DFF_P_/QN
       0.0167  hold     gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI  <-  spare_lane2_0/QN
       0.0171  hold     gen_lane[0].u_lane.header_dc_step[8]$_DFFE_PP_/SI  <-  gen_lane[3].u_lane.header_ac_step[10]$_DFFE_PP_/QN
       0.0173  hold     u_group_buffer.u_ram.u_macro/wdata_in[9]  <-  u_stream_input.beat_data_q[9]$_DFF_P_/QN
       0.0176  hold     gen_lane[0].u_lane.u_rate.record_level[8]$_DFF_P_/SI  <-  gen_lane[3].u_lane.first_pipe[5]$_DFF_P_/QN
       0.0177  hold     gen_lane[0].u_lane.u_rate.rate_eob_7[21]$_DFF_P_/SI  <-  gen_lane[3].u_lane.u_rate.select_mid_6[6]$_DFF_P_/QN
       0.0178  hold     u_rate_builder.low_byte_q[7][0]$_DFF_P_/SI  <-  spare_bridge_0/QN

   == func: worst setup path at SS
   Startpoint: gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4619    0.0240    0.0096    0.0096 ^ clk (in)
        1   15.0354    0.0144    0.0214    0.0310 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   36.7784    0.0372    0.0474    0.0784 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    2.3901    0.0407    0.0532    0.1316 ^ gen_lane[3].u_lane.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4   24.9667    0.0275    0.0280    0.1596 ^ clkbuf_0__007886_/Y (BUFx16f_ASAP7_75t_SL)
       10   24.2317    0.0296    0.0324    0.1920 ^ clkbuf_2_3__f__007886_/Y (BUFx12f_ASAP7_75t_SL)
       22   13.9121    0.0411    0.0401    0.2321 ^ clkbuf_leaf_39__007886_/Y (BUFx4f_ASAP7_75t_SL)
                       0.0413    0.0014    0.2335 ^ gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1    1.1189    0.0357    0.0936    0.3270 v gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       18   11.7964    0.0936    0.0546    0.3816 ^ _065957_/Y (INVx2_ASAP7_75t_R)
       14   10.5364    0.1016    0.0610    0.4426 v rebuffer3292/Y (INVx1_ASAP7_75t_SL)
        3    1.8775    0.0223    0.0608    0.5034 v _067292_/Y (OA222x2_ASAP7_75t_L)
        2    2.1433    0.0276    0.0353    0.5387 v _067293_/Y (OR3x1_ASAP7_75t_SL)
        1    0.5639    0.0155    0.0128    0.5515 ^ rebuffer1611/Y (INVx1_ASAP7_75t_L)
        1    1.4822    0.0289    0.0287    0.5802 ^ _067295_/Y (AO221x1_ASAP7_75t_L)
        1    1.6783    0.0650    0.0718    0.6520 v _067300_/SN (FAx1_ASAP7_75t_L)
        1    1.9399    0.0793    0.0519    0.7039 ^ _096287_/CON (FAx1_ASAP7_75t_L)
        1    1.5662    0.0627    0.0311    0.7350 v _096287_/SN (FAx1_ASAP7_75t_L)
        1    2.0203    0.0803    0.0522    0.7872 ^ _101374_/CON (FAx1_ASAP7_75t_L)
        1    0.6546    0.0444    0.0220    0.8091 v _101374_/SN (FAx1_ASAP7_75t_L)
        1    1.8068    0.0309    0.0208    0.8300 ^ _101375_/Y (INVx1_ASAP7_75t_SL)
        2    1.0857    0.0512    0.0587    0.8887 v _101449_/SN (FAx1_ASAP7_75t_L)
        2    1.2424    0.0135    0.0350    0.9237 v _108466_/Y (AND2x2_ASAP7_75t_L)
        1    0.5319    0.0118    0.0252    0.9489 v _108666_/Y (AO21x1_ASAP7_75t_L)
        2    1.4391    0.0217    0.0394    0.9883 v _108667_/Y (AO32x1_ASAP7_75t_L)
        3    1.7985    0.0215    0.0329    1.0212 v remap10364/Y (AO22x1_ASAP7_75t_SL)
        1    0.5127    0.0135    0.0340    1.0552 v _108681_/Y (OR3x1_ASAP7_75t_L)
        4    3.1402    0.0242    0.0386    1.0938 v _108683_/Y (AO221x2_ASAP7_75t_SL)
        1    1.5184    0.0175    0.0259    1.1197 v _108724_/Y (AO21x1_ASAP7_75t_SL)
        1    0.6287    0.0185    0.0242    1.1439 v _108728_/Y (XNOR2x1_ASAP7_75t_L)
        2    1.9992    0.0133    0.0207    1.1645 v _108729_/Y (AND4x2_ASAP7_75t_SL)
        5    3.4703    0.0502    0.0302    1.1948 ^ _108731_/Y (NAND2x1_ASAP7_75t_L)
        1    0.8078    0.0183    0.0356    1.2304 ^ remap11198/Y (AO21x1_ASAP7_75t_R)
                       0.0184    0.0001    1.2305 ^ gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.2305   data arrival time

                                 1.1110    1.1110   clock clk (rise edge)
                                 0.0000    1.1110   clock source latency
        1    1.8685    0.0198    0.0066    1.1176 ^ clk (in)
        1   14.4420    0.0141    0.0186    1.1363 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   33.1820    0.0342    0.0411    1.1774 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    1.7967    0.0320    0.0428    1.2202 ^ gen_lane[3].u_lane.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4   22.9795    0.0255    0.0236    1.2439 ^ clkbuf_0__007886_/Y (BUFx16f_ASAP7_75t_SL)
       15   32.3377    0.0380    0.0336    1.2774 ^ clkbuf_2_1__f__007886_/Y (BUFx12f_ASAP7_75t_SL)
       16    7.6133    0.0255    0.0289    1.3063 ^ clkbuf_leaf_27__007886_/Y (BUFx4f_ASAP7_75t_SL)
                       0.0256    0.0011    1.3074 ^ gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0333    1.2741   clock uncertainty
                                 0.0267    1.3008   clock reconvergence pessimism
                                -0.0330    1.2678   library setup time
                                           1.2678   data required time
   -------------------------------------------------------------------------------------
                                           1.2678   data required time
                                          -1.2305   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0373   slack (MET)

   == func: worst hold path at FF
   Startpoint: u_rate_builder.plane_q[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_probability_store.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.3591    0.0103    0.0037    0.0037 ^ clk (in)
        1   14.9326    0.0072    0.0111    0.0148 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   35.5326    0.0205    0.0307    0.0456 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        2   13.7823    0.0117    0.0270    0.0725 ^ clkbuf_2_0__f_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   14.2016    0.0113    0.0139    0.0865 ^ clkbuf_3_0__f_clk/Y (BUFx12f_ASAP7_75t_SL)
        2    4.8223    0.0093    0.0131    0.0996 ^ clkbuf_leaf_10_clk/Y (BUFx4f_ASAP7_75t_SL)
        1    2.3278    0.0166    0.0147    0.1143 ^ u_rate_builder.u_control_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       18   11.0514    0.0096    0.0128    0.1271 ^ clkbuf_0__007898_/Y (BUFx16f_ASAP7_75t_SL)
                       0.0103    0.0012    0.1283 ^ u_rate_builder.plane_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        4    4.2174    0.0346    0.0467    0.1750 ^ u_rate_builder.plane_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    4.0863    0.0182    0.0105    0.1855 v _080225_/Y (OAI22x1_ASAP7_75t_SL)
        1    0.4940    0.0050    0.0175    0.2029 v hold5782/Y (BUFx2_ASAP7_75t_R)
        1    5.1698    0.0168    0.0175    0.2205 v hold5783/Y (BUFx2_ASAP7_75t_R)
                       0.0126    0.0004    0.2209 v u_probability_store.u_ram.u_macro/addr_in[6] (fakeram_256x64)
                                           0.2209   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9529    0.0121    0.0052    0.0052 ^ clk (in)
        1   15.5264    0.0074    0.0125    0.0177 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   39.0700    0.0221    0.0353    0.0530 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    5.4903    0.0097    0.0277    0.0808 ^ clkbuf_2_2__f_clk/Y (BUFx6f_ASAP7_75t_SL)
        3   21.3356    0.0154    0.0151    0.0959 ^ clkbuf_leaf_4_clk/Y (BUFx12f_ASAP7_75t_SL)
        6   15.5624    0.0125    0.0188    0.1147 ^ clkbuf_leaf_14_clk/Y (BUFx12f_ASAP7_75t_SL)
        1    3.1517    0.0081    0.0182    0.1329 ^ clkbuf_5_5__f_clk/Y (BUFx8_ASAP7_75t_SL)
        1   25.1694    0.0273    0.0194    0.1522 ^ clkbuf_leaf_27_clk/Y (BUFx6f_ASAP7_75t_SL)
                       0.0209    0.0023    0.1545 ^ u_probability_store.u_ram.u_macro/clk (fakeram_256x64)
                                 0.0080    0.1625   clock uncertainty
                                -0.0075    0.1551   clock reconvergence pessimism
                                 0.0500    0.2051   library hold time
                                           0.2051   data required time
   -------------------------------------------------------------------------------------
                                           0.2051   data required time
                                          -0.2209   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0158   slack (MET)

   == shift: ten worst setup endpoints at SS
     slack ns  check    endpoint  <-  startpoint
       0.7790  setup    u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN
       0.7880  setup    u_ring_bridge.u_fifo.read_data[14]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[6].data_q[14]$_DFF_P_/QN
       0.8143  setup    u_ring_bridge.u_fifo.read_data[19]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[19]$_DFF_P_/QN
       0.8172  setup    u_ring_bridge.u_fifo.read_data[18]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[18]$_DFF_P_/QN
       0.8182  setup    u_ring_bridge.u_fifo.read_data[20]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[20]$_DFF_P_/QN
       0.8200  setup    u_ring_bridge.u_fifo.read_data[5]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[0].data_q[5]$_DFF_P_/QN
       0.8209  setup    u_ring_bridge.u_fifo.read_data[17]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[17]$_DFF_P_/QN
       0.8244  setup    u_ring_bridge.u_fifo.read_data[16]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[0].data_q[16]$_DFF_P_/QN
       0.8269  setup    u_ring_bridge.u_fifo.read_data[10]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[10]$_DFF_P_/QN
       0.8273  setup    u_ring_bridge.u_fifo.read_data[13]$_DFF_P_/D  <-  u_ring_bridge.u_fifo.gen_entry[4].data_q[13]$_DFF_P_/QN

   == shift: ten worst hold endpoints at FF
     slack ns  check    endpoint  <-  startpoint
       0.0158  hold     u_probability_store.u_ram.u_macro/addr_in[6]  <-  u_rate_builder.plane_q[0]$_DFFE_PP_/QN
       0.0162  hold     u_probability_store.u_ram.u_macro/addr_in[3]  <-  u_ring_bridge.u_fifo.read_data[21]$_DFF_P_/QN
       0.0166  hold     gen_lane[3].u_lane.u_distortion_mid.square_high[8]$_DFF_P_/SI  <-  gen_lane[0].u_lane.u_rate.sign_6$_DFF_P_/QN
       0.0166  hold     gen_lane[1].u_lane.u_rate.rate_high_7[14]$_DFF_P_/SI  <-  gen_lane[3].u_lane.u_rate.rate_low_7[6]$_DFF_P_/QN
       0.0167  hold     gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI  <-  spare_lane2_0/QN
       0.0171  hold     gen_lane[0].u_lane.header_dc_step[8]$_DFFE_PP_/SI  <-  gen_lane[3].u_lane.header_ac_step[10]$_DFFE_PP_/QN
       0.0173  hold     u_group_buffer.u_ram.u_macro/wdata_in[9]  <-  u_stream_input.beat_data_q[9]$_DFF_P_/QN
       0.0176  hold     gen_lane[0].u_lane.u_rate.record_level[8]$_DFF_P_/SI  <-  gen_lane[3].u_lane.first_pipe[5]$_DFF_P_/QN
       0.0177  hold     gen_lane[0].u_lane.u_rate.rate_eob_7[21]$_DFF_P_/SI  <-  gen_lane[3].u_lane.u_rate.select_mid_6[6]$_DFF_P_/QN
       0.0178  hold     u_rate_builder.low_byte_q[7][0]$_DFF_P_/SI  <-  spare_bridge_0/QN

   == shift: worst setup path at SS
   Startpoint: u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_
               (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: u_ring_bridge.u_fifo.read_data[9]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0224    0.0000    0.0000 ^ u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1    0.6418    0.0293    0.0811    0.0811 v u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        3   19.4044    0.0591    0.0561    0.1372 v rebuffer3983/Y (BUFx5_ASAP7_75t_R)
        1    0.8371    0.0259    0.0762    0.2134 v _069444_/Y (OA332x1_ASAP7_75t_R)
        1    1.3095    0.0233    0.0621    0.2756 v _069445_/Y (OA211x2_ASAP7_75t_R)
        1    1.3267    0.0440    0.0174    0.2930 ^ _069446_/Y (OAI21x1_ASAP7_75t_R)
                       0.0440    0.0003    0.2933 ^ u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.2933   data arrival time

                                 1.1110    1.1110   max_delay
                                -0.0387    1.0723   library setup time
                                           1.0723   data required time
   -------------------------------------------------------------------------------------
                                           1.0723   data required time
                                          -0.2933   data arrival time
   -------------------------------------------------------------------------------------
                                           0.7790   slack (MET)

   == shift: worst hold path at FF
   Startpoint: u_rate_builder.plane_q[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_probability_store.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.3591    0.0103    0.0037    0.0037 ^ clk (in)
        1   14.9326    0.0072    0.0111    0.0148 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   35.5326    0.0205    0.0307    0.0456 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        2   13.7823    0.0117    0.0270    0.0725 ^ clkbuf_2_0__f_clk/Y (BUFx16f_ASAP7_75t_SL)
        5   14.2016    0.0113    0.0139    0.0865 ^ clkbuf_3_0__f_clk/Y (BUFx12f_ASAP7_75t_SL)
        2    4.8223    0.0093    0.0131    0.0996 ^ clkbuf_leaf_10_clk/Y (BUFx4f_ASAP7_75t_SL)
        1    2.3278    0.0166    0.0147    0.1143 ^ u_rate_builder.u_control_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       18   11.0514    0.0096    0.0128    0.1271 ^ clkbuf_0__007898_/Y (BUFx16f_ASAP7_75t_SL)
                       0.0103    0.0012    0.1283 ^ u_rate_builder.plane_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        4    4.2174    0.0346    0.0467    0.1750 ^ u_rate_builder.plane_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    4.0863    0.0182    0.0105    0.1855 v _080225_/Y (OAI22x1_ASAP7_75t_SL)
        1    0.4940    0.0050    0.0175    0.2029 v hold5782/Y (BUFx2_ASAP7_75t_R)
        1    5.1698    0.0168    0.0175    0.2205 v hold5783/Y (BUFx2_ASAP7_75t_R)
                       0.0126    0.0004    0.2209 v u_probability_store.u_ram.u_macro/addr_in[6] (fakeram_256x64)
                                           0.2209   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9529    0.0121    0.0052    0.0052 ^ clk (in)
        1   15.5264    0.0074    0.0125    0.0177 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   39.0700    0.0221    0.0353    0.0530 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
        1    5.4903    0.0097    0.0277    0.0808 ^ clkbuf_2_2__f_clk/Y (BUFx6f_ASAP7_75t_SL)
        3   21.3356    0.0154    0.0151    0.0959 ^ clkbuf_leaf_4_clk/Y (BUFx12f_ASAP7_75t_SL)
        6   15.5624    0.0125    0.0188    0.1147 ^ clkbuf_leaf_14_clk/Y (BUFx12f_ASAP7_75t_SL)
        1    3.1517    0.0081    0.0182    0.1329 ^ clkbuf_5_5__f_clk/Y (BUFx8_ASAP7_75t_SL)
        1   25.1694    0.0273    0.0194    0.1522 ^ clkbuf_leaf_27_clk/Y (BUFx6f_ASAP7_75t_SL)
                       0.0209    0.0023    0.1545 ^ u_probability_store.u_ram.u_macro/clk (fakeram_256x64)
                                 0.0080    0.1625   clock uncertainty
                                -0.0075    0.1551   clock reconvergence pessimism
                                 0.0500    0.2051   library hold time
                                           0.2051   data required time
   -------------------------------------------------------------------------------------
                                           0.2051   data required time
                                          -0.2209   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0158   slack (MET)

   == shift: scan_en at the clock gates' test enables and the flops' SE pins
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

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run, each equal
to run r14's, for a rebuild to be compared against:

.. code-block:: text

   8e71a60466a2913af91cde584d5865b23da1629a091c2793fcdd7c3e7016cef9  trellis_optimizer.gds
   d821cb99928e231f38b8a23ed4a755dab0752e4505c4e707b2d0b67c82264502  trellis_optimizer.lef
   794282ffcc9f2e9aaa5ae88ac78af44636768d52f7e66d8afaebd763e5b68926  trellis_optimizer.pins
   7dced8c5b28ba8f0e926d2a36dc1e6e54d8637af2d39f163a5b6a2b0bff4a6d2  trellis_optimizer_ff.lib
   058e39f14cceb2a9766c0b271a3f0820aa7bf942cf8bff73f08d3b90a528c2dd  trellis_optimizer_ff_early.lib
   4149020ddd957fd3b3b90600ffac6cd1be16d5a0d9ab26f3edac6427a3cfbbc2  trellis_optimizer_ss.lib
   51c2a89fe5d9168242431f80e2254638e39430b8d15c38b07179e9117cd099ac  trellis_optimizer_ss_early.lib
   d48c9a903f22c1942dba8e6991ab50a4fedc355378a84f0d42eb05826d2aa50d  trellis_optimizer_tt.lib
   95f51a4836f71dba9e8f5ad93cb5d6ebf5093059fbc12f9c2f9b6997acd95ac6  trellis_optimizer_tt_early.lib
   92ff0edff99e2824d4c02818ab3a0bd2b293f21aed468581af5c864c5644b67c  trellis_optimizer.v
   134ca3e613e0b409d5e649365b3412448de3b295fd600c0b333694cfedc06947  trellis_optimizer.def
   e2c3f2d3c05f6a69cc2ee50a8d7e6eb4c8e99663835fb7d1a9c11462ad152106  trellis_optimizer_ff.spef
   9de9cad981578b87cca84aa996cdd89e56c4b02d05735afccffc18d02f9d00d1  trellis_optimizer_ss.spef
   554ae26eecf875567765f5996c70560f8891804407289149667134bfc624fcad  trellis_optimizer_tt.spef
   03f40ba49da87f1054c57dd8f69209970c37506158970f407f80a2745e4c8155  trellis_optimizer_func_ff.sdc
   e1674544083231043af04f0040dd534d95c38f60e4e38bdf919a541b365137cf  trellis_optimizer_func_ss.sdc
   a9af69b333b6f114df5f0a9248103320b2ccb41b1f76598553106fbfd4fa9f56  trellis_optimizer_func_tt.sdc
   9d0b3f06addfbeb5b89865c7994e7725694a8f1febdd5dad03c5a50194a0fffd  trellis_optimizer_shift_ff.sdc
   056a3c53b7b05580c9a1e9eb11fae83762674b8da9a02398acb688b133d32373  trellis_optimizer_shift_ss.sdc
   4415995ae6423990698bbd94eb6faa3be46e148949d37444c6605b3c02481553  trellis_optimizer_shift_tt.sdc

Self-tests
----------

``make checks-selftest OUTLINE=1_2`` then ran on this run's build and
passed in 9 min 29 s: each of the sixteen own checks failed its broken
input after it had measured. The new cases of this release:

.. code-block:: text

   == check-floorplan-selftest
   FAIL ring_in_valid and ring_out_valid are at one height (14.268, 14.220 um)
   FAIL ring_in_data[0] is below the core (y 0.864 to 0.888 um, core 1.080 to 193.320 um)
   FAIL ring_out_data[0] is below the core (y 0.864 to 0.888 um, core 1.080 to 193.320 um)
   == check-grid-selftest
   FAIL 12 VDD M9 straps 0.040 um off the M9 tracks (x = 0.116 + k x 0.080 um from the die's origin): centres at x 7.836, 18.636, 29.436, ...
   FAIL 12 VSS M9 straps 0.040 um off the M9 tracks (x = 0.116 + k x 0.080 um from the die's origin): centres at x 3.036, 13.836, 24.636, ...
   check-grid-selftest: the check failed as it should
   FAIL 748 M7 landings 0.032 um off the M7 tracks (x = 0.016 + k x 0.064 um from the die's origin): x 3.632 y 4.779-5.301, ...
   check-grid-selftest: the check failed as it should
   self-tests passed

The floorplan check's aspect and utilization rules have no broken copy of
their own; run r16 shows them failing on the 1.1 outline.

Not checked
-----------

- The macros are timed from typical-only views with a 10% derate, so paths
  through them, the worst hold endpoints among them, are estimates.
- The DRC deck ran on a draw of the die's windows, as every run does, and
  the kit has no antenna rules.
