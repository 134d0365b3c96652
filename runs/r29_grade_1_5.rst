Release 1.5 layout and its first sign-off
=========================================

Release 1.5 is release 1.4's function at a core clock of 1.000 ns. It was
built in the working tree on four threads a step with ``make RELEASE=1_5
signoff SIGNOFF_ARGS=--record``, with the flow of commit ``9e511e3``, and the
views that it built were committed in handoff/1_5. That run is the one
recorded here and in runs/signoff.csv. It gave SIGNOFF PASS, 29 passed, and
every own check passed. The trial before it is run r28, and the figures of
release 1.4 are run r23's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Result
   * - 1
     - run r28's trial, then detailed routing, the threshold-voltage
       stage and a whole sign-off (the views not yet committed)
     - sign-off passed every check but the rebuilt check, which had no
       committed 1.5 views. Power 24.63 mW, setup +24.6 ps at SS, hold
       +9.8 ps at FF. The spare check failed: placement had put lanes 1 to
       3 in another order than release 1.2's, 37.5 to 64.7 um from their
       spare clusters, where the rule is 25 um.
   * - 2
     - placement stage of release 1.5's own: each lane's registers and the
       logic in front of them moved onto the lane's spare cluster, and
       global placement started from there
     - each lane 3.8 to 13.5 um from its cluster. Setup at placement went
       from -8.4 to +9.0 ps. On the global route the worst end had 2.3 ps,
       under the 10 ps aim, so the setup repair ran (25,928 cells resized,
       19,627 of them to another threshold) and the hold repair after it
       added 1,173 cells, against 808 in step 1. This record.

Sign-off report
---------------

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_5: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=58571 cell_area_um2=9028 wire_length_um=3.5241e+05 power_mw=24.583
            period_ns=1 setup_slack_ns=0.025149 hold_slack_ns=0.00672

.. code-block:: text

   goals    pass power_mw: 24.583 (at most 28)
   power    pass period/clk: the workload test=workload,case=sustained,groups=240,seed=1 runs clk at 1 ns, and the mode func signs it off at 1 ns
   rebuilt  pass handoff/1_3/trellis_optimizer.lef: equals build/1_5/handoff/trellis_optimizer.lef
            pass handoff/1_3/trellis_optimizer.pins: equals build/1_5/handoff/trellis_optimizer.pins
   equiv    pass registers: 7131 of 7131 registers' next states proved equal to the synthesised netlist
            pass macros: 897 of 897 macro inputs proved equal to the synthesised netlist
   slack    pass min_period/func/SS: 0.843 ns (at least 0), u_group_buffer.u_ram.u_macro/rclk
   electrical pass slew/func/SS: 0 pins over; worst rebuffer2645/A 0.247 ns (at most 0.32)
   ir       pass drop/VDD: 0.64 % (at most 3), 4.03 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
            pass drop/VSS: 0.44587 % (at most 3), 2.81 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)

Worst paths by mode:

.. code-block:: text

   setup/func/SS: 0.025149 ns, gen_lane[0].u_lane.u_quantizer.error[2]$_DFF_P_/QN to gen_lane[0].u_lane.u_distortion_mid.square_high[35]$_DFF_P_/D
   hold/func/SS: 0.021364 ns, gen_lane[3].u_lane.u_quantizer.rounded_3[3]$_DFF_P_/QN to gen_lane[0].u_lane.header_ac_step[4]$_DFFE_PP_/SI
   hold/func/TT: 0.015639 ns, gen_lane[2].u_lane.u_quantizer.rounded_3[2]$_DFF_P_/QN to gen_lane[2].u_lane.u_quantizer.magnitude_2[7]$_DFF_P_/SI
   hold/func/FF: 0.00672 ns, u_rate_builder.gen_context[1].gen_token[7].field_q[6]$_DFF_P_/QN to u_rate_builder.gen_context[1].gen_token[5].field_q[7]$_DFF_P_/SI
   setup/shift/SS: 0.71187 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[10]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[10]$_DFF_P_/D
   hold/shift/FF: 0.00672 ns, u_rate_builder.gen_context[1].gen_token[7].field_q[6]$_DFF_P_/QN to u_rate_builder.gen_context[1].gen_token[5].field_q[7]$_DFF_P_/SI

The ten worst setup ends at SS lie within 1.1 ps of each other, in the
quantizer, the three distortion units and the lane's rate stage, which shows
that the repairs and the threshold-voltage stage spent the slack evenly down
to the stage's 20 ps floor.

Configuration and bench
-----------------------

The sdc check was also run alone on a copy of release 1.5's configuration
with the 900 MHz modes in place of its own (the copy lives only in the build
folder). It failed, as it must:

