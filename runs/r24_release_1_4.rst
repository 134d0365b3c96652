Release sign-off of 1.4
=======================

``make RELEASE=1_4 signoff SIGNOFF_ARGS=--release`` ran in a fresh clone
of commit ``7e3c186`` with the lock beside it and an empty build folder, on
four threads a step, followed by ``make RELEASE=1_4 checks-selftest``. It
applied the guard's and the gates' patches to a copy of the RTL and
testbench, synthesized it, ran release 1.4's layout stages from the
floorplan to GDS and built the hand-off views. It then ran the whole
sign-off with the release bars, every own check and the power check over
the streaming window for the recovery check, and exited 0 after
49 min 24 s. Releases 1.3 (run r25) and 1.2 (run r26) were signed off
beside it, with at most two whole runs at a time in their heavy checks.

A first release run from commit ``d60770f`` gave SIGNOFF PASS with the
same figures, passed every own check and built the same views, but its
self-tests failed one of seventeen checks:

.. code-block:: text

   == check-scan-selftest
   check-scan-selftest: the check broke before it measured (see build/1_4/checks/scan/selftest/scan.log)
   self-tests failed: check-scan-selftest

The scan self-test ties one flop's scan input low in the placed netlist,
and release 1.4's placed design has no chains yet, so the bench found no
``scan_out`` port. Commit ``7e3c186`` gives release 1.4's self-tests the
stitched DEF, and this run was started from it. The same run at
``d60770f`` also ran out of memory beside run r25's first attempt, which
stopped that one (run r25).

Layout
------

.. code-block:: text

   applied eco/guard_rtl.patch
   applied eco/guard_tb.patch
   applied eco/gate_rtl.patch
   Pins: 221 signal pins at release 1.3's places
   Macro clock gates: 7 placed at their pins
   VT summary: moved 17881 cells (SL->L 6311, L->R 8845, SL->R 2725), by kind: flops 175, logic 10542, buffers 7164, hold buffers 0

Every view that the run built has the SHA-256 of the development run r23's
build, so the layout repeated exactly from a clean checkout.

Sign-off report
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  crossings    10 of 10 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  macros       19 of 19 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 192 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  corners      11 of 11 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  drc          3 of 3 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  power        4 of 4 items passed, 538 s
   PASS  exceptions   3 of 3 items passed, 559 s
   PASS  constrained  19 of 19 items passed, 559 s
   PASS  clocks       16 of 16 items passed, 560 s
   PASS  sdc          21 of 21 items passed, 560 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer-1_4: 30 passed; not applicable: frozen, antenna, levels, faults

The items behind the release's figures, from report.json:

.. code-block:: text

   lock     pass files: 0 of 78 locked files are missing or changed
            pass pending: 0 pending rows are not on the locked list
            pass limits: 0 locked limits files of this name are not included
   goals    pass power_mw: 23.281 (at most 28)
            pass placed_cells: 64911 (at most 65500)
            pass cell_area_um2: 8912.8 (at most 8950)
   rebuilt  pass handoff/1_3/trellis_optimizer.lef: equals build/1_4/handoff/trellis_optimizer.lef
            pass handoff/1_3/trellis_optimizer.pins: equals build/1_4/handoff/trellis_optimizer.pins
            pass handoff/1_4/trellis_optimizer_ss.lib: 0 entries differ from build/1_4/handoff/trellis_optimizer_ss.lib
   record   pass power_mw: 23.281, recorded as 23.281 (within 0.466)
            pass setup_slack_ns: 0.023868, recorded as 0.023868 (within 0.0222)
            pass hold_slack_ns: 0.009855, recorded as 0.009855 (within 0.0222)
   equiv    pass registers: 7134 of 7134 registers' next states proved equal to the synthesised netlist
            pass macros: 897 of 897 macro inputs proved equal to the synthesised netlist
   electrical pass slew/func/SS: 0 pins over; worst rebuffer5246/Y 0.2317 ns (at most 0.32)
   ir       pass drop/VDD: 0.61698 % (at most 3), 3.89 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
   power    pass total: 23.28 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS

Worst paths by mode, each as in run r23:

.. code-block:: text

   setup/func/SS: 0.023868 ns, gen_lane[3].u_lane.u_quantizer.step[0]$_DFF_P_/QN to gen_lane[3].u_lane.u_distortion_low.square_high[33]$_DFF_P_/D
   hold/func/SS: 0.024706 ns, gen_lane[3].u_lane.u_distortion_mid.square_high[5]$_DFF_P_/QN to gen_lane[0].u_lane.u_distortion_high.distortion[3]$_DFF_P_/SI
   hold/func/TT: 0.015819 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI
   hold/func/FF: 0.009855 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI
   setup/shift/SS: 0.82661 ns, u_ring_bridge.u_fifo.gen_entry[0].data_q[26]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[26]$_DFF_P_/D
   hold/shift/FF: 0.009855 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI

Own checks
----------

Every own check passed:

