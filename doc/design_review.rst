Design review
=============

The plan was reviewed before design work began, and again after the changes
that followed. Both reviews worked from the requirements and the plan alone.
The reviewers worked concrete cases through the plan, recomputed its budgets
and reported only faults they could show. The first review's findings are R1
to R11, the second review's cases are C1 to C4, and the review of the
signed-off block gave F1 to F5, with F6 and F7 found while they were
closed. The review of release 1.0 gave G1 to G3, the review of release 1.1
G4 and G5, the review of the 1.2 outline plan H1 to H3, the review of
the 1.3 change plan J1 to J5, and the review of the 1.4 recovery plan K1
to K4 (in its own section below). Each fix below is
now in the specification, and the last column names the run that must keep
it fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - R1
     - The end-of-block option at the first position, rate(EOB) + Z(0), can
       reach 16 x (2^24 - 1) plus the rate, which is over 2^28. A plane type
       3 block with all sixteen coefficients at 8192, q = 64 and m = 65535
       wrapped that option to 75 in 28 bits, and end of block at 0 won.
     - high
     - Path metrics and Z are 29 bits, exact and never saturated inside the
       search. Only the reported cost saturates.
     - test=cases (directed case lists) with each d(0) saturated and each L at 2 or less (a
       reciprocal of 1), so that end of block stays allowed under C1's rule.
       test=cases with the random case list with full-range coefficients and multipliers.
   * - R2
     - Rate fields of 12 bits capped token costs at 4095, while a path of
       seven branches reaches 14,336. With VP8's default probabilities 309 of
       the 1,056 token costs below the end-of-block node are over 4095
       (largest 6,195), so common frames got wrong levels and costs.
     - high
     - Token costs are 13 bits and saturate at 8191, giving 468-bit rows.
       Context 0 away from the plane's first band is measured from the node
       below end of block, since it only follows a ZERO token.
     - test=cases (directed case lists) with probabilities that give token costs over 4095 and
       one that saturates at 8191.
   * - R3
     - ``ring_clk`` and ``ring_rst_n`` were placed on the west edge. In the
       abutted array that edge touches the neighbour's east edge, so
       instances 1 to 3 would get no ring clock or reset.
     - high
     - The west and east edges carry the ring data only, at equal offsets.
       Clocks, resets and scan pins are on the north and south edges.
     - Floorplan check in CI (pin sides). Abutment check of four LEF copies,
       each ``ring_out_*`` meeting the next ``ring_in_*``.
   * - R4
     - The table half was chosen by a header bit that the quantizer does not
       send. A quantizer leaving it 0 never uses a new frame's table, and the
       next build overwrites rows in use.
     - medium
     - The current half is core state, changed by a swap command. Each group
       latches its half at beat 0, and the builder waits while a group in
       flight holds the half it would write.
     - test=swap, with builds and swaps while groups stream and each group
       checked against the model with its own half.
   * - R5
     - A status read right after a build command returned the previous
       build's done, because busy took several ring cycles to cross back.
       Software would then swap to a half still being written.
     - medium
     - The ring side sets build or swap pending when it pushes the command
       and clears it when the core reports completion.
     - test=swap, with a status read in the ring cycle after each build and
       each swap showing the pending bit.
   * - R6
     - A core reset arriving during output beat 5 cleared the sequencer
       first, the output bank's clock gate closed, and ``tp_valid`` stayed 1
       with stale data through the reset.
     - medium
     - Every clock gate's enable is ORed with its domain's synchronized
       reset, and the minimum reset length counts the edge that applies it.
     - test=core_reset, test=ring_reset and test=both_resets, each in
       mid-traffic at the minimum length, with ``tp_valid`` and
       ``ring_out_valid`` checked low throughout and an access in the first
       cycle after.
   * - R7
     - With two lanes both passes of one group picked the same survivor
       macro by group parity, so a single-port macro had to read and write
       in the same cycles for 15 cycles.
     - medium
     - The survivor macro is chosen by pass parity.
     - test=workload with back-to-back groups at full rate. At four lanes
       each group is one pass, so consecutive groups alternate macros.
   * - R8
     - The cell estimate was a floor. A lane needs about 2,300
       partial-product bits, so the block needs 60,000 to 70,000 cells before
       hold buffers, and the planned cell area left 0.08 um2 a cell.
     - medium
     - Estimates restated at 13,000 to 15,000 cells a lane and 60,000 to
       70,000 for the block, with the core near 123 x 185 um.
     - The first synthesis and placement run, recorded among the runs, with
       its cell count and area.
   * - R9
     - The west column as drawn, with a survivor macro below the
       probability store and rate tables, needed 157 um of a 175 um core and
       left no room for the builder or channels.
     - low
     - The survivor macros moved south under the lanes, and the builder sits
       beside the ring node in the north band.
     - Floorplan run with its picture and channel widths recorded, and the
       floorplan check in CI.
   * - R10
     - A ring write of probability 0 indexed outside the 255-entry cost
       table, giving X in simulation and undefined results in the model.
     - low
     - A probability of 0 is taken as 1, in the model and the RTL.
     - test=cases (directed case lists) with a probability of 0.
   * - R11
     - Ring budgets of 2.25 ns each way leave 2.75 ns inside an instance, and
       two abutted instances could together use 5.5 ns of the 5 ns period.
     - low
     - The ring ports are registered next to their pins, so each side uses
       far less than its budget.
     - Sign-off port timing on ``ring_in_*`` and ``ring_out_*``, and the
       abutment check of R3.
   * - C1
     - End of block could zero a position whose rounded level is 3 or more,
       where 0 is not a candidate. Plane type 3, s0 = 0, all probabilities
       128, x = 300 at position 0 and 0 elsewhere, q = 100, recip = 655,
       round = 50, m = 1 gives L = 3. The right result is level 2, eob 1,
       cost 1792, but end of block at 0 cost only 257.
     - high
     - End of block at position i is allowed only where every rounded level
       from i to 15 is 2 or less.
     - test=cases (directed case lists) with this case, and test=cases with the random case list against the model.
   * - C2
     - The rule of choosing the lane count nearest 50,000 placed cells would
       pick three lanes, which need two passes a group and miss the
       throughput of one block a lane every 18 cycles. Two lanes also miss
       the latency limit (49 + 18 = 67 against 53), and four instances would
       give only 100 M groups/s against the 155.5 M needed.
     - high
     - ``LANES`` is fixed at 4, and size is reduced inside the lane.
     - test=workload, which measures the block interval of each lane (at
       most 18 cycles) and the group latency (49, limit 53).
   * - C3
     - A core reset during a build ends it with the half partly written,
       and the plan did not say which half was current after the reset or
       whether either held a whole table. Groups after the reset could read
       a partly built table.
     - medium
     - Core reset selects half 0 and marks both halves not valid, so a
       build and a swap are needed before groups give results. The status
       byte shows both valid bits.
     - test=core_reset with a reset during a build, and test=no_table for
       groups dropped until the next build and swap.
   * - C4
     - A swap was to take effect at the next group boundary, but the
       quantizer marks no frame boundary and a group may idle between beats.
       The boundary was undefined while a group was open, so a swap could
       split a group between two tables.
     - medium
     - A swap takes effect at once if no group is open, otherwise at the
       edge that samples the open group's last beat, and every later beat 0
       uses the new half.
     - test=swap with swaps sent with and without a group open, and
       test=framing with a swap while a group that is then dropped is
       open.