.. code-block:: text

   fail target/clk: 1.111 ns (at most 1), the shortest period of any mode, against the design's target_ns
   SIGNOFF FAIL trellis_optimizer-1_5 (not signed off): 0 passed; failed: sdc

Before the test patch ``eco/grade_tb.patch``, the swap run on release 1.5's
copy at 1.000 ns ended on the watchdog (``watchdog: test swap still running
after 200.0 us``, BENCH FAIL), as M1 expected. With the patch all 12 runs of
the run list passed in the simulator, and sign-off's bench (16 of 16),
coverage (100% lines, 99.6% branches) and mutants (28 of 30, 17 of 20) passed
in this run. The guard's calibration at 1.000 ns reads a single spacing of
5 clk edges between ring edges.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r23)
     - Release 1.5 (r29)
   * - core clock
     - 1.111 ns
     - 1.000 ns
   * - power, whole workload at SS
     - 23.28 mW
     - 24.58 mW
   * - macro power, sign-off's total with the 9.0 mW that it adds
     - 15.91 mW
     - 16.31 mW
   * - macro power, the instance table's six macros
     - 6.91 mW
     - 7.31 mW
   * - macro internal power (the clock pins' share)
     - 6.11 mW
     - 6.51 mW
   * - standard-cell leakage, macros left out
     - 0.536 mW
     - 0.809 mW, of which SLVT cells 0.524 mW
   * - placed cells
     - 64,911
     - 66,075
   * - cell area
     - 8,912.8 um2
     - 9,028.0 um2
   * - hold buffers: macro input, scan input, functional input, distinct
     - 848, 994, 307, 2,140
     - 867, 1,367, 261, 2,494
   * - SLVT cells
     - 4.5%
     - 10.0%
   * - setup at SS
     - +23.9 ps
     - +25.1 ps
   * - hold at SS, TT, FF
     - +24.7, +15.8, +9.9 ps
     - +21.4, +15.6, +6.7 ps
   * - clock insertion and skew of clk at SS (own check)
     - 252.2 ps, 22.5 ps
     - 253.1 ps, 33.0 ps
   * - static drop on VDD
     - 0.62%
     - 0.64%
   * - signal wire
     - 339,108 um
     - 352,410 um

The first macro row is the report's ``macro_power_mw``, which holds the
1.5 mW a macro that sign-off adds. The second and third are the instance
table's sums over the six macros (``power_macros_mw`` and
``internal_macros_mw`` of scripts/cell_kinds.py, run on each run's
final.def and power/instances.tsv). An earlier version of this table set
r23's first figure beside r29's second, which cannot be compared. On one
basis the macros take 0.40 mW more at 1.000 GHz, all of it in the clock
pins' internal power. Their gates pass the same edges in a workload run
that is 6.1% shorter (10,081 ns against 10,739 ns, the report's
``workload_ns``), and 6.11 mW x 10,739 / 10,081 is 6.51 mW.

Step by step, from the stage logs of this run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.4 (r23)
     - Release 1.5 (r29)
   * - synthesis
     - 58,085 cells, 24.5% SLVT
     - 58,571 cells, 26.2% SLVT
   * - placement
     - shared stage
     - lanes moved onto their spare clusters first; setup +9.0 ps, 62,818
       cells, 21.5% SLVT
   * - chains
     - 7 core chains of 972 or 973 flops and the ring chain of 333,
       14,724 um of hops
     - the same chains, 14,760 um of hops
   * - tree: setup repair
     - 21,156 resized
     - 16 ends missed after the tree; 19,161 resized (2,627 up, 550 down,
       15,984 threshold swaps), 1,890 buffers added, 1,366 removed
   * - tree: sizing-down step
     - ran and was taken back
     - not run (L2)
   * - hold buffers behind the tree
     - 1,224
     - 1,311
   * - global route
     - setup repair not run
     - +2.3 ps before repair, so the setup repair ran (25,928 resized),
       +19.0 ps after it
   * - hold buffers on the global route
     - 919
     - 1,183
   * - detailed route
     - 0 violations
     - 0 violations, 0 antenna faults
   * - threshold-voltage stage
     - 17,881 cells moved
     - 20,714 cells moved (SLVT to LVT 9,835, LVT to RVT 7,297, SLVT to RVT
       3,582): 336 flops, 12,411 logic cells, 7,967 buffers, no hold buffer
       and no clock-network cell; setup 24.8 to 20.0 ps at SS, hold at FF
       8.47 ps before and after, standard-cell leakage by the stage's own
       estimate 1,145.0 to 577.2 uW

The layout picture in doc/layout.png is this run's final DEF.

Hold margin
-----------

