Interface
=========

The block ``trellis_optimizer`` takes groups of four 4x4 blocks from the
quantizer on its north edge and sends the chosen levels, each block's
end-of-block position and its RD cost to the token packer on its south
edge. Token probabilities arrive over a register ring that enters on the
west edge and leaves on the east edge. This note gives what is seen at the
ports, fully enough to verify the block from. The arithmetic that turns a
group into a result is in the specification, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 900 MHz (1,000 MHz in release 1.5 and the 1,000 MHz part of release 1.6)
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring reset, active low
   * - ``qz_valid``
     - in
     - 1
     - north
     - ``clk``
     - input beat present
   * - ``qz_first``
     - in
     - 1
     - north
     - ``clk``
     - first beat of a group (header beat 0)
   * - ``qz_last``
     - in
     - 1
     - north
     - ``clk``
     - last beat of a group (coefficient beat 15)
   * - ``qz_data``
     - in
     - 64
     - north
     - ``clk``
     - header or coefficient beat
   * - ``tp_valid``
     - out
     - 1
     - south
     - ``clk``
     - output beat present
   * - ``tp_first``
     - out
     - 1
     - south
     - ``clk``
     - first beat of a result (result header beat 0)
   * - ``tp_last``
     - out
     - 1
     - south
     - ``clk``
     - last beat of a result (level beat 15)
   * - ``tp_data``
     - out
     - 64
     - south
     - ``clk``
     - result beat
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - ``ring_clk``
     - ring word present
   * - ``ring_in_data``
     - in
     - 32
     - west
     - ``ring_clk``
     - ring word from the previous instance
   * - ``ring_out_valid``
     - out
     - 1
     - east
     - ``ring_clk``
     - ring word present
   * - ``ring_out_data``
     - out
     - 32
     - east
     - ``ring_clk``
     - ring word to the next instance
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - north
     -
     - scan chain inputs (chains 0 to 6 core, chain 7 ring)
   * - ``scan_out``
     - out
     - 8
     - south
     -
     - scan chain outputs, tied low in the RTL

All ports sample or change on the rising edge of their clock. There is no
backpressure on either stream. ``qz_first``, ``qz_last`` and ``qz_data``
are ignored when ``qz_valid`` is 0, and ``tp_first``, ``tp_last`` and
``tp_data`` are 0 when ``tp_valid`` is 0. ``ring_in_data`` is ignored when
``ring_in_valid`` is 0, and ``ring_out_data`` is 0 when ``ring_out_valid``
is 0.

Input group
-----------

A group is 18 beats: two header beats, then sixteen coefficient beats in
scan order. ``qz_first`` is 1 on header beat 0 only and ``qz_last`` on
coefficient beat 15 only. Beats of one group may have idle cycles between
them. The block accepts back-to-back groups, one every 18 cycles.

