Integration
===========

The encoder places four ``trellis_optimizer`` instances side by side in one
row, abutted west to east. Each instance has its own quantizer stream on the
north edge and its own token packer stream on the south edge, and the four
share one register ring that passes through them from west to east. The
ports and formats are in the interface note, and the pin placement is in the
specification, section Floorplan. The figures below name run r09, the
closure sign-off, and the release run r10 repeated them exactly.

Array and ring
--------------

The instances abut without a gap, so each ``ring_out_*`` pin of one instance
meets the ``ring_in_*`` pin of its east neighbour. The ring pins sit at the
same y offsets and on the same layer on both edges, which makes the
connection by abutment alone, with no chip route. The chip drives
``ring_in_*`` of the west instance from the ring master and takes
``ring_out_*`` of the east instance back to it.

Each instance registers the ring next to its west pins and again next to its
east pins, so a word takes two ring cycles to cross an instance and eight to
cross the array. Probability writes and commands are broadcast, so one
sequence of words loads and commands all four instances. A status read is
addressed by its hop count. Counting from the west instance, hop count n is
answered by instance n, and the reply passes the remaining instances
unchanged.

The hop from one instance's output registers to its neighbour's input
registers is timed from the Liberty views with equal arrivals at the two
``ring_clk`` pins (run r09):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Flat timing, setup and hold
   * - SS
     - 4,444.8 ps
     - 186.7 ps
     - 4,438.4 and 188.5 ps
   * - TT
     - 4,575.3 ps
     - 115.0 ps
     - 4,572.6 and 116.6 ps
   * - FF
     - 4,649.3 ps
     - 75.7 ps
     - 4,648.8 and 76.8 ps

The last column comes from flat timing of two abutted instances of the
routed netlist, each with its own parasitics. The hop holds while the east
instance's ``ring_clk`` pin is no more than the hold slack later than the
west instance's, and no more than the setup slack earlier. The chip must
therefore hold the ``ring_clk`` pins of neighbouring instances within
75 ps of each other, the hold slack at FF. The figures already allow the
specification's 8 ps of hold uncertainty, and any further uncertainty of
the chip's own comes out of the 75 ps.

Pins by edge
------------

- North, on M5: ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the
  quantizer stream, ``scan_en`` and ``scan_in``.
- South, on M5: the token packer stream and ``scan_out``.
- West, on M4: ``ring_in_valid`` and ``ring_in_data`` only.
- East, on M4: ``ring_out_valid`` and ``ring_out_data`` only.

Pin positions are delivered in the pin-order file. Signals inside the block
use M1 to M6. Note that the block is 131.598 um wide, which is not a whole
number of M5 pitches (0.048 um). Abutted copies 1, 2 and 3 therefore have
their north and south pins 0.030, 0.012 and 0.042 um off an M5 track grid
that starts at copy 0. The chip's router must give each instance its own M5
track pattern over the instance's span, as the trial route below does. The
outline is fixed by the locked limits, so this cannot change.

Routing over the array
----------------------

The LEF abstract obstructs M1 to M3 and M6 over the whole block, and M4 and
M5 everywhere except a window around each pin that clears it by 0.072 um.
On M7 it obstructs only the 748 landings of the block's stacked supply vias,
each 0.188 x 0.522 um, in columns under the M5 straps. Of the 2,056 vertical
M7 tracks over one instance, 1,836 are free of any landing over the
whole height of the block, and the chip may route on them.

A trial chip route of four abutted instances from the abstract connected
every north and south pin to the chip's edge, joined the ring by abutment,
and routed 40 nets a copy from the top edge to the bottom on M7, 879 nets
in all, with no violation and no open net (run r09).

Clocks
------

All clock, reset and scan pins enter from the north. ``clk`` runs at
900 MHz and ``ring_clk`` at 200 MHz, asynchronous to each other. The chip's
clock tree must balance the four ``clk`` pins and the four ``ring_clk`` pins
of the array to the block's insertion delays, which are measured from the
clock pin to every sink, macro clock pins included, on the routed block with
its extracted parasitics and 5% OCV (run r09):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Early insertion
     - Late insertion
     - Skew
   * - ``clk``
     - SS
     - 6,779
     - 191.7 to 207.2 ps
     - 227.5 to 249.7 ps
     - 22.2 ps
   * - ``clk``
     - TT
     - 6,779
     - 146.9 to 162.3 ps
     - 174.4 to 193.0 ps
     - 18.6 ps
   * - ``clk``
     - FF
     - 6,779
     - 121.8 to 139.4 ps
     - 143.5 to 164.8 ps
     - 21.2 ps
   * - ``ring_clk``
     - SS
     - 327
     - 174.9 to 182.7 ps
     - 208.9 to 213.8 ps
     - 4.8 ps
   * - ``ring_clk``
     - TT
     - 327
     - 137.5 to 144.2 ps
     - 162.1 to 166.6 ps
     - 4.5 ps
   * - ``ring_clk``
     - FF
     - 327
     - 117.2 to 124.0 ps
     - 137.2 to 143.9 ps
     - 6.6 ps