The margin stays at release 1.4's 10 ps. The global-route repair left
10.04 ps at FF by the flow's estimate, the threshold-voltage stage read
8.47 ps on extracted wires, and sign-off read 6.72 ps, so the gap from the
flow's estimate to sign-off is 3.3 ps here (0.2 ps in r23). Flat timing of
two abutted instances reads 8.5 ps of hold at FF. Hold passes at every
corner, but with less room than in release 1.4.

Own checks
----------

Every own check passed, among them:

.. code-block:: text

   PASS SLVT cells are 10.0% of 66075 standard cells in build/1_5/layout/final.def
   TABLE clk ss sinks 6813 early 184.5 to 210.8 late 220.1 to 253.1 skew 33.0
   INFO ss: 7 macro clock pins among the sinks, 7 of them behind a clock gate
   PASS ss read_pointer: spread 86.4 ps, latest 165.1, earliest 78.7, bound 500 ps
   PASS 36 spare flops and 128 spare gates in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit
   FIGURE views_port_difference_ps_ss 5.3
   FIGURE flat_worst_hold_slack_ps_ff_array 8.5
   FIGURE ring_hop_hold_slack_ps_ff 63.9

The crossing spreads are at most 91.8 ps against the 500 ps bound that the
check reads from release 1.5's constraints. The scan shift passed on all
eight chains (7,139 flops), and the four-state simulation from reset found
no unknown sample.

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run, in
build/1_5/handoff:

.. code-block:: text

   23a679cb0d1da1077746674f191bb8df4b0704b36784383e68ae6ecd3919dc09  trellis_optimizer.def
   a39b0e7c4b14ea74ed653ac34328c7ec436ad16360ddd99f1e1c97acc80fd4b3  trellis_optimizer.gds
   d821cb99928e231f38b8a23ed4a755dab0752e4505c4e707b2d0b67c82264502  trellis_optimizer.lef
   794282ffcc9f2e9aaa5ae88ac78af44636768d52f7e66d8afaebd763e5b68926  trellis_optimizer.pins
   5422380e3dff4d035492d366b56eaafd6eee9cc0409c3c5e244b37525a85c6aa  trellis_optimizer.v
   f35f989fe02ed098d0bdb8954ee70da03e705c6d25ab0a133a5f32a885636b6f  trellis_optimizer_ff.lib
   a6cb26b3d39369d2657c3c1a0a55403a61f3a72fb8dbdd88c73aa68fee6fe7ee  trellis_optimizer_ff.spef
   66c940462408bd34f454558def960311613e96d28ce7816aa2d6beb6106a5d6f  trellis_optimizer_ff_early.lib
   ac12b3703c4e8510382cb09e59d12a69d9db7b43289c71b42c75cc41e475f828  trellis_optimizer_func_ff.sdc
   9a2162d0e2e67480dd6aa4585beefd3646cf743843c702d5033d5343aabc8e92  trellis_optimizer_func_ss.sdc
   7c88fcc054deadad1fe610d8e132015e79c3985926f2ef6702971672b8a459d8  trellis_optimizer_func_tt.sdc
   62a42c7a0d2a3da0bcee6c5e2606d085bfc1091a2b71f8b8af624549bad619fd  trellis_optimizer_shift_ff.sdc
   881d23c11d0b6096da9f203e84cd2b28f6f123d4b57c4ec797a824fef27a4303  trellis_optimizer_shift_ss.sdc
   bd8ca3525011d4258a34587eb74f2c4ffa8cee70fa12c207bcca96cc290583b8  trellis_optimizer_shift_tt.sdc
   0a1525244b7c0aa2558722091495888cb82f9237b6aa75edbc4d602e473efe3b  trellis_optimizer_ss.lib
   a09afbbcaa846da018fbe97890ee7e8b98782c1aa32e88cdfc5fb5d989871f71  trellis_optimizer_ss.spef
   4874e29a3205e0a3d9b8043dd66dc8353116a297562dec462713f55097d66438  trellis_optimizer_ss_early.lib
   273b750eaf9aa8e3dad34d59f7076613424473162adbe49be5eadcd8618b9f53  trellis_optimizer_tt.lib
   6cb2900a846dce86675a16a8283f9daf31d6a5ac5ceeb04ac4a958ad5073b861  trellis_optimizer_tt.spef
   5911c2be593bb4dd4a93535bb7c4f0592322d4544c35991ec85168fa79a2c819  trellis_optimizer_tt_early.lib

Not checked
-----------

- The macros have typical-only views, so the macro figures at SS and FF,
  the gates' enables among them, are estimates.
- The power figure counts no glitch, since the activity comes from a run
  without cell delays.
