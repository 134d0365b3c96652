Whole sign-off pass
===================

The second whole run, with ``--record``, judged the layout of commit
``dd4f790``: the crossings listed, the supply stacks capped at seven rows
of cuts, and everything else as in the first whole run. Sign-off passed
every check that applies. The project's own checks passed but for the view
check, which stands in ``signoff/pending``.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS trellis_optimizer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - setup slack, func, SS / TT / FF
     - +45.2 / +295.7 / +359.7 ps
     - +39.4 / +307.5 / +368.1 ps
   * - hold slack, func, SS / TT / FF
     - +25.0 / +16.3 / +9.8 ps
     - +26.0 / +16.1 / +9.5 ps
   * - clk insertion and skew at SS (own check)
     - 169.6 ps, 26.8 ps
     - 166.9 ps, 26.6 ps
   * - ring_clk insertion and skew at SS (own check)
     - 146.9 ps, 16.1 ps
     - 145.0 ps, 15.5 ps
   * - clock slew at a register, TT
     -
     - 44.1 ps (limit 60)
   * - router violations, DRC markers judged
     - 0, 166
     - 0, 0
   * - IR drop
     - 1.47%
     - 1.83% (limit 3%)
   * - placed cells, cell area
     - 64,245, 8,906 um2
     - 65,141, 8,965 um2
   * - utilization
     - 56.0%
     - 56.3%
   * - power at 900 MHz
     - 34.7 mW
     - 34.7 mW

Fewer cuts in the supply stacks raised the IR drop by 0.36 points, which
leaves 1.2 points to the limit. The move of the grid also shifted the
placement a little, and setup at SS came out 6 ps lower.

What failed or went unchecked:

- ``check-views`` still fails, by up to 111.6 ps at SS (86.8 at TT, 73.5
  at FF). The largest differences are the setup of the two reset inputs,
  whose ``set_max_delay -ignore_clock_latency`` bound the view cannot
  carry, and the hold of every output, which the view gives 15 to 35 ps
  more slack than the block.
- The DRC deck runs on 56 of the die's 280 windows. After the GDS was
  written without timestamps, LVS and DRC passed again on it, and DRC also
  passed on a second draw of windows (``--seed 2``). The rest of the die is
  unchecked.
- The kit has no antenna rules, so no antenna check applies.
- The macros' timing is their typical view only, derated by 10%.
