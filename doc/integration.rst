Integration
===========

The encoder places four ``trellis_optimizer`` instances side by side in one
row, abutted west to east. Each instance has its own quantizer stream on the
north edge and its own token packer stream on the south edge, and the four
share one register ring that passes through them from west to east. The
ports and formats are in the interface note, and the pin placement is in the
specification, section Floorplan. This note describes the two parts of
release 1.7 to integrate: the 1,000 MHz part (views in ``handoff/1_7_1000``)
and the 900 MHz part (views in ``handoff/1_7``). They have the same
function, ports, pin order, LEF abstract and cycle behaviour, so each is a
drop-in for the other, and either takes the place of release 1.3, 1.4, 1.5
or 1.6 in a chip without change. Each has its own Liberty views. Release
1.7 is release 1.6 laid out again, and its figures name runs r44 to r46.
Releases 1.6, 1.5 and 1.4 are described below as they were handed off,
1.5 and 1.4 with the status fault of section Release 1.6. Figures that the
parts share with releases 1.3 and 1.2 (outline, pins, grid) name run r14,
the whole sign-off of the 1.2 outline, which the release run r15 repeated.
Release 1.3's change is described below for a chip that taped out release
1.2. Releases 1.3, 1.2, 1.1 and 1.0 are kept so that they can be rebuilt,
and their figures are in their own run records (r18 to r21, r14 to r17,
r11 to r13, r09 and r10).

Release 1.7
-----------

For the chip, release 1.7 differs from release 1.6 in these ways:

- Function, ports, pin order, abstract, results, cycle counts, status
  replies and the command rules are release 1.6's. The Liberty views are
  new and all masks differ.
- Every ring data and valid pin has a buffer of its own beside it
  (``BUFx4f``), so the neighbour's pin sees the same driver and load in
  every instance. Flat timing of two abutted copies gives the ring hop
  within 2.3 ps of the views in the 1,000 MHz part and within
  3.0 ps in the 900 MHz part, at every corner. Release 1.6's 900 MHz
  part read 21.9 ps there. The hop's hold slack from the views at FF is
  75.4 ps (1,000 MHz) and 79.4 ps (900 MHz), so the ``ring_clk`` pins of
  neighbouring instances must stay within 75.4 ps of each other where the
  1,000 MHz part is used.
- Each lane lies within 4.1 um (1,000 MHz) and 14.1 um (900 MHz) of
  its spare cluster, so a metal-only change of any lane keeps short wires.
- The 1,000 MHz part takes 24.49 mW on the sign-off workload at SS and
  41.01 mW over the streaming window. The 900 MHz part takes 23.29 mW and
  37.55 mW. Setup at SS is +25.4 ps and +26.1 ps, and hold at FF +10.2 ps
  and +9.2 ps. Clock insertion on ``clk`` at SS is 250.1 ps and
  243.4 ps, and skew 26.3 ps and 27.2 ps, the seven macro
  clock pins included.

Release 1.6
-----------

For the chip, release 1.6 differs from releases 1.5 and 1.4 in these ways:

- The status replies around a reset of either side alone show only the
  pending bits of commands that were accepted and have not acted, and the
  core's state within the 40 ring cycles of the interface note. The
  interface note's section Resets gives the replies across each reset. In
  releases 1.2 to 1.5 the reply to the read at E + 2 after a ring reset
  read 000, and replies just before ``core_reset`` showed could show
  pending bits with nothing pending, so a controller that resent a swap
  whose effect did not show could exchange the halves back.
- A build or swap accepted after a ring reset that finds the queue still
  full of older commands is dropped and clears its pending bit, as any
  drop does.
- Ports, pin order, abstract, results, cycle counts and the command rules
  are those of releases 1.4 and 1.5, and the chip's control stays as it is.
  The Liberty views are new and all masks differ.