.. code-block:: text

   FIGURE xprop_unknown_samples 0
   PASS SLVT cells are 4.5% of 64911 standard cells in build/1_4/layout/final.def
   INFO ss: 7 macro clock pins among the sinks, 7 of them behind a clock gate
   FIGURE clock_insertion_ps_clk_ss 252.2
   FIGURE clock_skew_ps_clk_ss 22.5
   PASS M7 holds only the 1452 power landings of the M6 to M8 stacks
   FIGURE views_port_difference_ps_ss 5.3
   FIGURE views_port_difference_ps_tt 3.6
   FIGURE views_port_difference_ps_ff 3.1
   FIGURE scan_chains_passed 8
   FIGURE scan_flops_shifted 7139
   PASS 879 nets routed without violations over 4 abutted copies
   FIGURE ring_hop_hold_slack_ps_ff 62.1
   check_floorplan: all checks passed
   PASS 884 pins of 4 abutted copies lie on the kit's tracks, 66 M8 straps a copy continue across 3 seams, the 24 M9 straps repeat as one pattern on the die's M9 tracks, and the 1452 M7 landings keep one phase on the die's M7 tracks
   PASS 36 spare flops and 128 spare gates in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit
   PASS standard-cell leakage 0.5364 mW of 138439 instances, at most 0.5971 mW; streaming-window power 37.478 mW, below 42.133 mW
   checks passed

The four-state reset simulation ran the patched RTL with the locked bench
and its guard steps, and the scan shift ran all eight chains of the routed
netlist, stitched on the final placement. The floorplan check held the
routed DEF for the placement rules and the chains, and the scan-stage DEF,
which has no chains, for the utilization. The window run read the same
layout as the whole run, which the recovery check holds.

``make RELEASE=1_4 checks-selftest`` then ran on this run's build and
passed in 12 min 30 s: each of the seventeen own checks failed its broken
input after it had measured, 23 broken inputs in all. Those that this
release added or changed:

.. code-block:: text

   == check-clocks-selftest
   FAIL macro clock pin u_rate_table.u_ram_low.u_macro/clk has no clock arrival
   check-clocks-selftest: the check failed as it should
   == check-scan-selftest
   FAIL chain 5: 972 flops expected, 781 measured, 205 mismatches
   check-scan-selftest: the check failed as it should
   == check-recovery-selftest
   FAIL standard-cell leakage 1.0729 mW is above 0.5971 mW (60% of 0.9952 mW)
   check-recovery-selftest: the check failed as it should
   FAIL streaming-window power 42.133 mW is not below 42.133 mW
   check-recovery-selftest: the check failed as it should
   self-tests passed

The scan self-test's broken input is now the stitched netlist with one
flop's scan input tied low.

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run, each equal
to run r23's:

.. code-block:: text

   a7dc32ee81695e78592d3fbf557e0f85d1140b048e410cecef2731a5487a997e  trellis_optimizer.def
   48dff6a0d8b71981dc39c862f299cdc8e00348fb10abe37c4a51bbda1e5f14d1  trellis_optimizer.gds
   d821cb99928e231f38b8a23ed4a755dab0752e4505c4e707b2d0b67c82264502  trellis_optimizer.lef
   794282ffcc9f2e9aaa5ae88ac78af44636768d52f7e66d8afaebd763e5b68926  trellis_optimizer.pins
   1cd2e21b400d19c3fb42ea26ca4b2d2939ac602d9432d2df02802e87a95616bc  trellis_optimizer.v
   c2ca9cf50a0b1104329667aaa51d5e88ea7b1d57b609067d637e9cb37c787b08  trellis_optimizer_ff.lib
   010de04bc871c78ae80116ea45b3d6f263fc4c4356fbe78b7f91a5d4ba709c9e  trellis_optimizer_ff.spef
   81661b41bddc11d6434d4d32a2296f73c8ea0258f9808d15dbf1d6942a2f5d7e  trellis_optimizer_ff_early.lib
   3830367675ac28f992f92dc4632e564c99f7614c18c4b0b9f0e2b4320ac45c3b  trellis_optimizer_func_ff.sdc
   901f6c4bbced5a0746c940d8b5cff31ddaa49c347f97f291a0075319e761f36b  trellis_optimizer_func_ss.sdc
   7539a9fb5a2faa46944b49b11d55b56d3cac119784343cfadc0d5f2a0557b03c  trellis_optimizer_func_tt.sdc
   8a3c4a36c7c500a31523b2d4595b396a311d3620f0e1f3bed24914881c2fc055  trellis_optimizer_shift_ff.sdc
   61987167908757483dafa8ae5d1fd715564ae9ff452a3009d76fb684f7f5b53f  trellis_optimizer_shift_ss.sdc
   583318469c496966c9ab385a45b33d01d0c6768ab9633987e7fac4509a3df55d  trellis_optimizer_shift_tt.sdc
   eaaf95e51fbf3979354b808304e5cc32144680eb0e1f778a46c28cea111ce678  trellis_optimizer_ss.lib
   8cd9c751c017a7509fc72d24c3505c6c5d25cfe3292f16104d1e11548ae969c3  trellis_optimizer_ss.spef
   ccac3b38572bf8631bb193cc97dba10fed0c90d293ec45264c82a545e8b67145  trellis_optimizer_ss_early.lib
   5b92e84788ac90654a165e29fe02a22bb1c9aca26f7a62b17690164b38df807f  trellis_optimizer_tt.lib
   23c6f854164ae3de62b06c3ec85253c06217d206b43ee57f522219b2f43280d3  trellis_optimizer_tt.spef
   4b84626430cd1b48efd2f5c17be18485cbd40de4bccdf02c3117f2f4ac1d184d  trellis_optimizer_tt_early.lib

Not checked
-----------

- The macros have typical-only views, so the figures on their paths, the
  gates' enables among them, are estimates at SS and FF.
- The DRC deck checks a draw of the die's windows, and the kit has no
  antenna rules.
