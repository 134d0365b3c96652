Integration
===========

The encoder places four ``trellis_optimizer`` instances side by side in one
row, abutted west to east. Each instance has its own quantizer stream on the
north edge and its own token packer stream on the south edge, and the four
share one register ring that passes through them from west to east. The
ports and formats are in the interface note, and the pin placement is in the
specification, section Floorplan.

Array and ring
--------------

The instances abut without a gap, so each ``ring_out_*`` pin of one instance
meets the ``ring_in_*`` pin of its east neighbour. The ring pins sit at the
same y offsets and on the same layer on both edges, which makes the
connection by abutment alone, with no chip route. The chip drives
``ring_in_*`` of the west instance from the ring master and takes
``ring_out_*`` of the east instance back to it.

Each instance registers the ring at its west pins and again at its east pins,
so a word takes two ring cycles to cross an instance and eight to cross the
array. Probability writes and commands are broadcast, so one sequence of
words loads and commands all four instances. A status read is addressed by
its hop count. Counting from the west instance, hop count n is answered by
instance n, and the reply passes the remaining instances unchanged.

Pins by edge
------------

- North, on M5: ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the
  quantizer stream, ``scan_en`` and ``scan_in``.
- South, on M5: the token packer stream and ``scan_out``.
- West: ``ring_in_valid`` and ``ring_in_data`` only.
- East: ``ring_out_valid`` and ``ring_out_data`` only.

Pin positions are delivered in the pin-order file. Signals inside the block
use M1 to M6.

Clocks, resets and scan
-----------------------

All clock, reset and scan pins enter from the north. ``clk`` runs at
900 MHz and ``ring_clk`` at 200 MHz, asynchronous to each other. Inside each
instance the clock insertion delay is at most 350 ps and the skew at most
80 ps at every sink, macros included. The chip's clock tree must balance the
four ``clk`` pins and the four ``ring_clk`` pins of the array against those
figures.

Both reset inputs are asynchronous and are synchronized inside the block.
Each must be held low for at least 25 ns with both clocks running (the
interface note, section Resets). The block times each one by a maximum
delay of one ``clk`` period into its first synchronizer stage. The Liberty
views hold them as setup arcs with the synchronizers' clock latency already
counted, so the chip must bound them with that latency counted too. Bounding
them with ``-ignore_clock_latency`` against the views reads 74 to 112 ps
optimistic.

Each instance has eight scan chains, ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 6 are in the ``clk`` domain and chain 7 in the ``ring_clk``
domain. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The
chip decides how the chains of the four instances are joined.

Power
-----

The block's power pins are the M8 and M9 straps, which cross the whole block.
The chip's grid connects to them at M9. M7 is left to the chip except for the
via landings of the block's M6 to M8 stacks, which sit on the M8 strap pitch,
so the chip can route over the array on the M7 tracks between them. The
block's static drop is within 3% on each rail measured from its M9 pins, and
the chip's own drop to those pins adds to it. Each macro is taken at 1.5 mW
in that figure.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout, cells and macros merged
   * - LEF abstract
     - outline, pins, power straps and routing obstructions
   * - Liberty
     - two files at each of SS, TT and FF: the late view
       (``trellis_optimizer_ss.lib``) and the early view
       (``trellis_optimizer_ss_early.lib``), read with ``read_liberty -max``
       and ``-min``, with port timing within 10 ps of the signed-off block
       at each corner
   * - netlist
     - the routed Verilog netlist with scan stitched
   * - SPEF
     - parasitics of the routed block at each corner
   * - DEF
     - the routed layout
   * - SDC
     - one file for each mode, functional and scan shift, and each mode
       written flat at each corner
   * - pin-order file
     - the side and order of each pin

The Makefile builds all views from a clean checkout. Note that the macros
have a typical-only timing view, so Liberty arcs through a macro at SS and FF
rest on the derated typical figure and are estimates.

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