- The 1,000 MHz part takes 24.55 mW on the sign-off workload at SS and
  41.16 mW over the streaming window. The 900 MHz part takes 23.23 mW and
  37.45 mW. Setup at SS is +25.1 ps and +25.0 ps, and hold at FF +10.1 ps and
  +9.6 ps. Clock insertion on ``clk`` at SS is 251.0 ps and 253.9 ps, and
  skew 27.3 ps and 26.1 ps, the seven macro clock pins included.
- All 36 spare flip-flops and 128 spare gates are free at release 1.2's
  places. In the 1,000 MHz part each lane lies within 19.9 um of its spare
  cluster. In the 900 MHz part lanes 1 and 2 lie 50.3 and 52.7 um from
  theirs, so a metal-only change there needs longer wires.
- In flat timing of two abutted 900 MHz copies the ring hop has up to
  21.9 ps less setup slack than the Liberty views give (at SS), on
  ``ring_in_valid``, against 4.36 ns of slack. The 1,000 MHz part's views
  are within 6.3 ps.

Release 1.5
-----------

For the chip, release 1.5 differs from release 1.4 in these ways:

- ``clk`` runs at 1.000 ns, so four instances take 222 M groups/s. Ports,
  results, cycle counts (18 cycles a block a lane, 49 cycles of latency)
  and status bits are release 1.4's, and the chip's control stays as it is.
  ``ring_clk`` stays at 5 ns, now exactly five core cycles.
- The port budgets are the same absolute numbers: 445 ps of input delay on
  the north ports and 555 ps of output delay on the south ports, against
  the mean clock arrival. Inside the block that leaves 555 ps to the first
  register and 445 ps from the last one.
- The LEF abstract and the pin-order file in ``handoff/1_5`` equal those of
  ``handoff/1_3`` and ``handoff/1_4``. The Liberty views in ``handoff/1_5``
  are 1.5's own and are timed at 1.000 ns. All masks differ from release
  1.4's.
- The block takes 24.58 mW on the sign-off workload at SS at 1.000 GHz,
  against 23.28 mW for release 1.4 at 900 MHz (runs r29 and r23). Over the
  streaming window, from the first input beat to the last output beat, it
  takes 41.23 mW, against 37.48 mW for release 1.4 (run r37). The
  chip's grid and thermal budget should take the window figure, the
  average over the workload's busiest part, rather than the whole
  workload's. The macros' share rests on their typical-only views and the
  1.5 mW a macro that sign-off adds.
- Setup at SS is +25.1 ps and hold at FF +6.7 ps. The ring hop and the
  flat timing of abutted instances pass at every corner at 1.000 GHz (own
  checks), and flat timing reads +8.5 ps for the worst hold of two abutted
  instances at FF.
- Clock insertion is 253.1 ps and skew 33.0 ps on ``clk`` at SS, the seven
  macro clock pins included (own check), against the chip's caps of
  350 ps and 80 ps.
- All 36 spare flip-flops and 128 spare gates are free, at release 1.2's
  places, and each lane lies within 13.5 um of its spare cluster.

Release 1.4
-----------

For the chip, release 1.4 differs from release 1.3 in these ways:

- Each macro is clocked only in the cycles in which one of its ports is
  enabled. Ports, results, cycle counts and status bits are those of
  release 1.3 (the interface note, section Macro clocks).
- The block takes 23.28 mW on the sign-off workload at SS, against
  34.88 mW, and 37.48 mW in its streaming window, against 42.13 mW. The
  standard cells leak 0.536 mW, against 0.995 mW (runs r22 and r23).
- The LEF abstract and the pin-order file in ``handoff/1_4`` equal those of
  ``handoff/1_3``, which sign-off's rebuilt check holds in every run of
  release 1.4. The Liberty views are new, and all masks differ.
- Setup at SS is +23.9 ps and hold at FF +9.9 ps, against +37.3 ps and
  +15.8 ps in release 1.3. The ring hop and the flat timing of abutted
  instances pass at every corner (own checks), and the flat timing check
  reads +9.9 ps for the worst hold of two abutted instances at FF.
