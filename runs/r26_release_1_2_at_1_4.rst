Release 1.2 rebuilt at release 1.4
==================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``7e3c186``, release 1.4's commit, with the lock beside it and an empty
build folder, beside run r24 and after run r25's heavy checks. It rebuilt
release 1.2 from synthesis to GDS and the hand-off views, ran the whole
sign-off with the release bars and then every own check, and exited 0
after 44 min 12 s on four threads a step. ``make checks-selftest`` followed.

Sign-off gave SIGNOFF PASS with the release bars: the lock check found the
frozen files equal and no pending row outside the locked list, the goals
held the 1.2 die area, width and height, the record check held every main
figure within its tolerance of release 1.2's rows, and the rebuilt check
found every committed view in handoff/1_2 equal to the one just built.
Every own check passed. Release 1.4's stages, settings and recovery check
are read only by the 1.4 build and did not reach this one (K2).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  crossings    10 of 10 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  macros       19 of 19 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  corners      11 of 11 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  routing      6 of 6 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 400 s
   PASS  drc          3 of 3 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 464 s
   PASS  constrained  19 of 19 items passed, 464 s
   PASS  sdc          21 of 21 items passed, 464 s
   PASS  exceptions   3 of 3 items passed, 464 s
   PASS  power        4 of 4 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 499 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  rtl          7 of 7 items passed, 557 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer-1_2: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths by mode, each as in run r20:

.. code-block:: text

   setup/func/SS: 0.037307 ns, gen_lane[3].u_lane.u_distortion_high.square_high[22]$_DFF_P_/QN to gen_lane[3].u_lane.u_distortion_high.distortion[23]$_DFF_P_/D
   hold/func/SS: 0.041242 ns, gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
   hold/func/TT: 0.028449 ns, spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
   hold/func/FF: 0.015795 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
   setup/shift/SS: 0.77905 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
   hold/shift/FF: 0.015795 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]

The insertion and skew check now counts the register file's write clock
among the sinks. Its figures at SS are run r20's:

.. code-block:: text

   INFO ss: 7 macro clock pins among the sinks, 0 of them behind a clock gate
   FIGURE clock_insertion_ps_clk_ss 249.8
   FIGURE clock_skew_ps_clk_ss 23.1

``make checks-selftest`` then passed in 11 min 29 s: each own check failed
its broken input after it had measured, 21 broken inputs in all, among them
the insertion and skew check's new copy with one rate table macro's clock
pin taken off its net.

Built views
-----------

``sha256sum --check`` held the 20 views that the run built to run r15's
list, and all 20 were equal.