Early insertion is the range of the early arrivals over all sinks, late
insertion the range of the late ones, and the skew is the spread of the late
arrivals. Every figure stays within the block's limit
of 350 ps insertion and 80 ps skew.

Resets
------

Both reset inputs are asynchronous and are synchronized inside the block.
Each must be held low for at least 25 ns with both clocks running (the
interface note, section Resets). The block bounds each one by a maximum
delay of one ``clk`` period into its first synchronizer stage. The Liberty
views hold them as setup arcs with the synchronizers' clock latency already
counted, so the chip must bound them with that latency counted too.
Bounding them with ``-ignore_clock_latency`` against the views reads
optimistic by about the block's clock insertion delay.

Scan
----

Each instance has eight scan chains, ``scan_in[n]`` to ``scan_out[n]``. The
chip decides how the chains of the four instances are joined.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flip-flops
   * - 0
     - ``clk``
     - 967
   * - 1
     - ``clk``
     - 968
   * - 2
     - ``clk``
     - 967
   * - 3
     - ``clk``
     - 968
   * - 4
     - ``clk``
     - 967
   * - 5
     - ``clk``
     - 968
   * - 6
     - ``clk``
     - 968
   * - 7
     - ``ring_clk``
     - 327

The scan flip-flops have an inverting output, so a chain may invert the
data between flops. The scan shift check shifts a known pattern through
every chain of the routed netlist (run r09).

The north pins run, from west to east, ``scan_in[7]``, ``scan_in[6]``,
``scan_in[5]`` and, further east, ``scan_in[4]`` to ``scan_in[0]``. The
south pins run ``scan_out[3]``, ``scan_out[2]``, ``scan_out[1]``,
``scan_out[0]``, ``scan_out[6]``, ``scan_out[7]``, ``scan_out[4]`` and
``scan_out[5]``. The pin-order file gives their exact positions.

In shift mode both clocks run at 100 MHz and ``scan_en`` is 1. The tester
lowers ``scan_en`` one scan period ahead of the capture edge. The block times
``scan_en`` at the scan clock with 5 ns of the 10 ns period left to the chip
and the tester, counted from each domain's mean clock arrival, and with a
hold budget of 0 ns. The Liberty views carry its setup and hold arcs against
both clock pins.

Port budgets
------------

The block was signed off with these budgets at each port, counted from the
mean clock arrival at the registers of the port's domain. The chip must
deliver inputs and take outputs within them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget left to the chip
   * - ``qz_*``, ``scan_in[6:0]``
     - functional and shift
     - ``clk``
     - input delay at most 445 ps, at least 0
   * - ``tp_*``, ``scan_out[6:0]``
     - functional and shift
     - ``clk``
     - output delay at most 555 ps, at least 0
   * - ``ring_in_*``, ``scan_in[7]``
     - functional and shift
     - ``ring_clk``
     - input delay at most 2.25 ns, at least 0
   * - ``ring_out_*``, ``scan_out[7]``
     - functional and shift
     - ``ring_clk``
     - output delay at most 2.25 ns, at least 0
   * - ``scan_en``
     - shift
     - both
     - input delay at most 5 ns, at least 0
   * - ``rst_n``, ``ring_rst_n``
     - both
     - both
     - at most 1.111 ns from the pin to the first synchronizer stage

Each input is driven by a BUFx2 and each output loaded with 10 fF in the
block's timing. Between abutted instances the ring budgets are replaced by
the hop figures above.

Power
-----

The block's power pins are straps on M8 and M9 that cross the core.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - VSS at
     - VDD at
   * - M8
     - horizontal, x = 2.160 to 129.438 um
     - 1.6 um
     - 11.52 um
     - y = 4.24 um + k x 11.52 um
     - y = 10.00 um + k x 11.52 um
   * - M9
     - vertical, y = 2.151 to 195.9 um
     - 1.6 um
     - 11.52 um
     - x = 4.24 um + k x 11.52 um
     - x = 10.00 um + k x 11.52 um

