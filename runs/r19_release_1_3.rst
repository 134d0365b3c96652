Release sign-off of 1.3
=======================

``make RELEASE=1_3 signoff SIGNOFF_ARGS=--release`` ran in a fresh clone
of commit ``0297a61`` with the lock beside it and an empty build folder, on
four threads a step. It rebuilt release 1.2's database in build/1_2 from
synthesis to GDS, held its netlist, DEF and GDS to r15's SHA-256, applied
both patches of eco/ to a copy of the RTL and testbench, synthesized the
patched RTL as the reference netlist, ran the change and built the hand-off
views. It then ran the whole sign-off with the release bars and every own
check, and exited 0 after 47 min 24 s. Run r20 signed off release 1.2 from
the same commit beside it, two whole runs at a time.

A first attempt from commit ``9225741`` gave an error in the size check,
because nothing in a clean build made the patched RTL's synthesis, which
the change's layout does not need, and was stopped:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/1_3/synth/trellis_optimizer.v

The development run r18 had found the netlist from an earlier ``make
RELEASE=1_3 synth``. Commit ``0297a61`` makes the sign-off target depend on
it, and both runs were started again from it.

Start and change
----------------

.. code-block:: text

   final.v: OK
   final.def: OK
   final.gds: OK
   applied eco/guard_rtl.patch
   applied eco/guard_tb.patch
   ECO changed nets: 69
   ECO used spares: 26

Every view that the run built has the SHA-256 of the development run r18's
build, so the change repeated exactly from a clean checkout.

Sign-off report
---------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  crossings    11 of 11 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  frozen       13 of 13 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  macros       19 of 19 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   13 of 13 items passed, 376 s
   PASS  slack        36 of 36 items passed, 380 s
   PASS  corners      11 of 11 items passed, 380 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  routing      6 of 6 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  drc          3 of 3 items passed, 871 s
   PASS  rtl          7 of 7 items passed, 872 s
   PASS  clocks       16 of 16 items passed, 890 s
   PASS  constrained  19 of 19 items passed, 890 s
   PASS  exceptions   3 of 3 items passed, 890 s
   PASS  sdc          21 of 21 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  power        4 of 4 items passed, 921 s
   PASS  ir           2 of 2 items passed, 1001 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer-1_3: 31 passed; not applicable: antenna, levels, faults

The items behind the release's figures, from report.json:

.. code-block:: text

   lock     pass files: 0 of 76 locked files are missing or changed
            pass pending: 0 pending rows are not on the locked list
            pass limits: 0 locked limits files of this name are not included
   frozen   pass ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
            pass layer/M7, layer/M8, layer/M9, layer/V6, layer/V7, layer/V8: 0 changes
   goals    pass cells_added: 0 (at most 0)
            pass cells_removed: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            note: nets_rerouted = 69, with no bound
   equiv    pass registers: 7127 of 7127 registers' next states proved equal to the synthesised netlist
   crossings pass qualified/spare_bridge_0: 1 crossings
   electrical pass slew/func/SS: 0 pins over; worst _082213_/C2 0.2314 ns (at most 0.32)
   ir       pass drop/VDD: 1.0519 % (at most 3), 6.63 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
            pass drop/VSS: 0.73238 % (at most 3), 4.61 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
   power    pass total: 34.88 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS

Worst paths by mode:

.. code-block:: text

   setup/func/SS: 0.037252 ns, gen_lane[2].u_lane.mult_6[4]$_DFFE_PP_/QN to gen_lane[2].u_lane.u_distortion_high.distortion[20]$_DFF_P_/D
   hold/func/SS: 0.041242 ns, gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
   hold/func/TT: 0.028881 ns, spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
   hold/func/FF: 0.015832 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
   setup/shift/SS: 0.77903 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
   hold/shift/FF: 0.015832 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]

None of them passes through a cell or net of the change. The worst paths
through the used spares are in run r18.

Own checks
----------

Every own check passed:

.. code-block:: text

   FIGURE xprop_unknown_samples 0
   PASS SLVT cells are 15.4% of 66807 standard cells in build/1_3/layout/final.def
   FIGURE clock_insertion_ps_clk_ss 249.9
   FIGURE clock_skew_ps_clk_ss 23.0
   PASS M7 holds only the 1452 power landings of the M6 to M8 stacks
   FIGURE views_port_difference_ps_ss 5.6
   FIGURE views_port_difference_ps_tt 4.9
   FIGURE views_port_difference_ps_ff 5.8
   FIGURE scan_chains_passed 8
   FIGURE scan_flops_shifted 7136
   PASS 879 nets routed without violations over 4 abutted copies
   FIGURE ring_hop_hold_slack_ps_ff 79.6
   check_floorplan: all checks passed
   PASS 884 pins of 4 abutted copies lie on the kit's tracks, 66 M8 straps a copy continue across 3 seams, the 24 M9 straps repeat as one pattern on the die's M9 tracks, and the 1452 M7 landings keep one phase on the die's M7 tracks
   FIGURE spare_cells_used 26
   FIGURE spare_cells_left 138
   PASS 26 spares (3 flops) are connected as eco/spare_map_1_3.txt lists, on their own ties elsewhere, with 7 moved pins and 23 new nets as listed, and 138 spares in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit
   checks passed