Review of the signed-off block
------------------------------

A third review read the block as it was signed off in run r08, as the chip
team will take it, from the requirements, the plan and the committed files,
without running anything. Its findings are F1 to F5, and each is closed at
its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - F1
     - The LEF abstract obstructed every occupied layer over the whole die.
       M7 holds the landings of the supply via stacks, so it was closed
       from edge to edge, and across the array once four copies abut. The
       obstructions on M4 and M5 also covered the signal pins.
     - high
     - The abstract is written from the routed layout by the flow's own
       script. M7 is obstructed only at the 748 landings, and M4 and M5
       leave a window around each pin.
     - check-abstract, seen to fail on the old abstract (0 of 2,056 M7
       tracks free, 277 pins too close to an obstruction), and the trial
       chip route of four abutted copies (array-route), in runs r09 and
       r10.
   * - F2
     - The outline joined the locked limits (die area 25,973 to 25,974 um2)
       at RTL freeze, but the clean-checkout run r08 read the lock check as
       not applicable and held no die-area goal.
     - high
     - The locked limits are copied into the project, and the block is
       signed off again with them in place.
     - Lock and goals checks of the whole runs r09 and r10.
   * - F3
     - ``scan_en`` was a constant in both modes, so its tree to 7,100 SE
       pins and to every clock gate's test enable had no setup or hold
       check, and no view carried it.
     - medium
     - Shift mode leaves ``scan_en`` free with a budget of 5 ns of the
       10 ns scan period against both clocks, the layout repairs its hold,
       and the Liberty views carry its arcs.
     - Slack of ``scan_en`` at the worst flop and clock gate at SS, TT and
       FF (check-timing-excerpts), and the view check on its arcs, in runs
       r09 and r10.
   * - F4
     - Every crossing was bounded by one core period with clock latency
       ignored. Two read-pointer steps one core cycle apart (Gray 000, 001,
       011) with bit 0 on a 1.105 ns path and a late clock and bit 1 on a
       short one let a ``ring_clk`` edge sample 010, a value that the
       pointer never held.
     - medium
     - Each Gray pointer bit and handshake toggle is bounded to 555 ps with
       both clocks' latency counted. The FIFO entries and the held status
       word keep one core period, as the specification derives.
     - Sign-off slack of the new bounds at every corner, and the arrival
       spread of each pointer at SS, TT and FF (check-spread), in runs r09
       and r10.
   * - F5
     - The README gave coverage, mutant, test-count and clock figures that
       no run record held, and its mutant figures (five survivors) did not
       match the bench's notes (six).
     - medium
     - Each run record carries the report lines behind its figures, and
       each README figure names its run. The mutant result is stated as
       the sign-off run gave it.
     - Records r09 and r10.