- Clock insertion is 252.2 ps and skew 22.5 ps on ``clk`` at SS, the seven
  macro clock pins included (own check), against the chip's caps of
  350 ps and 80 ps.
- All 36 spare flip-flops and 128 spare gates are free again, at release
  1.2's places, since the guard is ordinary logic in this netlist.

Release 1.3
-----------

For a chip that taped out release 1.2, release 1.3 differs from it in three
ways:

- Status bit 8 of a status reply, ``command_overflow``, is set when a
  ninth build or swap is dropped, and a clear command or the core reset
  clears it (the interface note, section Command queue guard). Software
  that reads status can now tell that a command was lost. A dropped
  command still clears its pending bit, as a completed one does.
- Only the signal layers M1 to M6 and the vias V1 to V5 differ from
  release 1.2. Every cell, its place, the fill, the clock tree, the pins and
  M7 to M9 with V6 to V8 are those of release 1.2, which the frozen check
  of run r19 holds. A chip that taped out release 1.2 changes these masks
  only.
- The views in ``handoff/1_3`` replace those of ``handoff/1_2``. The port
  timing of the views is that of release 1.2 within the rebuilt check's
  tolerance, since no port path changed.


Outline and track grid
----------------------

Each instance is 129.600 x 194.400 um, exactly 1.5 times as tall as it is
wide. The width is 15 x 8.64 um, and
8.64 um is the least common multiple of the placement site (0.054 um) and
of the pitches of the vertical layers M1 and M3 (0.036 um), M5 (0.048 um),
M7 (0.064 um) and M9 (0.080 um). Every pin is centred on the kit's track of
its layer, counted from the instance's origin. An array whose origin lies on
the chip's track grid therefore puts every pin, every M7 landing and every
M9 strap of every copy on one track pattern a layer, the kit's, and no
instance needs a pattern of its own.

The grid check of the project places four copies of the LEF abstract side by
side and holds them to this (run r14):

- 884 pins of the four copies lie on the kit's tracks from the array's
  origin, none off them
- the 66 M8 straps of each copy continue across each of the three seams
- the M9 straps of each net repeat at 10.8 um across the whole array, and
  all 24 are centred on the M9 tracks of the die
- the 1,452 M7 landings of each copy lie on the M7 tracks of the die, at
  the same phase in every copy

Release 1.1's outline, 129.600 x 200.340 um, lies on the same grid but is
1.5458 times as tall as it is wide, against the 1.5 of the specification.
Release 1.0's outline, 131.598 x 197.370 um, fails each of the grid rules.
Neither is to be integrated.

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
``ring_clk`` pins (run r14):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Flat timing, setup and hold
   * - SS
     - 4,440.5 ps
     - 188.7 ps
     - 4,433.0 and 190.5 ps
   * - TT
     - 4,573.0 ps
     - 118.1 ps
     - 4,569.0 and 119.8 ps
   * - FF
     - 4,646.9 ps
     - 79.7 ps
     - 4,645.2 and 81.0 ps

The last column comes from flat timing of two abutted instances of the
routed netlist, each with its own parasitics. The hop holds while the east
instance's ``ring_clk`` pin is no more than the hold slack later than the
west instance's, and no more than the setup slack earlier. The chip must
therefore hold the ``ring_clk`` pins of neighbouring instances within
79 ps of each other, the hold slack at FF. The figures already allow the
specification's 8 ps of hold uncertainty, and any further uncertainty of
the chip's own comes out of the 79 ps.

Pins by edge
------------

- North, on M5: ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the
  quantizer stream, ``scan_en`` and ``scan_in``.
- South, on M5: the token packer stream and ``scan_out``.
- West, on M4: ``ring_in_valid`` and ``ring_in_data`` only.
- East, on M4: ``ring_out_valid`` and ``ring_out_data`` only.

