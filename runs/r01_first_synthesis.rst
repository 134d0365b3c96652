First whole synthesis and the lane count
========================================

The first synthesis of the whole block ran at commit ``e9eb17e`` with the
functional constraints at SS, register keep, and the LVT, RVT and SLVT
libraries.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 58,840 (six macros, 99 buffers and 2 ties among them)
   * - flip-flops
     - 7,100
   * - clock gates
     - 94
   * - area
     - 12,531 um2 (macros 4,640)
   * - Vt mix
     - LVT 27.0%, RVT 48.4%, SLVT 24.6%
   * - worst slack, synthesis layout estimate
     - +2 ps
   * - worst slack, ideal clocks and fan-out wires
     - -171 ps

All ten worst endpoints were in the lanes' distortion stage, from the
multiplier register into the three distortion units. Next came the
quantizer's error term, the rate selection and the add-compare-select
loop. The ``tp_*`` outputs had about 69 ps to spare.

Lane count
----------

We did not synthesize the block at two or three lanes. Both counts miss a
locked goal before any layout, so the trial could not change the choice:

- two lanes take a group in two passes, so the latency grows by 18 cycles
  to 67 against the limit of 53, and four instances accept 100 M groups/s
  against the 155.5 M that sixteen modes at 4K60 need;
- three lanes also need two passes, and miss one block a lane every 18
  cycles.

Four lanes came out at 58,840 cells, inside the planned size of 100,000
and near the estimate of 60,000 to 70,000. The lane itself synthesized
alone at 13,072 cells. The size is reduced inside each lane rather than by
lane count.
