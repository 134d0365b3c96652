Release 1.2 signed off at release 1.5
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of release
1.5's commit ``1e72da4`` with the lock beside it and an empty build folder,
on four threads a step, followed by ``make checks-selftest``. It rebuilt
release 1.2 from synthesis to GDS and every hand-off view, then ran the
whole sign-off of ``trellis_optimizer-1_2`` with the release bars and every
own check. The sign-off target exited 0 after 46 min 51 s, beside release
1.3's run r32.

Every one of the 20 views that the run built has the SHA-256 of release
1.2's run r15, so release 1.5's changes to the shared make files, the
sign-off configuration (the 900 MHz modes now in a file of their own) and
the checks that read the core period left release 1.2 as it was.

Sign-off report
---------------

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_2: 30 passed; not applicable: frozen, antenna, levels, faults

lock (3 items), goals (8), record (19) and rebuilt (8) passed. Worst paths
by mode, each as in runs r15 and r26:

.. code-block:: text

   setup/func/SS: 0.037307 ns, gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN to gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_/D
   hold/func/SS: 0.041242 ns, gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
   hold/func/TT: 0.028449 ns, spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
   hold/func/FF: 0.015795 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
   setup/shift/SS: 0.77905 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
   hold/shift/FF: 0.015795 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]

Every own check passed, and every self-test failed its broken input
(``make checks-selftest`` passed in 13 min 7 s).
