RTL freeze
==========

We froze the RTL at commit ``1f690a5``, the last commit that touches
rtl/, once the whole sign-off run of the layout built from it had passed
(r05) with no RTL change called for by a report, a review or a failing
test. The outline was frozen with it, at commit ``506f968``, which writes
the core size into ``flow/outline.tcl`` so that later runs no longer size
the die from the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 127.278 x 193.050 um
   * - die
     - 131.598 x 197.370 um, 25,973 um2
   * - aspect (height over width)
     - 1.4998
   * - utilization at the floorplan, scan flops counted
     - 53.9% (8,386.5 um2 of cells, 4,770.8 um2 of macros, 88.9 um2 of taps)
   * - utilization after routing
     - 56.3%

From here on an RTL change needs a reason from a report, a review or a
failing test, and an outline change needs the same.