Header beat 0 (``qz_first`` = 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [10:0]
     - ``dc_step``
     - quantizer step q at position 0, unsigned
   * - [15:11]
     - reserved
     - ignored
   * - [31:16]
     - ``dc_recip``
     - reciprocal at position 0, unsigned
   * - [47:32]
     - ``dc_round``
     - rounding term at position 0, unsigned
   * - [63:48]
     - ``mult``
     - distortion multiplier m, unsigned

Header beat 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [10:0]
     - ``ac_step``
     - quantizer step q at positions 1 to 15
   * - [15:11]
     - reserved
     - ignored
   * - [31:16]
     - ``ac_recip``
     - reciprocal at positions 1 to 15
   * - [47:32]
     - ``ac_round``
     - rounding term at positions 1 to 15
   * - [49:48]
     - ``plane``
     - plane type: 0 Y after Y2, 1 Y2, 2 chroma, 3 Y with DC
   * - [51:50]
     - ``ctx0``
     - first-token context of block 0
   * - [53:52]
     - ``ctx1``
     - first-token context of block 1
   * - [55:54]
     - ``ctx2``
     - first-token context of block 2
   * - [57:56]
     - ``ctx3``
     - first-token context of block 3
   * - [63:58]
     - reserved
     - ignored

A context of 3 is taken as 2.

Coefficient beat i (i = 0 to 15, in scan order) carries the signed 16-bit
coefficient of scan position i for block k in bits [16k+15:16k]. For plane
type 0 the coefficient at position 0 is ignored.

Group framing
-------------

The block counts beats from each beat that has ``qz_first`` = 1. A group is
well formed when its beat 0 has ``qz_first`` = 1 and ``qz_last`` = 0, beats
1 to 16 have both flags 0, and beat 17 has ``qz_last`` = 1 and
``qz_first`` = 0. Only a well-formed group gives a result. Every other
sequence is dropped, with the result below, and sets the sticky status bit
``malformed``. Where a beat fits two rows below, the first row decides
(beat 17 with ``qz_first`` = 1 opens a new group).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a valid beat with ``qz_first`` = 0 while no group is open
     - the beat is ignored, ``malformed`` is set
   * - a valid beat with ``qz_first`` = 1 while a group is open
     - the open group is dropped, ``malformed`` is set, and the beat opens a
       new group, which is dropped at once when ``qz_last`` is also 1
   * - ``qz_last`` = 1 on beats 0 to 16
     - the group is dropped, ``malformed`` is set, no group is open
   * - beat 17 with ``qz_last`` = 0
     - the group is dropped, ``malformed`` is set, no group is open
   * - ``qz_first`` and ``qz_last`` both 1
     - the beat opens a group that is dropped at once, ``malformed`` is set
   * - a well-formed group whose beat 0 finds the current rate-table half
       not valid
     - the group is dropped, the sticky status bit ``no_table`` is set

A dropped group never disturbs the results of other groups.

Output result
-------------

A result is 18 beats on consecutive cycles: two header beats, then sixteen
level beats in scan order. ``tp_first`` is 1 on header beat 0 and
``tp_last`` on level beat 15. Results leave in the order in which their
groups arrived.

Result header beat 0 holds blocks 0 and 1, beat 1 blocks 2 and 3. Block k
uses bits [32j+31:32j] of its beat, with j = k mod 2:

.. list-table::
   :header-rows: 1

   * - Bits (within the 32-bit half)
     - Field
     - Use
   * - [4:0]
     - ``eob``
     - end-of-block position, 0 to 16 (16 when no end of block is coded)
   * - [28:5]
     - ``cost``
     - RD cost, unsigned, saturated at 2^24 - 1
   * - [31:29]
     - zero
     -

Level beat i carries the signed 12-bit level of scan position i for block
k in bits [12k+11:12k], two's complement. Bits [63:48] are zero. A level at
a position at or after ``eob`` is 0, and for plane type 0 the level at
position 0 is 0.

Timing of a result
------------------

Let edge 0 be the ``clk`` edge that samples the last input beat of a
well-formed group. The result's last beat (``tp_last`` = 1) is driven after
edge ``LATENCY`` - 1 and sampled by the packer at edge ``LATENCY``, where

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - latency from last input beat to last output beat
     - 49 cycles, the same for every group (limit 53)
   * - group rate, four lanes
     - one group every 18 cycles
   * - lane rate
     - one block per lane every 18 cycles


Ring
----

The ring is a chain of the four instances. Each instance captures
``ring_in_*`` in a register next to its west edge and drives ``ring_out_*``
from a register next to its east edge, so a word sampled at ``ring_clk``
edge n leaves on ``ring_out_*`` after edge n + 1. Every word is forwarded,
changed only by a status read addressed to this instance. Writes and
commands are broadcast: every instance acts on them and passes them on.

Ring words
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits [31:30]
     - Kind
     - Fields
   * - 00
     - probability write
     - [29:22] row, [21:20] piece, [19:16] zero, [15:0] data
   * - 01
     - command
     - [2:0] code, [29:3] zero
   * - 10
     - status read
     - [29:26] hop count, [25:0] zero
   * - 11
     - status reply
     - [29:26] zero, [25:0] status

Probability store rows
~~~~~~~~~~~~~~~~~~~~~~

The probability store holds 256 rows of 64 bits. The row of plane type p,
band b (0 to 7), context s (0 to 2) and part h is
``64p + 8b + 2s + h``. Part 0 holds probabilities 0 to 7 of that plane,
band and context in bytes 0 to 7 (byte n in bits [8n+7:8n]), and part 1
holds probabilities 8 to 10 in bytes 0 to 2. Bytes 3 to 7 of part 1 and the
rows with s = 3 are not read by the builder.

A probability write carries 16 bits of a row, piece n being bits
[16n+15:16n]. Pieces 0 to 2 are held in a staging register. Piece 3 writes
the whole row named in its own word, from its own data and the last pieces
0, 1 and 2 received since the core reset (zero before any). So a row is
written by four words, pieces 0, 1, 2 and 3 in that order.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Action
   * - 1
     - build
     - build the rate table from the probability store into the next-frame
       half
   * - 2
     - swap
     - make the next-frame half current
   * - 3
     - clear
     - clear the sticky status bits ``malformed``, ``no_table`` and, from
       release 1.3, ``command_overflow``
   * - 0, 4 to 7
     - none
     - no action; the word is forwarded

Commands are taken in the order received and never stall the bridge. A
clear acts at once. A build or swap that must wait is held until it can
act, and a later build waits behind an earlier swap. The queue holds eight
builds and swaps. Release 1.2 does not guard against a ninth, so with it
software sends a new build or swap only while fewer than eight of its
commands are pending. Release 1.3 drops a ninth as the next section
describes. A build starts once no group in
flight reads the next-frame half, and runs in the rate tables' free cycles
(two of every 18 while groups stream, every cycle otherwise). A swap waits
for any earlier build to finish. It then takes effect at once if no group
is open, otherwise at the edge that samples the open group's last beat,
well formed or not. Every group whose beat 0 is sampled after that edge
uses the new current half, and every earlier group keeps the half that it
latched at its beat 0. A swap exchanges the halves and their valid bits.
A beat 0 sampled at the edge at which an idle swap would take effect opens
its group first, so the swap waits for that group's last beat. A first
beat that drops the open group counts as that group's last beat. The swap
takes effect at that edge, and the group that the beat opens keeps the half
from before the swap.

A ring write to a probability row during a build may or may not be seen by
that build, so the order is free. Software finishes its writes before it
sends a build.

Command queue guard (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A build or swap reaches the sequencer in one ``clk`` cycle, the cycle in
which the bridge hands it over. A build, swap or clear sampled at
``ring_clk`` edge n is handed over in the cycle that starts at the third
``clk`` edge after ``ring_clk`` edge n + 1, or the fourth when the first
synchronizer flop misses the change. It is dropped when eight builds and swaps
wait in that cycle and none leaves the queue in the same cycle. A build
leaves the queue in the cycle in which it finishes, and a swap in the cycle
in which it takes effect. A command that arrives in the cycle in which one
leaves is accepted, and eight wait after that cycle. An accepted command
joins the queue at the edge that ends its arrival cycle and can act from
the next cycle, so a swap that arrives with nothing waiting and no group
open takes effect one cycle after its arrival. A dropped command
changes neither the tables, the halves nor the queue, and the commands
after it are taken as usual.

A drop sets the sticky status bit ``command_overflow`` (bit 8) at the
``clk`` edge that ends its cycle. It is also reported to the ring side as a
completion of its kind one cycle later, as a build that finished or a swap
that took effect would be. So the pending bits clear once every accepted
command has acted and every dropped one has been dropped.

.. list-table::
   :header-rows: 1

   * - In the cycle of a ninth build or swap
     - Outcome
   * - a build finishes or a swap takes effect
     - the command is accepted
   * - the report of a command that left in the cycle before
     - both are reported, the drop one cycle after the other. A drop needs
       a cycle in which none leaves, so its report never shares a cycle
       with another completion report.
   * - a clear
     - cannot occur, because the sequencer receives at most one command a
       cycle
   * - core reset or ring reset
     - cannot occur, because no command reaches the sequencer while either
       reset acts on the bridge

A clear clears ``command_overflow`` at the edge that ends its cycle, and a
drop in any later cycle sets it again. The core reset clears the bit and
empties the queue. The ring reset alone leaves the bit and the queue as
they are. Completions of commands that the sequencer took before a ring
reset, drops included, are not counted against commands accepted after
it. A command accepted after a ring reset that finds the queue still full
of commands taken before it is dropped and reported like any other drop,
so its pending bit clears while those commands wait (release 1.6). In
release 1.2 a ninth build or swap overwrites the swap bit of the
queue's head, so the head can act as the wrong kind and what later
commands do is not defined.

Status
~~~~~~

A status read with hop count 0 is answered by the first instance that it
reaches: that instance replaces it with a status reply. An instance that
sees a hop count above 0 forwards the word with the count less one. So hop
count n reads instance n along the ring. Replies pass through unchanged.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``build_pending``
     - a build command was accepted and has not finished
   * - 1
     - ``swap_pending``
     - a swap command was accepted and has not taken effect
   * - 2
     - ``current_half``
     - the half that new groups use
   * - 3
     - ``current_valid``
     - the current half holds a complete table
   * - 4
     - ``next_valid``
     - the next-frame half holds a complete table
   * - 5
     - ``malformed``
     - a malformed input sequence was dropped (sticky)
   * - 6
     - ``no_table``
     - a group was dropped because the current half was not valid (sticky)
   * - 7
     - ``core_reset``
     - the core is in reset, as seen from the ring side. In the reply to a
       read sampled at ``ring_clk`` edge n, it shows ``rst_n`` as sampled
       at edge n - 1, and either value when that sample falls on a change
       of ``rst_n``.
   * - 8
     - ``command_overflow``
     - a build or swap was dropped because eight were waiting (sticky,
       release 1.3; zero in release 1.2)
   * - [25:9]
     - zero
     -

The pending bits are set in the ring cycle that accepts the command, so a
status read in the next ring cycle shows them. They clear when the core
reports completion. A pending bit clears at most 40 ``ring_clk`` cycles
after its build finishes, its swap takes effect or it is dropped. Bits 2 to
6, and bit 8 from release 1.3, are copied from the core and are at most 40
``ring_clk`` cycles old, counted from the ``clk`` edge that samples the
input beat, or ends the cycle in which the command acts, that changes them.

Resets
------

Each reset input is synchronized into both clock domains by two flip-flops
and then acts as a synchronous reset. Each reset must be held low for at
least 25 ns (five ``ring_clk`` periods) with both clocks running. That
length lets the slower domain sample it twice and the bridge between the
domains clear on both sides.

Core reset (``rst_n``) alone:

- drops every group in flight and any open group, and ends a build;
- selects half 0 as current and marks both halves not valid, so a build
  and a swap are needed before groups give results again;
- clears the staging register and the sticky status bits, ``command_overflow``
  included;
- keeps the contents of the probability store and the rate tables;
- drives ``tp_valid`` low from the second ``clk`` edge after the first
  edge that samples ``rst_n`` low, until after the reset ends;
- on the ring side, clears the pending bits and drops probability writes
  and commands while the reset lasts, and sets ``core_reset`` in status
  replies; ring words are still forwarded.

Ring reset (``ring_rst_n``) alone:

- drops ring words and drives ``ring_out_valid`` low from the second
  ``ring_clk`` edge after the first edge that samples ``ring_rst_n`` low,
  until after the reset ends;
- clears the pending bits and the bridge's FIFO on both sides (commands
  and probability writes not yet taken by the core are lost);
- leaves the stream, the current half, a running build, the command queue
  and ``command_overflow`` alone. The core's state keeps reaching the ring
  side through the reset.

First access after a reset. For the core, let E be the first ``clk`` edge
that samples ``rst_n`` high. An input beat sampled at edge E + 2 or later is
accepted; beats sampled earlier are ignored. For the ring, let E be the
first ``ring_clk`` edge that samples ``ring_rst_n`` high. A ring word
sampled at edge E + 2 or later is forwarded and acted on; earlier words are
dropped. Probability writes and commands also need the core out of reset:
a write or command is acted on when it is sampled at the second
``ring_clk`` edge after the first ``ring_clk`` edge that samples ``rst_n``
high, or later.

Both resets together behave as each alone, and the block is ready once the
later of the two has ended as above.

Status replies across a reset (release 1.6). Every reply shows a pending
bit only for a build or swap that was accepted and has not acted, and bits
2 to 6 and 8 show the core's state within the 40 ``ring_clk`` cycles of
section Status.

.. list-table::
   :header-rows: 1

   * - Reply to a read sampled
     - Core reset alone
     - Ring reset alone
   * - before the reset acts on the ring side
     - the pending bits of commands accepted before the reset, including
       those that the reset drops; bits 2 to 6 and 8 as the core holds
       them, zero once the core is in reset
     - as before the reset
   * - while the reset acts on the ring side
     - ``core_reset`` set and every other bit zero
     - no reply, since ring words are dropped
   * - after the reset
     - the pending bits of commands accepted since; bits 2 to 6 and 8 as
       the core holds them
     - the same, from the read sampled at edge E + 2 on, which shows the
       core's state as it was before the reset unless the stream changed it

For a core reset, the reset acts on the ring side from the reply that
first shows ``core_reset``. For a ring reset, the last reply before it is
the one to the read sampled at the edge that first samples ``ring_rst_n``
low. Releases 1.2 to 1.5 differ here, as the release notes give.

Macro clocks (release 1.4)
--------------------------

In release 1.4 each macro clock pin is gated, so a macro is clocked only in
the cycles in which one of its ports is enabled. Ports, results, cycle
counts and status are those of release 1.3, and no command or setting
changes. The block's power then follows the stream: an idle block saves
most of its macro clock power, and a block streaming at full rate saves
least. The gates open while ``scan_en`` is 1.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Each chain
holds the flip-flops of one clock domain. ``scan_in[n]`` enters chain n and
``scan_out[n]`` leaves it. Clock gates are open while ``scan_en`` is 1.
