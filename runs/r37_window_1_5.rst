Release 1.5 streaming-window power
==================================

``make RELEASE=1_5 signoff-window`` ran in a clean checkout of commit
``15e81ed`` with an empty build folder, on four threads a step, in 20 min
7 s. It rebuilt release 1.5 from the patched copy to every hand-off view,
held the 20 built views to run r29's SHA-256 (runs/r29_views.sha256), and
then ran the power check alone with signoff/release_1_5/streaming.toml,
which took 321 s:

.. code-block:: text

   trellis_optimizer.def: OK ... trellis_optimizer_tt_early.lib: OK   (20 of 20)
   PASS  power        4 of 4 items passed, 321 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 5634 to 10006 ns of the run's 10081
           note: the power of fakeregfile_64x64, fakeram_256x64, fakeram7_64x256, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=41.23

The sustained workload ran at ``clk`` 1.000 ns and ``ring_clk`` 5 ns in
mode func at corner SS. The window is the bench's ``stream_start_ns`` to
``stream_end_ns``, 5,634 to 10,006 ns, the same 4,372 cycles that release
1.4's window holds at 1.111 ns (5,799 to 10,657 ns, 4,858 ns). The shares
come from the window's instance table and activity (scripts/cell_kinds.py
and scripts/port_enables.py, which the target runs). Release 1.4's are the
same scripts on run r23's window report, and release 1.3's are run r22's.

.. list-table::
   :header-rows: 1

   * - Streaming window at SS
     - Release 1.3 (r22)
     - Release 1.4 (r23)
     - Release 1.5 (r37)
   * - clock, window length
     - 1.111 ns, 4,858 ns
     - 1.111 ns, 4,858 ns
     - 1.000 ns, 4,372 ns
   * - power
     - 42.13 mW
     - 37.48 mW
     - 41.23 mW
   * - standard cells (power less the macros' total)
     - 15.35 mW
     - 14.39 mW
     - 16.66 mW
   * - of which leakage
     - 0.883 mW
     - 0.473 mW
     - 0.696 mW
   * - macro clock pins (internal power)
     - 16.95 mW
     - 13.25 mW
     - 14.72 mW
   * - 1.5 mW a macro that sign-off adds
     - 9.00 mW
     - 9.00 mW
     - 9.00 mW
   * - rest of the macros (leakage, data pins)
     - 0.83 mW
     - 0.84 mW
     - 0.84 mW
   * - energy over the window
     - 204.7 nJ
     - 182.1 nJ
     - 180.3 nJ

Release 1.5 takes 41.23 mW over the window at 1.000 GHz, 3.75 mW (10.0%)
more than release 1.4 at 900 MHz and 0.90 mW less than release 1.3. The
window holds the same cycles in 10% less time, and the energy over it is
1% below release 1.4's.

- The macro clock pins take 14.72 mW (35.7% of the window), exactly
  release 1.4's 13.25 mW times 4,858 / 4,372. Their gates pass the same
  edges in the shorter window, and each edge costs a fixed 1.345 pJ. The
  probability store's clock has no edge in the window.
- The standard cells take 16.66 mW (40.4%), 2.27 mW more than release
  1.4. The clock ratio gives 1.60 mW of it and the higher leakage
  0.22 mW (10.0% SLVT against 4.5%). The last 0.45 mW comes from 1,164
  more placed cells, hold buffers among them.
- The 9.0 mW that sign-off adds for the six macros (21.8%) is a fixed
  figure with no relation to the clock, and the macros' leakage and data
  pins take 0.84 mW (2.0%).

The figure rests on the macros' typical-only views and sign-off's fixed
1.5 mW a macro, and on activity from a simulation without cell delays, so
glitch power is left out. It has no limit. The README's table and the
integration note give it for the chip's grid and thermal budget.

The same checkout then gave the macro gates' enables on release 1.5's
global route (``make RELEASE=1_5 gate-enables``, lines in run r35), and the
floorplan check with its supply item on release 1.5's floorplan and final
DEF:

.. code-block:: text

   PASS every supply pin is on VDD or VSS (123860 pins, 0 open or on another net)
   check_floorplan: all checks passed
   check_floorplan: all checks passed