Two more faults came to light while F1 to F5 were closed, when the ring hop
was first timed flat across two instances.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - F6
     - The project's own view and clock checks extracted parasitics but
       never read them back, so the timer saw no wire. The Liberty views
       were written without the block's wires and compared with a block
       timed the same way, so they agreed with each other and not with the
       routed block. The flat ring hop then differed from the views by up
       to 474 ps, and the clock check read 167 ps of insertion at SS where
       the wires give about 250 ps.
     - high
     - Both checks read the extracted parasitics back as SPEF before they
       time, and the views are written from them.
     - check-views against the routed block, and flat-array, which times
       the hop flat and from the views and holds them within 10 ps, in
       runs r09 and r10.
   * - F7
     - The ring registers were placed with the ring node's logic, not next
       to their pins. ``ring_out_valid`` left its register about 90 um
       from its east pin, behind 28.7 fF of wire, where the plan has the
       path between abutted instances as two short wires.
     - medium
     - The placement holds the input registers and their clock gates in a
       region beside the west pins, and the output registers, their clock
       gate and the pin drivers in one beside the east pins.
     - ring-hop and flat-array in runs r09 and r10.

Review of release 1.0
---------------------

A fourth review read release 1.0 as the chip team receives it, from its run
records, constraints, floorplan and flow scripts, worst paths, layout picture
and notes, and repeated its whole sign-off from a clean checkout. The run
reproduced the release exactly. It found two faults of the block as handed
off, which release 1.1 closes, and one weakness that stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - G1
     - The die is 131.598 um wide, no whole number of the M5 (0.048 um),
       M7 (0.064 um) or M9 (0.080 um) pitch. In the array, copies 1 to 3
       have their north and south pins 0.030, 0.012 and 0.042 um off the
       M5 tracks that start at copy 0, and their M7 landings and M9 straps
       at other phases. The integration note asked the chip's router for a
       track pattern an instance, which a chip with one pattern a layer
       cannot give. On one pattern the trial route of release 1.0's
       abstract stops with 465 pins that have no access point.
     - high
     - The 1.1 outline, 129.600 x 200.340 um, is 15 x 8.64 um wide, the
       least common multiple of the site and the vertical pitches, and 742
       rows tall. Its M9 strap pitch (10.8 um) divides the width and its
       M8 straps reach both side edges. Release 1.0's outline stays
       buildable as a variant.
     - check-grid (every pin of four copies on the kit's tracks from the
       array's origin, M8 and M9 straps continuing across the seams, one
       M7 landing phase), which fails on release 1.0's abstract, and the
       trial chip route on one track pattern a layer, in runs r11 and r12.
   * - G2
     - The layout had no spare cells, so any late fix needed new base
       layers. One functional gap is already known, the missing guard past
       eight waiting builds and swaps in the bridge.
     - medium
     - Seven clusters of spare cells in the 1.1 layout (36 scan flops and
       128 gates, every input on a tie cell) at the register centroids of
       the four lanes, the sequencer, the bridge and the output side, sized
       for three changes of the guard's size, fixed in place.
     - check-spares, which fails on a spare taken off its tie and on one
       moved by a site, and the whole sign-off with the spares in, in runs
       r11 and r12.
   * - G3
     - Scan chains are stitched on a trial placement at density 0.6 and
       not reordered on the final one. The worst hold endpoints at FF are
       scan hops between lanes, which cost hold buffers and wire.
     - low
     - Closed in release 1.4, whose chains are stitched on the final
       placement before the tree. Releases 1.0 to 1.3 keep theirs, since
       they must rebuild as released.
     - Hold buffers on scan inputs in run r22 (release 1.3) against runs
       r23 and r24 (release 1.4), and the scan shift check of r24.