Offsets are from the block's origin. The M8 straps of abutted instances lie
at the same heights, so the chip joins them across the 4.32 um between two
cores with M8 of the same width, and feeds the array from its bumps on the
M9 straps. The block's own static drop from its M9 pins is 1.83% on VSS and 1.49% on VDD (11.5 and 9.4 mV) at SS on
the workload's activity, with each macro taken at 1.5 mW (run r09). The
chip's own drop to those pins adds to it, and the two must stay within the
chip's budget.

Hand-off views
--------------

The views that the chip reads as text are committed in the repository's
handoff folder, and every sign-off run rebuilds them and checks them equal.
The rest is built by the Makefile from a clean checkout, and the release
record gives the SHA-256 of each.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - LEF abstract (committed)
     - outline, pins, power straps as pins, and the obstructions above
   * - Liberty (committed)
     - two files at each of SS, TT and FF: the late view
       (``trellis_optimizer_ss.lib``) for setup and the early view
       (``trellis_optimizer_ss_early.lib``) for hold
   * - pin-order file (committed)
     - the edge, order, layer and position of each pin
   * - GDS
     - the routed layout, cells and macros merged
   * - netlist
     - the routed Verilog netlist with scan stitched
   * - SPEF
     - parasitics of the routed block at each corner
   * - DEF
     - the routed layout
   * - SDC
     - one file for each mode, functional and scan shift, and each mode
       written flat at each corner

A timer reads each corner's pair with ``read_liberty -max`` for the late
view and ``read_liberty -min`` for the early one. The views carry the
block's wire parasitics and its 5% OCV in their arcs, so the chip must leave
the block's cell out of its own derates (a derate of 1.0 on the view's
cell). Their port timing is within 6.6, 5.1 and 4.5 ps of the routed block at SS, TT
and FF (run r09). Note that the macros have a typical-only timing view, so
every arc that passes through a macro is an estimate, at SS and FF as at TT.

Flat timing
-----------

Two abutted instances of the routed netlist, each with its own parasitics
and its clock pins driven as the block's constraints drive them, give the
same worst hold inside each instance as the block alone at every corner
(FF: +14.5 ps in the array against +14.5 ps alone, run
r09). The block keeps +13.5 ps of hold at FF in sign-off, since
its layout repairs hold 20 ps above the bound to leave room for what a chip
loses against the block alone.

Software sequence
-----------------

After a core reset no table is valid, and each group is dropped with
``no_table`` set until a build and a swap have completed. The probability
store keeps its contents over a core reset but holds nothing defined after
power-up. We load and switch tables as follows:

#. Write the 192 probability rows that the builder reads, as four words
   each with pieces 0, 1, 2 and 3 in that order. That is 768 ring words,
   about 3.9 us at one word a ring cycle, and it loads all four instances at
   once.
#. Send a build command.
#. Read the status of instances 0 to 3 (hop counts 0 to 3) until each shows
   ``build_pending`` at 0 and ``next_valid`` at 1. A build takes about 2 us
   (estimate).
#. Send a swap command.
#. Read the status of each instance until each shows ``swap_pending`` at 0
   and ``current_valid`` at 1.

The pending bits are exact from the next ring cycle, but the valid bits can
be up to 40 ring cycles old, so we poll both. Writes for the next frame can
begin while the current table is in use, because they only feed the next
build. They must be finished before the build command, since the build may or
may not see a write that arrives during it.

A swap takes effect at once if no group is open, otherwise at the last beat
of the open group. For the table to change exactly at a frame boundary, the
quantizer must send the first group of the new frame only after all
instances show ``swap_pending`` at 0. The sticky bits ``malformed`` and
``no_table`` are cleared by a clear command.

Reset order
-----------

At power-up we assert both resets together with both clocks running, hold
them for at least 25 ns and release them in either order. The block is ready
once the later of the two has ended as the interface note states, and the
software sequence then loads the tables.

- A core reset alone drops the stream's groups in flight and marks both
  halves not valid. The probability store is kept, so a build and a swap are
  enough unless a row write was cut off, which must then be sent again with
  all four pieces.
- A ring reset alone leaves the stream and the current table running, but
  loses commands that the core had not yet taken. Software reads the status
  again and resends a build or swap whose effect does not show.
