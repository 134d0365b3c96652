First sign-off of the routed block
==================================

Two sign-off runs judged the first routed layouts. A timing run
(``--only slack,electrical,clocks``) on the layout of commit ``c864f6d``
passed setup, hold and the clock checks, and failed one electrical item.
The whole run followed at commit ``8567178``, after that fix, together with
the project's own checks.

Cause and fix
-------------

The electrical check wants a buffer between every switching port and the
logic. Routing repair had buffered most inputs, but three were still bare:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: qz_valid, ring_rst_n, rst_n

The tree stage now puts a buffer on every data input whose loads are not
all buffers, before the tree is built. Setup at SS did not suffer (+36 ps
after routing, against +25 ps before).

The whole run then failed three checks:

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 243 crossings with no [[crossing]] entry
   FAIL  drc          fail rule/M6.W.2: 166 of 'Max. vertical width of M6 : 640nm'
   ERROR record       runs/signoff.csv has no row for trellis_optimizer

The crossings were listed in the sign-off configuration from the check's
drafts: both reset inputs as resets in functional mode, the FIFO's Gray
pointers and the handshake's toggles as synchronizers, and the FIFO entries
and the held status word as qualified data. An extra entry for the resets
in shift mode failed the next run, because the check does not search shift
mode and the entry matched nothing, so it was removed.

The DRC markers sat on the M6 landings of the M5 to M8 supply stacks. Each
stack was as tall as the 1.6 um M8 strap, so its M6 landing was 1.54 um
wide across the layer's direction, where 0.64 um is the limit. The grid now
caps those stacks at seven rows of cuts (M6 landing 0.52 um), and the next
DRC run passed on the same windows. The IR drop was 1.47% before the change
(limit 3%).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Timing run
     - Whole run
   * - setup slack (func, SS)
     - +35.3 ps
     - +45.2 ps
   * - hold slack (func, FF)
     - +9.5 ps
     - +9.8 ps
   * - DRC (rules not broken by stock blocks)
     -
     - 166 markers, one rule
   * - IR drop
     -
     - 1.47%
   * - power (workload at 900 MHz)
     -
     - 34.7 mW, 26.8 mW of it in the macros

Of the project's checks, ``check-views`` failed. The Liberty views differ
from the block by up to 119 ps at SS, on the two reset inputs (whose bound
is a ``set_max_delay -ignore_clock_latency`` that the view does not carry)
and on the hold of every output (15 to 35 ps optimistic in the view). The
other checks passed: X propagation, SLVT share (15.4%), clock insertion
and skew at all three corners, M7, abutment (99 ring joints) and scan shift
on all eight chains (7,100 flops).

The DRC deck ran on 56 of the die's 280 windows, so the other windows are
unchecked.
