Clock trees and routing
=======================

The first pass from the placed block to a routed and filled database ran at
commit ``72932c0``. The trees were built on SLVT buffers (BUFx4f to
BUFx16f) with clock wires priced on M5, a skew bound of 40 ps and a slew
aim of 60 ps. Setup and hold were repaired after the tree with both
corners loaded and a hold margin of 10 ps, and again on the global route.
The router used M2 to M6 with four threads.

Cause and fix
-------------

On the first try the routing stage read the constraints with ideal clocks,
because ``::clock_tree_built`` is set only inside the tree stage, and its
repair sized 9,956 cells against the wrong arrivals. The routing and
finishing stages now set the flag before they read the constraints, so
every stage after the tree times propagated clocks.

The extracted timing in the finishing stage first showed no wires at all,
because the extraction does not reach the timer by itself. The stage now
writes the SPEF and reads it back.

.. code-block:: text

   FIGURE clock_insertion_ps_clk_ss 169.6
   FIGURE clock_skew_ps_clk_ss 26.8
   FIGURE clock_insertion_ps_ring_clk_ss 146.9
   FIGURE clock_skew_ps_ring_clk_ss 16.1
   PASS clock insertion and skew at ss

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed
   * - setup WNS at SS
     - +41.9 ps (ideal clocks)
     - +24.8 ps
   * - hold WNS at FF
     - -6.2 ps (SS, before repair)
     - +9.7 ps
   * - clk insertion and skew at SS
     -
     - 169.6 ps, 26.8 ps
   * - ring_clk insertion and skew at SS
     -
     - 146.9 ps, 16.1 ps
   * - global-route usage, M2 to M6
     - 15%
     - 23% with the adjusted capacity
   * - router violations
     -
     - 0
   * - design area
     - 13,457 um2
     - 13,767 um2
   * - utilization
     - 54.9%
     - 56.1%

Hold repair added about 2,100 buffers after the tree, most of them on the
scan shift paths, which the flow times with ``scan_en`` free. The SRAMs
were left on the tree as synthesis connected them. Their seven clock pins
arrive at 141 to 152 ps at SS, inside the flops' 143 to 170 ps, so the
pins were not moved to the register tree. The kit has no
antenna rules and no diode cell, so ``check_antennas`` (0 violations) is
all that the antenna step does.

The insertion figures above are the project's clock check on the routed
DEF at SS. The tree stage's own estimate (278 ps) used the global-route
estimate on M5 and was well above the extracted value.
