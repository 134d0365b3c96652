Release sign-off of 1.5
=======================

``make RELEASE=1_5 signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of
commit ``1e72da4`` with the lock beside it and an empty build folder, on four
threads a step, followed by ``make RELEASE=1_5 checks-selftest``. It applied
the guard's, the gates' and release 1.5's test patches to a copy of the RTL
and testbench, synthesized it to release 1.5's constraints (``clk`` at
1.000 ns), ran release 1.5's layout stages from the floorplan to GDS and
built the hand-off views. It then ran the whole sign-off of
``trellis_optimizer-1_5`` on the speed grade's limits with the release bars
and every own check, and exited 0 after 50 min 15 s. The self-tests exited 0
after 12 min 46 s. Release 1.4's release sign-off (run r31) ran beside it,
with the rebuilds of releases 1.1 and 1.0 (run r34) during their layout
stages, and releases 1.3 and 1.2 (runs r32 and r33) after them, with at most
two whole sign-offs at a time.

Layout
------

.. code-block:: text

   applied eco/guard_rtl.patch
   applied eco/guard_tb.patch
   applied eco/gate_rtl.patch
   applied eco/grade_tb.patch
   Pins: 221 signal pins at release 1.3's places
   Lane order: lane 1, 13107 cells moved by -24.4, 32.3 um to its spare cluster
   Macro clock gates: 7 placed at their pins
   VT summary: moved 20714 cells (SL->L 9835, L->R 7297, SL->R 3582), by kind: flops 336, logic 12411, buffers 7967, hold buffers 0

Every view that the run built has the SHA-256 of the development run r29's
build (runs/r29_grade_1_5.rst), so the layout repeated exactly from a clean
checkout.

Sign-off report
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  crossings    10 of 10 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  electrical   13 of 13 items passed, 218 s
   PASS  slack        36 of 36 items passed, 225 s
   PASS  corners      11 of 11 items passed, 230 s
   PASS  macros       19 of 19 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  routing      6 of 6 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 512 s
   PASS  drc          3 of 3 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  clocks       16 of 16 items passed, 601 s
   PASS  exceptions   3 of 3 items passed, 601 s
   PASS  constrained  19 of 19 items passed, 601 s
   PASS  sdc          21 of 21 items passed, 601 s
   PASS  power        4 of 4 items passed, 607 s
   PASS  rtl          7 of 7 items passed, 625 s
   PASS  ir           2 of 2 items passed, 715 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer-1_5: 30 passed; not applicable: frozen, antenna, levels, faults

The items behind the release's figures, from report.json:

.. code-block:: text

   lock     pass files: 0 of 80 locked files are missing or changed
            pass pending: 0 pending rows are not on the locked list
            pass limits: 0 locked limits files of this name are not included
   goals    pass power_mw: 24.583 (at most 28)
   rebuilt  pass handoff/1_3/trellis_optimizer.lef: equals build/1_5/handoff/trellis_optimizer.lef
            pass handoff/1_3/trellis_optimizer.pins: equals build/1_5/handoff/trellis_optimizer.pins
            pass handoff/1_5/trellis_optimizer_ss.lib: 0 entries differ from build/1_5/handoff/trellis_optimizer_ss.lib
   record   pass hold_slack_ns: 0.00672, recorded as 0.00672 (within 0.02)
            pass power_mw: 24.583, recorded as 24.583 (within 0.492)
            pass setup_slack_ns: 0.025149, recorded as 0.025149 (within 0.02)
   equiv    pass registers: 7131 of 7131 registers' next states proved equal to the synthesised netlist
            pass macros: 897 of 897 macro inputs proved equal to the synthesised netlist
   electrical pass slew/func/SS: 0 pins over; worst rebuffer2645/A 0.247 ns (at most 0.32)
   ir       pass drop/VDD: 0.64 % (at most 3), 4.03 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
   power    pass total: 24.58 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS
            pass period/clk: the workload test=workload,case=sustained,groups=240,seed=1 runs clk at 1 ns, and the mode func signs it off at 1 ns

Worst paths by mode, each as in run r29:

.. code-block:: text

   setup/func/SS: 0.025149 ns, gen_lane[0].u_lane.u_quantizer.error[2]$_DFF_P_/QN to gen_lane[0].u_lane.u_distortion_mid.square_high[35]$_DFF_P_/D
   hold/func/SS: 0.021364 ns, gen_lane[3].u_lane.u_quantizer.rounded_3[3]$_DFF_P_/QN to gen_lane[0].u_lane.header_ac_step[4]$_DFFE_PP_/SI
   hold/func/TT: 0.015639 ns, gen_lane[2].u_lane.u_quantizer.rounded_3[2]$_DFF_P_/QN to gen_lane[2].u_lane.u_quantizer.magnitude_2[7]$_DFF_P_/SI
   hold/func/FF: 0.00672 ns, u_rate_builder.gen_context[1].gen_token[7].field_q[6]$_DFF_P_/QN to u_rate_builder.gen_context[1].gen_token[5].field_q[7]$_DFF_P_/SI
   setup/shift/SS: 0.71187 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[10]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[10]$_DFF_P_/D
   hold/shift/FF: 0.00672 ns, u_rate_builder.gen_context[1].gen_token[7].field_q[6]$_DFF_P_/QN to u_rate_builder.gen_context[1].gen_token[5].field_q[7]$_DFF_P_/SI

The tree stage's log has no sizing-down step (L2), and the bench's four
guard runs passed at 1.000 ns with the test patch (M1).

Own checks and self-tests
-------------------------

Every own check passed with run r29's figures, among them the SLVT share
(10.0% of 66,075 cells), insertion and skew with the seven macro pins behind
their gates (clk 253.1 ps and 33.0 ps at SS), the spare cells at release
1.2's places (each cluster within 13.5 um of its unit), the crossing
spreads against the 500 ps bound read from release 1.5's constraints, the
views within 10 ps, the scan shift of 7,139 flops, the four-state
simulation, the ring hop and the flat timing of abutted copies at
1.000 GHz. Every self-test failed its broken inputs, among them the
crossing spread check on constraints without the Gray pointer bound:

.. code-block:: text

   FAIL check-spread: no bound on the read pointer's Gray bits in build/1_5/checks/spread/selftest/no_bound.sdc
   self-tests passed
