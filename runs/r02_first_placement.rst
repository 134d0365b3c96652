First placement
===============

The first placement of the whole netlist ran at commit ``2df225e``:
floorplan sized from the netlist at 54% with scan flops counted, power
grid, scan swap and stitching, timing-driven global placement with repair,
and detailed placement. A global route followed as a judgement only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 127.3 x 193.1 um
   * - utilization after placement
     - 54.9%
   * - placed cells
     - 61,262, SLVT 15.3%
   * - setup WNS at SS, after placement
     - +41.9 ps (``ring_clk`` +2176 ps)
   * - hold WNS at SS, before hold repair
     - -6.2 ps (``clk``), -3.5 ps (``ring_clk``)
   * - global route
     - one gcell edge short of one track in iteration 7, 15% of the
       tracks used on M2 to M6
   * - setup WNS with global-route parasitics
     - +21.2 ps

Timing was met at placement with ideal clocks, so we went on to the clock
tree and routing without RTL changes. Hold was left to the repair after the
clock tree. The early sign-off run on the placed DEF passed its lock, tap,
constraint, exception and SDC checks.
