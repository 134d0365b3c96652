Release 1.2 rebuilt at release 1.3
==================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``0297a61``, release 1.3's commit, with the lock beside it and an empty
build folder, beside run r19. It rebuilt release 1.2 from synthesis to GDS
and the hand-off views, ran the whole sign-off with the release bars and
then every own check, and exited 0 after 46 min 13 s on four threads a
step. Like r19, it was started a second time from ``0297a61`` after a first
attempt from ``9225741`` was stopped (run r19 gives the reason, which
touched only release 1.3's build).

Sign-off gave SIGNOFF PASS with the release bars. The lock check found the
76 frozen files equal and no pending row outside the frozen list, the goals
held the 1.2 die area, width and height, the record check held every main
figure within 2% of release 1.2's rows, and the rebuilt check found every
committed view in handoff/1_2 equal to the one just built. Every own check
passed. The configuration that every release shares now comes from an
include, and the release 1.3 rules do not reach this build.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  crossings    10 of 10 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  macros       19 of 19 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  electrical   13 of 13 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 296 s
   PASS  corners      11 of 11 items passed, 298 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  routing      6 of 6 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 782 s
   PASS  drc          3 of 3 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 891 s
   PASS  power        4 of 4 items passed, 917 s
   PASS  constrained  19 of 19 items passed, 963 s
   PASS  clocks       16 of 16 items passed, 963 s
   PASS  exceptions   3 of 3 items passed, 963 s
   PASS  sdc          21 of 21 items passed, 963 s
   PASS  rtl          7 of 7 items passed, 972 s
   PASS  ir           2 of 2 items passed, 992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer-1_2: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths by mode, from report.json, each equal to r15's:

.. code-block:: text

   setup/func/SS: 0.037307 ns, gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN to gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_/D
   hold/func/SS: 0.041242 ns, gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
   setup/func/TT: 0.26785 ns, u_ring_bridge.u_fifo.read_gray_q[0]$_DFFE_PP_/QN to u_ring_bridge.u_fifo.u_read_pointer_sync.meta_q[0]$_DFF_P_/D
   hold/func/TT: 0.028449 ns, spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
   setup/func/FF: 0.29899 ns, u_ring_bridge.u_fifo.read_gray_q[0]$_DFFE_PP_/QN to u_ring_bridge.u_fifo.u_read_pointer_sync.meta_q[0]$_DFF_P_/D
   hold/func/FF: 0.015795 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
   setup/shift/SS: 0.77905 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
   hold/shift/SS: 0.041242 ns, gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
   setup/shift/TT: 0.89502 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
   hold/shift/TT: 0.028449 ns, spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
   setup/shift/FF: 0.95643 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
   hold/shift/FF: 0.015795 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]

Every view that the run built has the SHA-256 that run r15 recorded for
release 1.2 (``sha256sum --check`` on its list, 20 of 20 OK), so every
figure of r14 and r15 holds for release 1.2 at this commit, and the
release 1.3 run r19 started from the same database.

``make checks-selftest`` then ran on this run's build and passed in
9 min 26 s, each own check failing its broken input (20 broken inputs).
