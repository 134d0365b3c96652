Whole sign-off at the frozen outline
====================================

``make signoff`` rebuilt every stage from synthesis to GDS at commit
``506f968``, the first commit with the outline frozen, and ran the whole
sign-off and the project's own checks. The layout came out as in r05, and
sign-off passed again, with its figures within 2% of runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 500 s
   PASS  drc          3 of 3 items passed, 488 s
   PASS  lvs          7 of 7 items passed, 247 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +39.4 ps
     - +307.5 ps
     - +368.1 ps
   * - hold slack, func
     - +26.0 ps
     - +16.1 ps
     - +9.5 ps
   * - clk insertion / skew (own check)
     - 166.9 / 26.6 ps
     - 121.1 / 16.3 ps
     - 97.5 / 12.2 ps
   * - ring_clk insertion / skew (own check)
     - 145.0 / 15.5 ps
     - 108.6 / 14.6 ps
     - 90.0 / 14.6 ps

Shift mode had +824.6 ps of setup at SS and +9.5 ps of hold at FF. The IR
drop was 1.83%, power 34.7 mW, and 65,141 cells were placed at 56.3%.

The project's own checks passed but for the view check:

.. code-block:: text

   FIGURE xprop_unknown_samples 0
   FIGURE slvt_share_pct 14.9
   FIGURE m7_signal_shapes 0
   FIGURE abutment_ring_joints_met 99
   FIGURE scan_flops_shifted 7100
   FIGURE views_port_difference_ps_ss 111.6
   FAIL ff: rst_n setup (input): view slack 1157.1 ps, block 1083.7 ps
   FAIL ff: scan_out[0] hold (clock to output): view slack 165.0 ps, block 151.0 ps

The view check stays open in signoff/pending. The DRC deck ran on 56 of the
die's 280 windows, so the rest of the die went unchecked in this run.