Pin positions are delivered in the pin-order file. Signals inside the block
use M1 to M6. North and south pins are centred at x = 0.012 + k x 0.048 um
on M5 and ring pins at y = 0.012 + k x 0.048 um on M4, the kit's tracks.

Routing over the array
----------------------

The LEF abstract obstructs M1 to M3 and M6 over the whole block, and M4 and
M5 everywhere except a window around each pin that clears it by 0.072 um.
On M7 it obstructs only the 1,452 landings of the block's stacked supply vias,
each 0.188 x 0.522 um, in columns under the M5 straps at x = 3.6 +
k x 2.88 um, which is on the M7 tracks. Of the 2,025 vertical M7 tracks over
one instance, 1,805 are free of any landing over the whole height of the
block, and the chip may route on them.

A trial chip route of four abutted instances from the abstract ran on one
track pattern a layer, the kit's from the array's origin. It connected every
north and south pin to the chip's edge, joined the ring by abutment, and
routed 40 nets a copy from the top edge to the bottom on M7, 879 nets in
all, with no violation and no open net. Over copy 1 it also found 1,805 of
the 2,025 M7 tracks free (run r14). On the same single pattern, release
1.0's abstract stops in detailed routing with 465 north and south pins of
copies 1 to 3 that the router cannot reach.

Clocks
------

All clock, reset and scan pins enter from the north. ``clk`` runs at
900 MHz (1,000 MHz in release 1.5) and ``ring_clk`` at 200 MHz, asynchronous to each other. The chip's
clock tree must balance the four ``clk`` pins and the four ``ring_clk`` pins
of the array to the block's insertion delays, which are measured from the
clock pin to every sink, macro clock pins included, on the routed block with
its extracted parasitics and 5% OCV (run r14):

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
     - 6,810
     - 191.5 to 214.4 ps
     - 226.7 to 249.8 ps
     - 23.1 ps
   * - ``clk``
     - TT
     - 6,810
     - 145.8 to 167.8 ps
     - 172.7 to 194.8 ps
     - 22.0 ps
   * - ``clk``
     - FF
     - 6,810
     - 120.7 to 142.6 ps
     - 141.9 to 165.0 ps
     - 23.2 ps
   * - ``ring_clk``
     - SS
     - 332
     - 169.3 to 179.1 ps
     - 201.7 to 210.2 ps
     - 8.5 ps
   * - ``ring_clk``
     - TT
     - 332
     - 129.3 to 139.0 ps
     - 152.1 to 161.2 ps
     - 9.1 ps
   * - ``ring_clk``
     - FF
     - 332
     - 107.9 to 117.4 ps
     - 126.1 to 135.7 ps
     - 9.6 ps

Early insertion is the range of the early arrivals over all sinks, late
insertion the range of the late ones, and the skew is the spread of the late
arrivals. The sinks include the 36 spare flip-flops. Every figure stays
within the block's limit of 350 ps insertion and 80 ps skew.

In release 1.4 the seven macro clock pins are each behind a gate of their
own, and the tree balances them with the flops. At SS the late insertion
of ``clk`` is 229.7 to 252.2 ps over 6,813 sinks, the macro pins at 230.2
to 237.1 ps with 76 to 77 ps of slew, and the skew is 22.5 ps; at FF the
late insertion is 139.5 to 166.3 ps with 26.8 ps of skew (run r23).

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
     - 972
   * - 1
     - ``clk``
     - 972
   * - 2
     - ``clk``
     - 972
   * - 3
     - ``clk``
     - 972
   * - 4
     - ``clk``
     - 972
   * - 5
     - ``clk``
     - 972
   * - 6
     - ``clk``
     - 972
   * - 7
     - ``ring_clk``
     - 332

