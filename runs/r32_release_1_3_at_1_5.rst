Release 1.3 signed off at release 1.5
=====================================

``make RELEASE=1_3 signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of
release 1.5's commit ``1e72da4`` with the lock beside it and an empty build
folder, on four threads a step, followed by ``make RELEASE=1_3
checks-selftest``. It rebuilt release 1.2's database, held its netlist, DEF
and GDS to r15's SHA-256, applied the guard's two patches, ran the change and
built the hand-off views, then ran the whole sign-off with the release bars
and every own check. The sign-off target exited 0 after 49 min 25 s. The run
was made at the release commit itself (L1). It ran after runs r30 and r31,
beside release 1.2's run r33.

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

Every one of the 20 views that the run built has the SHA-256 of release
1.3's run r19.

Sign-off report
---------------

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_3: 31 passed; not applicable: antenna, levels, faults

lock (3 items), frozen (13), goals (12), record (19) and rebuilt (8)
passed. Worst paths by mode, each as in runs r19 and r25:

.. code-block:: text

   setup/func/SS: 0.037252 ns, gen_lane[2].u_lane.mult_6[4]$_DFFE_PP_/QN to gen_lane[2].u_lane.u_distortion_high.distortion[20]$_DFF_P_/D
   hold/func/SS: 0.041242 ns, gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
   hold/func/TT: 0.028881 ns, spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
   hold/func/FF: 0.015832 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
   setup/shift/SS: 0.77903 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
   hold/shift/FF: 0.015832 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]

Every own check passed, and every self-test failed its broken input
(``make RELEASE=1_3 checks-selftest`` passed in 11 min 58 s).