The scan shift ran through all eight chains of the changed netlist, with
the three used spare flip-flops in place. The four-state reset simulation
ran the patched RTL with the patched bench, which reads bit 8. The
floorplan check held the changed layout's DEF for the placement rules and,
for the utilization at the scan stage, release 1.2's scan-stage DEF, since
the change has no stage of its own there.

``make RELEASE=1_3 checks-selftest`` then ran on this run's build and
passed in 9 min 46 s: each of the seventeen own checks failed its broken
input after it had measured, 23 broken inputs in all. Those of this
release:

.. code-block:: text

   == check-spares-selftest
   FAIL spare spare_lane2_4 input A is untied: net _011026_ is driven by AO32x1_ASAP7_75t_R
   check-spares-selftest: the check failed as it should
   FAIL spare spare_lane2_4 Y drives 1 pins on net selftest_load (first _089571_/A), so the gate is used and no longer a spare
   check-spares-selftest: the check failed as it should
   == check-start-selftest
   final.def: FAILED
   check-start-selftest: the check failed as it should
   self-tests passed

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run, each equal
to run r18's:

.. code-block:: text

   2f2a12a568285ae90da0670a9943e176dabacf9fa7ab106666331fa1cbb35863  trellis_optimizer.gds
   d821cb99928e231f38b8a23ed4a755dab0752e4505c4e707b2d0b67c82264502  trellis_optimizer.lef
   794282ffcc9f2e9aaa5ae88ac78af44636768d52f7e66d8afaebd763e5b68926  trellis_optimizer.pins
   8107afa330a43c05b473c07f2be246927f140a200e0fe14ea796c2976cdf6d76  trellis_optimizer_ff.lib
   a47afbfd0734e58bf9501a4bc991871691abaecd18b46d349b6e4ba844d4542a  trellis_optimizer_ff_early.lib
   c1715cd73987db02a4c77fc7008470c45be3325ece4cce77eedf92049370d378  trellis_optimizer_ss.lib
   49fb94f97d4925e384f29cb72a1b2ea1bc4777f493b0a6c65aec1aa6268f812a  trellis_optimizer_ss_early.lib
   77a7dbc17678249beb6576992c70a4106f5eda4ac57d02851e4a603ee5d851a4  trellis_optimizer_tt.lib
   5ddd0959fe80b56824497467608077719a14a051acd949b518dc2b00950468b7  trellis_optimizer_tt_early.lib
   d22db556e8b0b04192f5d534c99f6566df39c93e8cd9c9d0925765386ec6c939  trellis_optimizer.v
   26de654ddc019582d53144a06c5fcfdb93e4c1c89830ca0761d9ad49a5d5631e  trellis_optimizer.def
   9215d7aea711ce8307e09700f287ae61e3c923ae4c48729b8a65c2adc89f4838  trellis_optimizer_ff.spef
   de742e7444b0e118343446e0fd141f46a5f487c3a2941d791a77369f854844fe  trellis_optimizer_ss.spef
   143a8ff45c79941e48c2657b58f7cf27f587e3e211b9f6fa87ea330cf12f319e  trellis_optimizer_tt.spef
   7fc785717246ab81c886b04e76a64f8ec4235fb0f9e11c95912a0110dd58f3c1  trellis_optimizer_func_ff.sdc
   ae0ade7cbdbbf6267c674f690e573ad053b56afe3ceac9b8d162856c675075dc  trellis_optimizer_func_ss.sdc
   3c82ded5d95b4d8e6904b6d58c0292d77cb68efcf5edc28016f8b4ba0e2d6c12  trellis_optimizer_func_tt.sdc
   4131be543e5bd6b5901e1b7db6f702e4a3191de7be0f9cc97484c6ee8bf14eb5  trellis_optimizer_shift_ff.sdc
   b3e0a6f447a546c0d5fe00907fc81b7cec34097f352da02d2977746112f92115  trellis_optimizer_shift_ss.sdc
   5d81b98992cce5419284b81ace95a8a44140a97e03e5d387026b70f13c8062bd  trellis_optimizer_shift_tt.sdc

Not checked
-----------

- The macros are timed from typical-only views with a 10% derate, so paths
  through them, the worst hold endpoint at FF among them, are estimates.
- The DRC deck ran on a draw of the die's windows, and the kit has no
  antenna rules.