Review of release 1.1
---------------------

A fifth review read release 1.1 from its run records r11 to r13, the
outline and spare-cell scripts, the integration and release notes, the
layout picture and the worst paths, and ran nothing. It found one fault and
one weakness, which the 1.2 outline closes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - G4
     - The 1.1 outline, 129.600 x 200.340 um, is 1.5458 times as tall as
       it is wide, where the requirements ask for 1.5 at 54% starting
       utilization. The locked die area kept release 1.0's area, and on
       the 8.64 um grid that fixed the wrong height, 5.940 um above 1.5
       times the width.
     - high
     - The 1.2 outline, 129.600 x 194.400 um, is 15 x 8.64 um wide and 720
       rows tall, exactly 1.5, and a 1.08 um core margin starts it at
       54.22%. The locked goals hold its die area, width and height. The
       1.1 outline stays buildable only to rebuild its release.
     - Locked goals on die area, width and height in the 1.2 release run
       r15. check-floorplan on the aspect (1.5 within one row) and the
       starting utilization (53.5% to 54.5%), both fixed from the
       requirements, which fails on the 1.1 outline (aspect 1.5458,
       height 5.940 um off) in runs r14 and r16.
   * - G5
     - The worst static drop of release 1.1 was 2.28% on VSS (run r12),
       against 1.83% in release 1.0 (run r10), although its M9 straps were
       denser (10.8 against 11.52 um). No record said why. The chip's drop
       adds to the block's.
     - low
     - The drop sits at the group buffer, which reaches M8 only along the
       one or two M5 straps of each net that cross its M4 supply pins, as
       far as the nearest M5 to M8 stack of the net. With the M8 straps of
       a net 11.52 um apart from the die's lower edge, its farthest edge
       lay 5.8 um from a stack in 1.0, 8.8 um in 1.1 and 9.7 um in 1.2.
       The M9 pitch does not enter. The 1.2 outline sets the M8 straps of
       each net 5.76 um apart, and its drop fell from 1.69% to 1.05% on
       VDD and from 1.13% to 0.73% on VSS, with setup at +37.3 ps at SS
       and hold at +15.8 ps at FF (+27.9 ps and +13.6 ps before). The 1.1
       and 1.0 outlines keep their M8 straps so that they rebuild their
       releases.
     - Sign-off drop of the 1.2 layout in runs r14 and r15. The record of
       run r14 holds the place, the cause and the figures before and after.

The review also read the spare cells, the grid and seam check, the
one-pattern trial route and the rebuild of release 1.0, and found them
sound. The project's pending row on the cells limit had read the locked
ceiling as the planned size. Sign-off holds the synthesized cells to at
most 1.5 times the locked ``cells``, which is set at twice the planned size
because synthesis settings alone move the count by half, so the row is
dropped.

Review of the 1.2 outline plan
------------------------------