The scan flip-flops have an inverting output, so a chain may invert the
data between flops. The chains include the spare flip-flops, 31 on the core
chains and 5 on the ring chain. The scan shift check shifts a known pattern
through every chain of the routed netlist (run r14).

Release 1.4 stitches its chains on the final placement, with the same
ports and domains: chains 0 to 6 hold 972 or 973 flip-flops each and chain
7 the 333 of ``ring_clk`` (run r23). Each core chain runs through one strip
of the block from west to east.

The north pins run, from west to east, ``scan_in[7]`` to ``scan_in[0]``.
The south pins run ``scan_out[2]``, ``scan_out[3]``, ``scan_out[1]``,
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
       (1.000 ns in release 1.5)

Each input is driven by a BUFx2 and each output loaded with 10 fF in the
block's timing. Between abutted instances the ring budgets are replaced by
the hop figures above.

Power
-----

The block's power pins are straps on M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - VSS at
     - VDD at
   * - M8
     - horizontal, x = 0 to 129.600 um, edge to edge
     - 1.6 um
     - 5.76 um
     - y = 4.24 um + k x 5.76 um
     - y = 7.12 um + k x 5.76 um
   * - M9
     - vertical, y = 1.071 to 193.329 um
     - 1.6 um
     - 10.8 um
     - x = 2.196 um + k x 10.8 um
     - x = 6.996 um + k x 10.8 um

Offsets are from the block's origin and give each strap's lower or left
edge. The M8 straps reach both side edges at the same heights in every copy,
so those of abutted instances join at the seams with no chip metal. The M9
strap pitch divides the width, so the M9 straps of the array repeat at
10.8 um across every seam and form one supply pattern, on which the chip
lands its bumps or straps. The block's own static drop from its M9 pins is
1.05% on VDD and 0.73% on VSS (6.6 and 4.6 mV) at SS on the workload's
activity, with each macro taken at 1.5 mW, both worst at the group buffer
in the north-east corner (run r14). In release 1.4, at 23.28 mW, the
drop is 0.62% on VDD and 0.43% on VSS (3.9 and 2.7 mV, run r23). The
chip's own drop to those pins adds
to it, and the two must stay within the chip's budget.

Spare cells
-----------

The block carries 164 spare cells for metal-only changes: 36 scan
flip-flops and 128 gates in seven clusters, each cluster at the register
centroid of the unit that it serves, and a ``TIELOx1`` tie cell for each,
164 in all. Their names are ``spare_UNIT_N`` and ``spare_UNIT_N_tie``, and
the tie drives the net ``spare_UNIT_N_low``. The spare list of a build
(``spare_cells.txt`` beside the layout) and the routed DEF give each place.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Scan flip-flops
     - Gates
   * - ``lane0``
     - 88.7, 91.7
     - 4 on ``clk``
     - 16
   * - ``lane1``
     - 52.1, 74.1
     - 4 on ``clk``
     - 16
   * - ``lane2``
     - 75.1, 121.3
     - 4 on ``clk``
     - 16
   * - ``lane3``
     - 87.1, 56.0
     - 4 on ``clk``
     - 16
   * - ``sequencer``
     - 69.8, 143.9
     - 5 on ``clk``
     - 20
   * - ``bridge``
     - 29.1, 166.6
     - 5 on ``clk``, 5 on ``ring_clk``
     - 24
   * - ``output``
     - 76.2, 23.0
     - 5 on ``clk``
     - 20

Each cluster holds NAND2, NOR2, inverters and AO22 (two each), and AND2,
OR2, AO21, OA21, OA22, XOR2, XNOR2 and a full adder (one each). The
sequencer, bridge and output clusters add a few simple gates. All are
regular-threshold cells, and they are sized for three changes of about ten
flip-flops and forty gates each, such as the missing guard on the bridge's
command queue.

A metal-only change uses them as follows:

- A gate's inputs are cut from its tie's wire and joined to the new
  signals, and its output to the new load. Inputs that the change leaves
  unused stay on the tie and read 0, and a spare inverter with its input
  left tied gives a constant 1.
