Release 1.4 signed off from release 1.5's commit
================================================

``make RELEASE=1_4 signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of
release 1.5's commit ``1e72da4`` with the lock beside it and an empty build
folder, on four threads a step, followed by ``make RELEASE=1_4
checks-selftest``. Release 1.4 is the 900 MHz part, and this run shows that
it still signs off, with its views, from the commit that carries release
1.5 (L1: every older release's run is made at the new release's commit). The
sign-off and own checks exited 0 after 57 min 22 s, beside run r30, and the
self-tests exited 0 after 12 min 14 s.

.. code-block:: text

   applied eco/guard_rtl.patch
   applied eco/guard_tb.patch
   applied eco/gate_rtl.patch
   Pins: 221 signal pins at release 1.3's places
   VT summary: moved 17881 cells (SL->L 6311, L->R 8845, SL->R 2725), by kind: flops 175, logic 10542, buffers 7164, hold buffers 0

Release 1.5's test patch is not applied to release 1.4's copy, and release
1.4's modes and constraints are those of releases 1.0 to 1.4. Every one of
the 20 views that the run built has the SHA-256 of run r23's build
(runs/r23_recovery_1_4.rst), the views that run r24 signed off.

Sign-off report
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  crossings    10 of 10 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  macros       19 of 19 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 243 s
   PASS  electrical   13 of 13 items passed, 245 s
   PASS  slack        36 of 36 items passed, 250 s
   PASS  corners      11 of 11 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 312 s
   PASS  routing      6 of 6 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  clocks       16 of 16 items passed, 624 s
   PASS  constrained  19 of 19 items passed, 624 s
   PASS  exceptions   3 of 3 items passed, 624 s
   PASS  sdc          21 of 21 items passed, 624 s
   PASS  power        4 of 4 items passed, 688 s
   PASS  rtl          7 of 7 items passed, 700 s
   PASS  ir           2 of 2 items passed, 764 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer-1_4: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  power        4 of 4 items passed, 316 s
   SIGNOFF PARTIAL trellis_optimizer-1_4 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. code-block:: text

   lock     pass files: 0 of 80 locked files are missing or changed
            pass pending: 0 pending rows are not on the locked list
            pass limits: 0 locked limits files of this name are not included
   goals    pass power_mw: 23.281 (at most 28)
            pass placed_cells: 64911 (at most 65500)
            pass cell_area_um2: 8912.8 (at most 8950)
   rebuilt  pass handoff/1_3/trellis_optimizer.lef: equals build/1_4/handoff/trellis_optimizer.lef
            pass handoff/1_3/trellis_optimizer.pins: equals build/1_4/handoff/trellis_optimizer.pins
            pass handoff/1_4/trellis_optimizer_ss.lib: 0 entries differ from build/1_4/handoff/trellis_optimizer_ss.lib
   record   pass hold_slack_ns: 0.009855, recorded as 0.009855 (within 0.0222)
            pass power_mw: 23.281, recorded as 23.281 (within 0.466)
            pass setup_slack_ns: 0.023868, recorded as 0.023868 (within 0.0222)
   equiv    pass registers: 7134 of 7134 registers' next states proved equal to the synthesised netlist
            pass macros: 897 of 897 macro inputs proved equal to the synthesised netlist
   electrical pass slew/func/SS: 0 pins over; worst rebuffer5246/Y 0.2317 ns (at most 0.32)
   ir       pass drop/VDD: 0.61698 % (at most 3), 3.89 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
   power    pass total: 23.28 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS
            pass period/clk: the workload test=workload,case=sustained,groups=240,seed=1 runs clk at 1.111 ns, and the mode func signs it off at 1.111 ns

Worst paths by mode, each as in runs r23 and r24:

.. code-block:: text

   setup/func/SS: 0.023868 ns, gen_lane[3].u_lane.u_quantizer.step[0]$_DFF_P_/QN to gen_lane[3].u_lane.u_distortion_low.square_high[33]$_DFF_P_/D
   hold/func/SS: 0.024706 ns, gen_lane[3].u_lane.u_distortion_mid.square_high[5]$_DFF_P_/QN to gen_lane[0].u_lane.u_distortion_high.distortion[3]$_DFF_P_/SI
   hold/func/TT: 0.015819 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI
   hold/func/FF: 0.009855 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI
   setup/shift/SS: 0.82661 ns, u_ring_bridge.u_fifo.gen_entry[0].data_q[26]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[26]$_DFF_P_/D
   hold/shift/FF: 0.009855 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI

Every own check passed, the recovery check among them, and every self-test
failed its broken inputs:

.. code-block:: text

   PASS standard-cell leakage 0.5364 mW of 138439 instances, at most 0.5971 mW; streaming-window power 37.478 mW, below 42.133 mW
   checks passed
   self-tests passed