A sixth review read the plan's floorplan and power sections with the 1.2
outline, the locked 1.2 goals and the 1.1 floorplan and power scripts, and
recomputed their arithmetic for a 1.08 um margin. No flow was run. Its
three findings are all low.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - H1
     - The floorplan script rounded the survivor macros' y down to a
       2.16 um grid. With a 1.08 um margin that puts them at 17.28 um, and
       the 33 ring pins of each side, centred below them, at a 0.384 um
       pitch from 13.164 down to 0.876 um, with ``ring_in_data[0]`` and
       ``ring_out_data[0]`` 0.204 um below the first row.
     - low
     - The survivor macros' y is the core's lower edge plus the 17.28 um
       south band, rounded up to the 2.16 um grid from the die's origin,
       19.44 um in all three outlines. Every ring pin must lie within the
       core's height. The 1.2 ring pins run from 1.932 to 14.220 um.
     - The ring-pin rule of check-floorplan, which fails on a copy of the
       placed design with ``ring_in_data[0]`` and ``ring_out_data[0]``
       below the first row, in the self-tests of run r15, and passes on
       the 1.2 layout in runs r14 and r15.
   * - H2
     - The power grid counts strap offsets from the core's edge, and the
       1.1 offsets assumed a 2.16 um margin. A 1.08 um margin is 13.5 M9
       pitches and 16.875 M7 pitches, so the M9 straps and the M7 landings
       would leave the die's tracks. Every copy moves alike, so the
       comparison of copies across the seams would not see it.
     - low
     - Each outline file sets the core margin and gives the strap offsets
       from the die's origin, and the flow subtracts the margin. The grid
       check holds every M9 strap centre and every M7 landing to the die's
       own tracks. The 1.2 abstract has its 24 M9 straps on track.
     - check-grid on the die's tracks, which fails on the 1.1 abstract
       with its M9 straps moved half a pitch (0.040 um) and on one with
       its M7 landings moved half a pitch (0.032 um), in the self-tests of
       run r15, and passes on the 1.2 and 1.1 abstracts in runs r15 and
       r16.
   * - H3
     - The plan gave the west column as 136 um with channels. That is the
       three macros alone (42 + 46.8 + 46.8 = 135.6 um). With the two
       4.32 um channels between them the column is 144.24 um, and
       148.56 um with the channel beneath.
     - low
     - The specification derives the column's height with its channels and
       the core height free below it, 43.656 um in 1.2 (47.42 um in 1.1).
     - The specification, section Outline 1.2.

Review of release 1.2
---------------------

A review read release 1.2 from what landed (runs r14 to r17, the
outline's derivation, the floorplan and grid checks with their self-tests,
the integration and release notes, the layout picture and the worst paths),
without running anything. It found no fault that needs work before the next
release. The weak points that stay listed are the macro paths, which rest
on typical-only views, the DRC deck's draw of windows, the scan chains that
are not reordered on the final placement (G3), and the 0.81 um margin,
which was not built.

Review of the 1.3 change plan
-----------------------------

A review read the plan's release 1.3 change against release 1.2's
sequencer, ring bridge, status handshake and ring node, the interface
note's commands, status and resets, the spare cells and the sign-off
configuration, without a flow run. The guard's function held in every case
worked: the full detect with a push and a pop in one cycle, a drop beside a
real completion, the stale counts after a ring reset, the sticky bit
against the handshake, the resets, a clear next to a drop and the reply
multiplexer. At full the tail slot is the head's slot, so a drop must also
block the swap-bit write, as the RTL patch does.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - J1
     - ``ring_out_data[8]`` is registered by the east edge and the only
       ``ring_clk`` spare flip-flops are in the bridge cluster in the
       north-west. The bit's net would run about 190 um, where an x1 spare
       output reaches the 320 ps slew limit at SS near 125 um, and no cell
       may be added to buffer it.
     - high
     - The bit runs through OR2x2 spares of the lane 2 and lane 3 clusters,
       each with its second input on its tie, to the AO21 of the output
       cluster. The pieces are 93.5, 77.7, 52.2 and 67.5 um, and the worst
       slew on them is 202 ps at SS.
     - The electrical and slack checks of run r19 at every corner and in
       both modes, and the slew of every changed net in the change's log
       (runs r18 and r19).
   * - J2
     - The layout scripts, constraints and Makefile are not frozen. An edit
       that moves one repair buffer of release 1.2 still passes 1.2's
       rebuilt check and 1.3's frozen check against the same changed
       start, and 1.3's masks would no longer match the made base layers.
     - medium
     - The change's stage first holds the rebuilt release 1.2 netlist, DEF
       and GDS to run r15's SHA-256 (``eco/release_1_2.sha256``) and stops
       otherwise.
     - check-start in runs r18 and r19, whose self-test fails on a copy of
       the DEF with one cell a site further east.
   * - J3
     - The spare-cell check fails any spare that is untied or drives a
       load, so a correct 1.3 layout always fails it.
     - medium
     - The check takes the spare map and holds the used spares to it pin by
       pin, and the others to the 1.2 rule.
     - check-spares on the 1.3 layout in runs r18 and r19, whose self-tests
       fail on an unlisted spare that reads a map net or drives a moved
       pin.
   * - J4
     - The only qualified entry for the status word names
       ``u_ring_bridge.u_status.held_q``. The new bit runs from a spare
       flip-flop on ``clk`` to one on ``ring_clk``, so the crossings check
       would fail.
     - low
     - A qualified entry names ``spare_bridge_0`` to ``spare_bridge_5``.
       The copy's hold-or-load select is the destination clock gate's
       enable, which follows from the request synchronizer.
     - The crossings check of runs r18 and r19 (one crossing under
       ``qualified/spare_bridge_0``).
   * - J5
     - A frozen pending list that admits any row would let a failure of
       the frozen release 1.2, such as its rebuilt check, land as an open
       item.
     - low
     - The frozen list admits only the 1.1 outline's own row, rows of
       ``trellis_optimizer-1_3`` and own rows named ``eco_1_3_*``. No
       pending row of release 1.3 is listed.
     - The lock check in CI and in run r19.