- A spare flip-flop is already clocked from its domain's clock tree,
  ungated, and its scan enable is on ``scan_en``. The change moves its data
  input from the tie to the new logic and takes its output from ``QN``,
  which is inverted, since the kit's scan flop has no true output. It has no
  reset, so a reset is built in front of its data input with a spare AND2
  or NOR2 and the domain's synchronized reset. A register that holds its
  value needs a spare AO22 as a multiplexer in front of the data input,
  because a spare flip-flop is not behind a clock gate.
- A spare flip-flop stays on its scan chain, with its ``SI`` from the
  previous flop and its ``QN`` into the next, so the chains keep their
  length and order and the flop is still shifted and captures the new
  logic.
- The change is a script on the routed database, and its own sign-off holds
  the base layers frozen.

In release 1.4 all 164 spares are free, at release 1.2's places (run
r23). Release 1.3 used 26 of them for the guard
(``eco/spare_map_1_3.txt``), and in release 1.3 these are left:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used by release 1.3
     - Flip-flops left
     - Gates left
   * - ``lane0``, ``lane1``
     - none
     - 4 each
     - 16 each
   * - ``lane2``, ``lane3``
     - one OR2x2 each, a repeater
     - 4 each
     - 15 each
   * - ``sequencer``
     - 1 flip-flop, 12 gates
     - 4
     - 8
   * - ``bridge``
     - 2 flip-flops (one on each clock), 8 gates
     - 4 on ``clk``, 4 on ``ring_clk``
     - 16
   * - ``output``
     - one AO21
     - 5
     - 19
   * - total
     - 3 flip-flops, 23 gates
     - 33
     - 105

What a used spare gives up:

- The change is not in the RTL, so the testbench, coverage, mutants and
  equivalence with the RTL see it only once the RTL carries the same change.
- A spare flip-flop can serve only its own clock domain. Moving one to the
  other domain takes it off its chain, which shortens the chain by one,
  flips the chain's inversion, and leaves that flop unscanned.
- A spare flip-flop's clock is never gated, so each one used or not costs
  clock power in every cycle, part of the measured figure.

The spare-cell check lists every spare, its tie, its inputs, its clock, scan
enable and chain, and its place, and fails on a spare that has moved, lost
its tie, been used, or lies more than 25 um from its unit (run r14: the
largest distance from a cluster to its unit's register centroid is 2.5 um).
For release 1.3 it holds the 26 used spares to the spare map instead, pin
by pin.

Hand-off views
--------------

The views that the chip reads as text are committed in the repository's
handoff folder, ``handoff/1_4`` for this release and ``handoff/1_3``,
``handoff/1_2``, ``handoff/1_1`` and ``handoff/1_0`` for the earlier ones,
and every sign-off run rebuilds those of its release and checks them equal.
Release 1.4's abstract and pin-order file equal release 1.3's.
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
cell). Their port timing is within 5.6, 4.9 and 5.8 ps of the routed block
at SS, TT and FF (run r14). Note that the macros have a typical-only timing view, so
every arc that passes through a macro is an estimate, at SS and FF as at TT.

Flat timing
-----------

Two abutted instances of the routed netlist, each with its own parasitics
and its clock pins driven as the block's constraints drive them, give the
same worst hold inside each instance as the block alone at every corner
(FF: +16.9 ps in the array against +16.9 ps alone, run r14). The block keeps
+15.8 ps of hold at FF in sign-off, since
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
  loses commands and probability writes that the core had not yet taken.
  Software sends again, with all four pieces, each row whose write the
  reset may have cut off. It then reads the status again and resends a
  build or swap whose effect does not show. A build that the reset may have
  cut off is sent again unless the swap after it shows, since a build from
  the same store gives the same table. A swap is sent again when
  ``current_half`` does not show it.
