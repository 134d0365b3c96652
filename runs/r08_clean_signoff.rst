Whole sign-off from a clean checkout
====================================

``make signoff`` ran in a fresh clone of commit ``da66101`` with an empty
build folder: synthesis, floorplan, grid, scan, placement, clock trees,
routing, fill, GDS, the whole sign-off run and the project's own checks,
then ``make handoff``. It is the first run in which every own check passed
as well, after the view check gained an early Liberty view at each corner
and compared the reset inputs alike on both sides.

.. code-block:: text

   SIGNOFF PASS trellis_optimizer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FIGURE views_port_difference_ps_ss 5.1
   PASS ss: every port of the view is within 10 ps of the block
   FIGURE views_port_difference_ps_tt 3.2
   FIGURE views_port_difference_ps_ff 2.2
   FIGURE scan_flops_shifted 7100

The lock check reads N/A in a clone with no lock folder beside it; in the
work tree with the lock in place it passed (r07). Every figure of the
layout and of sign-off came out exactly as in r07, since the frozen outline
and the pinned thread counts make the flow repeat.

.. list-table::
   :header-rows: 1

   * - Own check
     - r07
     - r08
   * - Liberty views against the block, SS / TT / FF
     - 111.6 / 86.8 / 73.5 ps
     - 5.1 / 3.2 / 2.2 ps
   * - every other own check
     - pass
     - pass

The early view moves each clock-to-output arc to the early arrival at its
port, which the kit's pin capacitance ranges make 6 to 36 ps faster than
the late one. The reset inputs are compared as setup with the
synchronizers' clock latency counted on both sides, since a view cannot
carry the block's ``-ignore_clock_latency`` bound. The DRC deck ran on its
usual draw of 56 of 280 windows.