Review of release 1.3
---------------------

A review read release 1.3 from what landed (runs r18 to r21, the spare map,
the change's log, its sign-off configuration, the notes, the layout picture
and the worst paths), without running anything, and found no fault that
needs work before the next release. J1 to J5 stay closed with their runs.
The weak points that stay listed are the guard's tests, which time a ninth
command against a leaving swap and not against a finishing build, a mutant
draw with another seed that misses the bar over all modules, the
typical-only macro views, and the scan chains stitched on a trial placement
(G3), whose two worst hold paths at SS and TT end on scan inputs.

Review of the 1.4 recovery plan
-------------------------------

A review read the plan's release 1.4 against release 1.2's RTL with the
macro wrappers and models, the guard's patch, the flow's setup, scan and
tree stages, the sign-off configurations, runs r12, r15, r18 and r19 and the
macros' Liberty, without a flow run. The gated macros kept every result,
cycle and port in each case worked: each model changes ``rd_out`` and its
memory only with its enable high, the register file's read beside a write
of the same row keeps the old contents with separate gates, ``scan_en``
opens every gate, and resets, builds while groups stream and ring writes
ahead of builder reads take their enables from release 1.3's logic.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - K1
     - ``clock_gate``'s ICGx1 into a 25 fF macro clock pin gives about
       357 ps of slew at SS, over the 320 ps limit, and the flow keeps gate
       cells out of repair. As an ordinary sink the macro pins would land
       near 434 ps, past the 350 ps insertion cap.
     - high
     - The macro gates are a wrapper of their own on ICGx4, placed beside
       the pin, driving it alone on an unbuffered net, balanced behind the
       gate by the tree builder, each enable timed against the gate's own
       clock.
     - Sign-off's electrical, slack (gating) and clocks checks of runs r23
       and r24 at every corner, and the own insertion and skew check with
       the seven macro clock pins among its sinks.
   * - K2
     - The hold margin and the chain stitching sit in the shared setup and
       scan stage, so changing them for release 1.4 would change release
       1.2's rebuilt database, and 1.3's start check and the 1.1 and 1.0
       rebuilds would fail.
     - medium
     - Every 1.4 step that differs is a stage or setting that only the 1.4
       build reads. The shared stage scripts are unchanged.
     - Release 1.3's release run r25 (start check against r15, at
       ``d60770f``, which differs from release 1.4's commit only in a
       setting that release 1.3 reads with the same value), and release
       1.2's sign-off r26 and the rebuilds of 1.1 and 1.0 in run r27, both
       from release 1.4's commit.
   * - K3
     - The threshold-voltage stage accepts any move that keeps setup at SS
       and hold at FF. A whole tree level moved to RVT passes both and can
       take the insertion toward 380 ps.
     - medium
     - Clock-network cells (every cell that drives a net reaching a flop
       or macro clock pin) and clock gates stay out of the stage.
     - The own insertion and skew check on the final layout of runs r23
       and r24, and the stage's log of moves by kind, which has no clock
       cell.
   * - K4
     - The plan set the leakage target against 1.9 mW, which holds the
       macros' 0.77 mW.
     - low
     - The baseline is the standard cells' leakage from release 1.3's
       instance table with the macros left out, 0.995 mW, so the limit is
       0.597 mW.
     - The baseline run r22 and the recovery check of runs r23 and r24.

G3 is closed in release 1.4, whose chains are stitched on the final
placement. Releases 1.0 to 1.3 keep their trial-placement chains, since
they must rebuild as released.

Review of release 1.4
---------------------

A reader went through the requirements, the plan and what landed for
release 1.4 (runs r22 to r27, the gates' patch, the 1.4 stages and settings,
its configuration, the documents, the layout picture and the worst paths by
mode), with no flow run. K1 to K4 and G3 are closed with their runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - L1
     - Release 1.3's run r25 was made at ``d60770f``, one commit before
       release 1.4's, so it was not a run from the release commit.
     - low
     - Every older release's run of the next release is made at that
       release's commit.
     - Release 1.5's runs r31 to r34, all at release 1.5's commit.
   * - L2
     - The tree stage's sizing-down step is taken back by the repair on
       every 1.4 layout and saves nothing, yet runs in every build.
     - low
     - Release 1.5's own tree stage leaves it out. Release 1.4's stage
       stays, so that 1.4 rebuilds.
     - The tree stage's log in runs r29 and r30, which has no such step.
   * - L3
     - The README's command table declares six columns in its rule line
       for a two-column header.
     - low
     - Fixed with release 1.5's documents.
     - The README of release 1.5.

Review of the 1.5 speed-grade plan
----------------------------------

A reader went through the plan's release 1.5, the proposed grade limits, a
draft configuration, release 1.4's patches, the locked testbench and the
guard's test patch, the constraints, the configurations, the own checks and
runs r09, r12, r15 and r22 to r24, with no flow run. The ACS recursion, the
crossing spreads against a 500 ps bound, the FIFO at five core cycles a ring
cycle, the reset lengths, the macro read data and the gates' enables were
worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - M1
     - The guard's steps wait for ring edges 4 and then 5 core edges
       apart. At exactly 1.000 ns against 5 ns every spacing is 5, so the
       swap run hangs until the watchdog stops it.
     - high
     - ``eco/grade_tb.patch``, after the guard's test patch, calibrates on
       the spacings that occur at the run's clocks and changes no check.
       An exact ratio covers one ring phase a seed (tb/README.rst).
     - The swap run failed on the watchdog at 1.000 ns before the patch.
       The bench's four guard runs, coverage and mutants on 1.5's copy at
       1.000 ns in runs r29 and r30, and gate simulation in both.
   * - M2
     - A draft configuration took the shared modes, whose constraints create
       ``clk`` at 1.111 ns, and the root design description of release
       1.2's RTL.
     - high
     - ``signoff/release_1_5/trellis_optimizer.grade_1000.toml``, run as
       ``trellis_optimizer-1_5``, includes the grade limits, the 1.2
       outline and modes of its own at 1.000 ns, and names 1.5's patched
       copy.
     - The lock and sdc checks of runs r29 and r30. The sdc check failed on
       a copy of the configuration with the 900 MHz modes (run r29).
   * - M3
     - A clock plusarg of the testbench's own would fail the bench's clock
       item and leave the reset sweep on 1.111 ns.
     - medium
     - No clock patch. 1.5's copy of the design description gives ``clk``
       1.000 ns.
     - The bench's clock item in runs r29 and r30.
   * - M4
     - Budgets of 400 and 500 ps would relax the requirements' absolute
       445 ps and 555 ps.
     - medium
     - The grade limits keep 445 ps and 555 ps, and release 1.5's
       constraints set them.
     - The sdc check of runs r29 and r30.
   * - M5
     - The quantizer and distortion stages start about 70 ps short and no
       stage can be added, since the traceback pad is zero.
     - medium
     - The trial decided it. Synthesized to 1.000 ns, release 1.4's RTL
       closes through the global route with no failing class at 29.1% SLVT,
       so release 1.5 has no RTL change. The specification's latency table
       no longer shows a pad before the traceback.
     - Run r28, and the SLVT check of runs r29 and r30.

Review of release 1.5
---------------------

A reader went through the requirements, the plan and what landed for
release 1.5 (runs r28 to r34, the test patch for the grade, the grade's
constraints and configuration, its own stages, the README, the
specification's section on 1.5, the release and integration notes, the
layout picture and the worst paths by mode), running only the lock on a
copy. M1 to M5 and L1 to L3 were found closed with their runs. None of the
faults below needs a new layout of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - N1
     - The README had grown a seven-column table of six releases with the
       build commands of each, so a chip integrator had to dig for the
       part to take and its figures.
     - medium
     - The README's one table gives the targets against releases 1.5 and
       1.4 with each figure's run, and one line for each older release
       with its commit, run and rebuild. The older releases' figures moved
       to the release notes.
     - The README at the job's final commit.
   * - N2
     - Release 1.5's streaming-window power was not measured, although the
       chip's grid and thermal budget take the peak.
     - medium
     - ``make RELEASE=1_5 signoff-window`` holds the built views to run
       r29's SHA-256 and runs the power check over the window at
       1.000 ns: 41.23 mW, against 37.48 mW for release 1.4. The figure is
       in the README and the integration note.
     - Run r37.
   * - N3
     - CI placed the 1.2 and 1.0 outlines, so a change that broke release
       1.5's flow could land unseen.
     - low
     - CI takes release 1.5 through synthesis at 1.000 ns, placement and
       chain stitching, equivalence of the placed netlist to the patched
       copy, the early sign-off and the floorplan check, in place of the
       1.0 outline's placement. An open ground passed CI's placement of
       releases 1.2 and 1.5, so the floorplan check now holds every supply
       pin to VDD or VSS.
     - Run r36, with CI's time and four broken inputs, each of which now
       fails it.
   * - N4
     - Run r29's table set sign-off's macro total beside the instance
       table's sum, and run r28 said that two macro gates' enables had no
       timed path within 2 ns.
     - low
     - Both of r29's macro rows are on one basis. The two enables were the
       rate table's, which the class pattern missed, and r28 now names all
       seven with their start points and slack. The pattern takes all seven.
     - Runs r28 and r29 as corrected, and run r35, which rebuilt the
       trial and ran the enable report on it.
   * - N5
     - The hold margin stayed at 10 ps against a measured gap of 3.3 ps,
       the setup repair on the global route resized 25,928 cells for one
       2.3 ps end, and the calibration's failure message still names
       spacings 4 and 5.
     - low
     - None on the signed-off part, since every check passes and a change
       lays out the released views again. A later 1.5 layout takes its
       hold margin from the measured gap.
     - The README's open items.

Review of the release 1.6 status bridge
---------------------------------------

A reader with no part in the change went through the requirements, the
interface note's sections Status, Resets and Command queue guard, the
specification's section Clocks, resets and crossings, the RTL patch of
release 1.6 and the crossing entries. The cases were worked edge by edge at
900 MHz and 1,000 MHz with one edge of metastability at each synchronizer:
each reset alone while idle, during a build, with a swap waiting behind an
open group and with a command in the FIFO, both resets overlapping in
either order and in close succession, first and last commands around each
reset, the 25 ns minimum against the handshakes' reset order, the stale
completions, and power-up with both resets low. A simulation of the patched
top with a synchronizer model that can miss an edge checked about 80,000
replies a run over nine reset patterns at both clocks with no error.
Metastable data, netlists, scan and chained instances were not checked.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (or reason for none)
     - Covering test or run
   * - P1
     - A group is left open, a swap and seven builds fill the queue, and a
       ring reset of 25 ns follows. A swap accepted at E + 3 reaches the
       full queue and is dropped, but its drop report is counted off as
       the completion of the old swap, so ``swap_pending`` stays set for
       as long as the group stays open (about 650 ring cycles in the
       reader's run, with no bound).
     - medium
     - The sequencer marks a report that stands for a drop, and the bridge
       counts it as a completion and never as a stale one. Every drop
       reported after the counts are cleared belongs to a command accepted
       after the reset.
     - The status steps' drop steps (tb/README.rst) and run r39.
   * - P2
     - The specification said that both toggles of every handshake are
       bounded to 555 ps, but the constraints bound only the state
       handshake's.
     - low
     - The specification now says that the counts handshake's toggles keep
       the general bound of one core period. A single toggle bit has no
       order to keep, and the shared constraints would name cells that the
       older releases lack.
     - The specification, section Crossings.

Checked and found sound
-----------------------

The reviews also recomputed the following and found no fault:

- macro area (4,770 um2) and memory fits (group buffer 54 of 64 rows,
  probability store 192 of 256, rate rows 468 of 512 bits)
- port occupancy of each macro at four lanes, and the survivor ping-pong
- throughput of 200 M against 155.5 M groups/s for the array
- the 16-bit survivor record and the end-of-block track
- the header and output field widths
- the drain rate of the bridge FIFO
- the latency count, within the limit of 53 cycles for 10 to 14 pipeline
  stages
- the ACS in one cycle in LVT or SLVT (about 0.84 ns in LVT and 1.09 ns in
  RVT, both estimates)
- rate-row tracks (468 of about 3,400 on M4 and M6 along the rate tables)
- scan shift at 100 MHz and the SLVT cap
