Specification
=============

``trellis_optimizer`` chooses the quantized level of each coefficient of a
VP8 4x4 block by a rate-distortion trellis search. Groups of four blocks of
one plane type arrive from the quantizer on the north edge. Four lanes search
the four blocks in lockstep, in reverse scan order over three context states,
and the chosen levels, each block's end-of-block position and its RD cost
leave south to the token packer. Token probabilities arrive once a frame over
a register ring that crosses the block from west to east, and a builder turns
them into a table of token costs. The block runs at 900 MHz in the ASAP7 PDK
(1,000 MHz in release 1.5, section Release 1.5) and is placed four times side by side. The ports, the stream and ring
formats, the commands and the behaviour at reset are in the interface note.

Function
--------

A well-formed group gives one result of four blocks. Lane k searches block k
with the group's quantizer parameters and multiplier, the block's own
first-token context and the token costs of the group's plane type. A group
takes 18 cycles of the lanes, so the block accepts one group every 18 cycles,
and each result leaves 49 cycles after the last beat of its group (the
interface note, section Timing of a result). Results leave in arrival order.

The arithmetic below is exact. The reference model, the RTL and the
testbench compute the same integers, and no step depends on the order of
evaluation.

Arithmetic
----------

Per-position values
~~~~~~~~~~~~~~~~~~~

Let p be the plane type and f the first searched position, 1 for p = 0 and 0
otherwise. Positions f to 15 are searched. For p = 0 the coefficient at
position 0 is ignored and its level is 0.

At position 0 the quantizer values are ``dc_step``, ``dc_recip`` and
``dc_round``, and at positions 1 to 15 they are ``ac_step``, ``ac_recip`` and
``ac_round``. We write them q, recip and round. The multiplier m is ``mult``.
For a coefficient x the lane computes the following. All values are
unsigned unless marked.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Value
     - Definition
     - Range
   * - a
     - ``|x|``
     - 0 to 32768, 16 bits
   * - L
     - ``min(2047, ((a + round) * recip) >> 16)``
     - 11 bits, the product needs 33
   * - e(c)
     - ``a - c * q``, signed
     - 23 bits signed
   * - d(c)
     - ``min(2^24 - 1, (e*e*m + 2^15) >> 16)``
     - 24 bits
   * - R(c, s, i)
     - ``tok(token(c), s, band(i)) + (c != 0 ? 256 : 0) + extra(c)``
     - at most 16,367, 14 bits
   * - step(c, s, i)
     - ``min(2^24 - 1, R(c, s, i) + d(c))``
     - 24 bits
   * - Z(i)
     - sum of d(0) over positions i to 15
     - 29 bits, never saturated
   * - J(i, s)
     - path metric, below
     - 29 bits, never saturated

The product ``e*e*m`` can need 60 bits, but only the saturated d is used.
Whenever ``|e| >= 2^20`` and m is not 0, d saturates, so a lane can clamp e
there and keep a 40-bit square. The path metrics stay exact in 29 bits
because a path of 16 steps is at most ``16 * (2^24 - 1)`` and the
end-of-block option adds at most 8191 to that.

Candidates
~~~~~~~~~~

The candidates at a position are L and L - 1 when L is 1 or more, and 0 when
L is 2 or less:

.. list-table::
   :header-rows: 1

   * - L
     - Candidates
   * - 0
     - 0
   * - 1
     - 0, 1
   * - 2
     - 0, 1, 2
   * - 3 or more
     - L - 1, L

Tokens, bands and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level c
     - Token
     - Index in the rate row
     - Extra bits base
     - Extra-bit probabilities, MSB first
   * - (end of block)
     - EOB
     - 0
     -
     -
   * - 0
     - ZERO
     - 1
     -
     -
   * - 1
     - ONE
     - 2
     -
     -
   * - 2
     - TWO
     - 3
     -
     -
   * - 3
     - THREE
     - 4
     -
     -
   * - 4
     - FOUR
     - 5
     -
     -
   * - 5 to 6
     - CAT1
     - 6
     - 5
     - 159
   * - 7 to 10
     - CAT2
     - 7
     - 7
     - 165, 145
   * - 11 to 18
     - CAT3
     - 8
     - 11
     - 173, 148, 140
   * - 19 to 34
     - CAT4
     - 9
     - 19
     - 176, 155, 140, 135
   * - 35 to 66
     - CAT5
     - 10
     - 35
     - 180, 157, 141, 134, 130
   * - 67 to 2047
     - CAT6
     - 11
     - 67
     - 254, 254, 243, 230, 196, 177, 153, 140, 133, 130, 129

The context for the next position is the class of the level just chosen: 0
for c = 0, 1 for c = 1 and 2 for c of 2 or more. The band of scan positions 0
to 15 is 0, 1, 2, 3, 6, 4, 5, 6, 6, 6, 6, 6, 6, 6, 6, 7. The first band of a
plane is band(f), which is band 1 for p = 0 and band 0 otherwise, and only
position f has it.

Branch and token costs
~~~~~~~~~~~~~~~~~~~~~~

The cost of a branch is taken from a 255-entry table,
``C[P] = floor(0.5 - 256 * log2(P / 256))`` for P = 1 to 255, so C[1] = 2048,
C[128] = 256 and C[255] = 1. A probability of 0 is taken as 1. At a node of
probability P a 0 branch costs C[P] and a 1 branch costs C[256 - P].

The token tree is VP8's. Node n uses probability n of the plane, band and
context (``prob[p][b][s][n]``, n = 0 to 10):

.. list-table::
   :header-rows: 1

   * - Node
     - Branch 0
     - Branch 1
   * - 0
     - EOB
     - node 1
   * - 1
     - ZERO
     - node 2
   * - 2
     - ONE
     - node 3
   * - 3
     - node 4
     - node 6
   * - 4
     - TWO
     - node 5
   * - 5
     - THREE
     - FOUR
   * - 6
     - node 7
     - node 8
   * - 7
     - CAT1
     - CAT2
   * - 8
     - node 9
     - node 10
   * - 9
     - CAT3
     - CAT4
   * - 10
     - CAT5
     - CAT6

``tok(t, s, b)`` is the sum of the branch costs on the path of token t from
node 0, saturated at 8191 (13 bits). A path has up to seven branches, so the
sum can reach 14,336 before saturation. Context 0 at any band other than the
plane's first band can only follow a ZERO token, and VP8 codes no end of
block there. Its paths therefore start at node 1, and its EOB field is 0 and
never read.

``extra(c)`` codes ``v = c - base`` MSB first with the probabilities of the
token's row above, each 0 bit costing C[P] and each 1 bit C[256 - P]. It is 0
for tokens without extra bits and at most 7,920 (CAT6).

Search
~~~~~~

The search runs from position 15 down to f over the states s = 0, 1, 2,
starting from ``J(16, s) = 0``. At position i, J(i, s) is the least of these
options, taken in this order:

#. end of block, ``tok(EOB, s, band(i)) + Z(i)``, when it is allowed
#. each candidate c in increasing order, ``J(i + 1, class(c)) + step(c, s, i)``

A later option replaces the best only when it is strictly smaller, so ties go
to end of block, then to the smaller magnitude.

End of block at position i is allowed only when both of these hold:

- i = f, or s is not 0
- every rounded level L from position i to 15 is 2 or less.

The second rule exists because end of block sets those positions to 0, and 0
is not a candidate where L is 3 or more.

Every state carries the end-of-block position of its best path (its track).
The end-of-block option at i gives track i, a candidate c gives the track of
J(i + 1, class(c)), and J(16, s) has track 16.

Result
~~~~~~

Let s0 be the block's first-token context, with 3 taken as 2. The result is
``cost = min(2^24 - 1, J(f, s0))`` and ``eob`` = the track of J(f, s0), from
0 to 16 and at least 1 for p = 0. The levels follow the best path forward
from state s0 at position f. At each position i below eob the chosen
candidate c gives the level c, negative when x is negative, and the next
state is class(c). Positions at or after eob give 0, and position 0 of plane
type 0 gives 0.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Instance (module)
     - Function
     - Memory
   * - ``u_stream_input`` (``stream_input``)
     - port registers, beat count, framing errors, group buffer writes
     -
   * - ``u_group_buffer`` (``group_buffer``)
     - three slots of 18 rows, header rows then coefficients
     - ``fakeregfile_64x64`` through ``ram_1r1w_64x64``
   * - ``u_sequencer`` (``sequencer``)
     - fixed schedule from each group's last beat, table halves, commands,
       port grants for the macros
     -
   * - ``gen_lane[k].u_lane`` (``lane``)
     - quantize, distortion, rate selection, step costs, ACS over three
       states with the end-of-block track, zero suffix
     -
   * - ``u_rate_row`` (``rate_row``)
     - 468-bit register at the rate tables' pins, broadcast to the lanes
     -
   * - ``u_rate_table`` (``rate_table``)
     - 64 rows of 468 bits, two halves of 4 planes by 8 bands
     - two ``fakeram7_64x256`` through ``ram_1rw_64x256``
   * - ``u_rate_builder`` (``rate_builder``)
     - reads probabilities, sums branch costs, writes rows of the
       next-frame half
     -
   * - ``u_probability_store`` (``probability_store``)
     - 192 used rows of 64 bits
     - ``fakeram_256x64`` through ``ram_1rw_256x64``
   * - ``u_survivor_store`` (``survivor_store``)
     - ping-pong by pass parity, 16 rows a pass, 16 bits a lane
     - two ``fakeram7_128x64`` through ``ram_1rw_128x64``
   * - ``u_traceback[k]`` (``traceback``)
     - forward walk from s0, signed levels, zeros from eob on
     -
   * - ``u_stream_output`` (``stream_output``)
     - header and level beats, port registers
     -
   * - ``u_ring_node`` (``ring_node``)
     - ring registers at the pins, hop count, status replies
     -
   * - ``u_ring_bridge`` (``ring_bridge``)
     - ring-to-core FIFO, pending bits, staging register, status to the
       ring side
     -

Each macro is instantiated as ``u_macro`` inside its wrapper. The rate row
holds the 13-bit cost of token t in context s at bits
``[(12*s + t)*13 +: 13]``, 12 tokens by 3 contexts. It is addressed by
``{half, plane, band}``. The first rate macro holds bits [255:0] and the
second bits [467:256], with its upper 44 bits written as zero.

Survivor record
~~~~~~~~~~~~~~~

Each lane writes one 16-bit record a position, holding for each state the
best candidate other than end of block. The four lanes fill one 64-bit row.
End of block needs no bit because the track gives its position.

.. list-table::
   :header-rows: 1

   * - Format
     - Bits
     - Content
   * - 0 (L of 2 or less)
     - [15] = 0, [14] sign, [13:6] zero, [2s+1:2s]
     - level c (0, 1 or 2) chosen in state s
   * - 1 (L of 3 or more)
     - [15] = 1, [14] sign, [13:3] L, [2:0]
     - bit s is 1 for L and 0 for L - 1 in state s

The sign bit is 1 when x is negative. The traceback starts in state s0 at
position f. At each position below eob it decodes the record in the current
state, outputs the signed level and moves to the class of that level.

Schedule
~~~~~~~~

Each step is fixed relative to the edge that samples the group's last beat,
which we call edge 0. All four lanes run the same schedule, and plane type 0
keeps it even though it searches one position fewer. The lane as written
takes ``trellis_pkg::LANE_SURVIVOR_DELAY`` (9) cycles from a coefficient at
its input to that position's survivor record, which is 8 pipeline stages and
the ACS, and ``trellis_pkg::LANE_RESULT_DELAY`` (25) cycles from ``start`` to
its result.

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - last beat in the port register
     - 0
   * - last beat written to the group buffer
     - 1
   * - header rows read
     - 1, 2
   * - coefficient rows read, position 15 down to 0
     - 3 to 18
   * - rate rows read, position 15 down to 0
     - 8 to 23
   * - lane pipeline for position 15
     - 4 to 11
   * - ACS, position 15 down to 0
     - 12 to 27
   * - survivor records written
     - 13 to 28
   * - result header beats in ``tp_*``
     - 31, 32
   * - traceback reads, position 0 up to 15
     - 31 to 46
   * - level beats in ``tp_*``
     - 33 to 48
   * - packer samples the last beat
     - 49

The rate row of a position reaches the lanes ``trellis_pkg::RATE_ROW_DELAY``
(6) cycles after its coefficient. The traceback starts on the lane's
``result_valid``, which follows the last survivor record, and the output
follows the traceback. The sequencer's ``TRACE_PAD`` (25 less
``LANE_RESULT_DELAY``) is 0, so no cycle stands between the lane's result and
the traceback. The latency budget follows from the table:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - header reads
     - 2
   * - first coefficient read
     - 1
   * - lane pipeline, 8 stages
     - 8
   * - ACS
     - 16
   * - last survivor write
     - 1
   * - lane result and traceback start
     - 2
   * - traceback pad (``TRACE_PAD``)
     - 0
   * - first traceback read
     - 1
   * - output beats
     - 18
   * - total
     - 49

A lane stage more raises ``LANE_RESULT_DELAY`` by one and moves the
traceback and the output one cycle later, so the latency becomes 50. The
limit of 53 leaves room for four more stages, but the bench holds every
group to exactly 49 cycles, so every release keeps the 8 stages and a
timing fix stays inside them.

Lane count
~~~~~~~~~~

``LANES`` is fixed at 4. With two or three lanes a group needs two passes,
which costs both the latency and the throughput:

.. list-table::
   :header-rows: 1

   * - LANES
     - Group interval
     - Latency
     - Four instances
   * - 4
     - 18 cycles
     - 49 cycles
     - 200 M groups/s
   * - 3 or 2
     - 36 cycles
     - 67 cycles
     - 100 M groups/s

The encoder needs 155.5 M groups/s for sixteen modes at 4K60 (1.94 M
macroblocks a second, with four Y groups and one Y2 group for each mode), and
the latency limit is 53, so only four lanes serve. At four lanes 22% of the
array is spare. Area is therefore recovered inside the lane rather than by a
lower lane count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Rows used
     - Port use in 18 cycles at full rate
   * - group buffer
     - 54 of 64
     - 18 writes and 18 reads
   * - rate tables
     - 64 rows, 468 of 512 bits
     - 16 lane reads, 2 builder writes
   * - probability store
     - 192 of 256
     - bridge writes first, builder reads in the other cycles
   * - survivor store
     - 16 of 128 in each macro
     - 16 writes then 16 reads, alternate macros

Group buffer
~~~~~~~~~~~~

Each input beat is written in the cycle after it is sampled, into the slot
that its group opened at beat 0. A dropped group's slot is reused by the next
group. The read port serves 18 reads from edge 1 to edge 18 of each group,
and because a new last beat can come no sooner than edge 18, the reads of
consecutive groups do not overlap. A read of the row being written returns the
old contents, and the schedule does not read a row in the cycle it is written.

Rate tables
~~~~~~~~~~~

The two single-port macros are read together at edges 8 to 23 of each group.
At full rate that leaves two free cycles in 18, and the sequencer grants
the builder's writes in those cycles, or in any cycle when no group is in
flight. A write covers both macros at one address.

Probability store
~~~~~~~~~~~~~~~~~

The single-port store takes a write from the bridge whenever piece 3 of a row
arrives, and those writes have priority over the builder's reads. A write
comes at most once in four ring cycles (about 18 core cycles), so the
builder always gets most of the port, and the bridge FIFO does not back up
behind the store.

Survivor store
~~~~~~~~~~~~~~

A pass writes 16 records at edges 13 to 28 and reads them at edges 31 to 46,
holding one macro for 34 cycles. The next pass starts 18 cycles later, so it
uses the other macro, chosen by pass parity. Two passes that share a macro
are 36 cycles apart and do not overlap.

Table halves, build and swap
----------------------------

The rate tables hold a current half and a next-frame half. The sequencer
keeps the current half and a valid bit for each half. Each group latches the
current half at its beat 0, and each row it reads comes from that half even
if a swap happens while it is in flight.

A build writes all 32 rows of the next-frame half. The sequencer clears that
half's valid bit and pulses ``build_start`` once no group in flight holds the
half. The builder reads six probability rows for each rate row (three contexts
by two parts), sums the branch costs and writes the row in a granted cycle.
When the last row is written it pulses ``build_done``, and the sequencer sets
the valid bit. A build writes 32 rows of 44 cycles each (for each context
two reads, a wait and eleven node steps, then a cycle before the write and
the write). While groups stream, a row's write waits at most 16 cycles for a
cycle without a lane read, and each probability write that arrives during
the build delays one builder read by a cycle. So a build ends within 1,930
``clk`` cycles of its start, plus one cycle for each such write.

A swap waits for a running build to end. It then takes effect at once if no
group is open, otherwise at the edge that samples the open group's last beat,
whether that group turns out well formed or not. The swap exchanges the
halves and their valid bits, and each first beat after it uses the new
current half. The quantizer marks no frame boundary, so a group boundary is
the only point at which a swap cannot split a group between two tables.

Commands must not stall the bridge FIFO, because probability writes keep
arriving behind them. The sequencer therefore holds up to eight waiting
builds and swaps in order, and takes the next FIFO entry in the following
cycle. A clear acts when it reaches the sequencer.
It touches only the sticky bits, so it does not wait behind a waiting build
or swap.

After a core reset half 0 is current and both halves are not valid, so a
build and a swap are needed before any group gives a result. Until then
each well-formed group is dropped and ``no_table`` is set. The status byte
shows both valid bits.

Clocks, resets and crossings
----------------------------

There are two clock trees, ``clk`` and ``ring_clk``, each from its north pin.
Every unit's register banks are clocked through ``clock_gate``, with
``scan_en`` as the test enable. Each gate's enable is ORed with its domain's
synchronized reset, so a gated bank still takes the reset.

Resets
~~~~~~

Each reset input is passed through a two-flop ``synchronizer`` in each domain
and inverted, and the result is a synchronous active-high reset. Only control
registers are reset.

.. list-table::
   :header-rows: 1

   * - Input
     - Domain
     - Reset
     - Clears
   * - ``rst_n``
     - ``clk``
     - ``rst``
     - the core, the staging register, the FIFO's read side
   * - ``rst_n``
     - ``ring_clk``
     - ``core_rst_ring``
     - the bridge's ring half, the pending bits, the ring side of the state
       handshake
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_rst``
     - the ring node, the bridge's ring half, the pending bits
   * - ``ring_rst_n``
     - ``clk``
     - ``ring_rst_core``
     - the FIFO's read side
   * - either, back from the ring half
     - ``clk``
     - ``ring_side_rst_core``
     - the FIFO's read side, the completion counts, the core side of the
       counts handshake
   * - ``rst_n``, back from the ring half
     - ``clk``
     - ``state_source_rst``
     - the core side of the state handshake

The ring half of the bridge takes either reset as ``ring_side_rst``. It is
registered on ``ring_clk`` and synchronized back into ``clk`` as
``ring_side_rst_core``, and ``core_rst_ring`` likewise as
``state_source_rst``. The core half of the bridge is in reset from the first
of ``rst``, ``ring_rst_core`` and ``ring_side_rst_core`` to the last of
them, so it enters reset before the ring half and leaves it after. Each of
the two status handshakes is reset on the ring side first and on the core
side a ring period and two or three core periods later, and released in the
same order (section Crossings).

The minimum length of 25 ns for either reset comes from the slower domain and
from the bridge, which must clear on both sides. The ring half of the bridge
takes the reset at most four ring periods (20 ns) after the input falls:

- the first ``ring_clk`` edge may be lost to metastability
- the next two edges pass the reset through the synchronizer
- the fourth edge applies it, gated banks included

The core half must stay in reset until its synchronized copy of the ring
half's pointer has settled, three core periods (3.3 ns) later. The core half
leaves reset no earlier than two core edges (2.2 ns) after the input rises.
The input must
therefore be low for at least 20 + 3.3 - 2.2 = 21.1 ns, which we round up to
five ring periods, 25 ns. The same count holds for ``rst_n`` alone, with
``core_rst_ring`` clearing the ring half. The core domain itself takes a reset
within four core periods (4.4 ns).

The ring side of each status handshake must stay in reset until its request
synchronizer shows the request that the core side's reset cleared. The core
side's reset arrives at most one ring period and three core periods (8.3 ns)
after the ring side's, and clears the request on the next core edge
(9.4 ns). The request synchronizer shows it from the fourth ring edge after
the ring side took the reset (20 ns), allowing one edge for metastability.
A 25 ns input keeps the synchronized reset high for at least four ring
periods, which covers this.

Crossings
~~~~~~~~~

All crossings are in ``ring_bridge``, apart from the four reset
synchronizers:

- a Gray-pointer FIFO carries probability writes and commands from the ring
  side to the core side, and the core takes one entry a cycle
- the staging register for pieces 0 to 2 sits on the core side
- the core's state (``core_status`` and ``command_overflow``) crosses to
  the ring side by a toggle handshake that only the core reset clears, so
  it keeps crossing through a ring reset. The interface note allows it to
  be 40 ring cycles old.
- the completion counts cross by a second toggle handshake, which either
  reset clears
- the pending bits live on the ring side. They are set when the node pushes
  a build or swap and cleared when the count of its kind comes back.

Every crossing path has a maximum delay and no hold check. We do not declare
the clocks asynchronous groups, because the order in which the bits of one
pointer arrive must be bounded.

The read pointer can step on two core edges in a row, 1.111 ns apart. A
Gray pointer changes one bit a step, so the synchronizer can only sample a
value the pointer never held when a bit of the later step arrives ahead of
the bit of the earlier one. That takes a spread of more than 1.111 ns between
the arrivals of two bits, each measured from its launching edge to the clock
at its own synchronizer flop. We bound every pointer bit and both toggles
of the state handshake to 555 ps, half a core period, with the latency of
both clocks counted, in the functional mode. The spread itself is measured
on the routed block at every corner and must also stay below 555 ps, which
leaves more than half a core period for the synchronizer flops' setup and
hold windows. The write pointer and the toggles step at most once every two
ring periods, and the same bound covers them with more room. The toggles of
the counts handshake keep the general bound of one core period with clock
latency ignored. A single toggle bit has no order to keep, so the tighter
bound would serve only uniformity, and the shared constraints would name
cells that releases before 1.6 lack.

A FIFO entry is written on the same ring edge as the pointer step that
announces it. The step reaches the first synchronizer flop at the earliest
on the next core edge, the second flop one core period later, and the read
data register takes the entry one core period after that. The entry
therefore has at least two core periods (2.222 ns) less the skew between the
two trees, which is under 100 ps. Its bound of one core period (1.111 ns),
with clock latency ignored, leaves more than a period of margin. A held
status word changes only with its request toggle, or when the core side's
reset clears it while the ring side holds its destination in reset until
the request synchronizer shows the cleared toggle. Either way it is loaded
at least two ring periods (10 ns) after it changes, so the same bound
covers it. In shift mode both clocks run at 100 MHz, and every crossing
keeps the bound of 1.111 ns.

The completion counts are cleared on the core side only under
``ring_side_rst_core``, while the ring side holds its issued counts and its
copy of the completion counts at zero, so no count that predates a reset
reaches the ring side after it. Commands that the sequencer took before a
ring reset are counted off as stale when they finish. Releases 1.2 to 1.5
reset both halves of one status handshake with each domain's own
synchronized resets, which act at different times (release notes).

Scan
----

The block has eight scan chains, each holding the flip-flops of one clock
domain. Chains 0 to 6 hold the core, and chain 7 holds the ring domain. In
shift mode ``scan_en`` is 1, both clocks run at 100 MHz and each clock gate
is open. The RTL ties ``scan_out`` low. Flip-flops are replaced by scan
flip-flops after the floorplan and stitched by location after a first global
placement, and the seven core chains are balanced in length. The macros are
not on a chain. In the 1.1 and 1.2 layouts the spare flip-flops are
stitched into the chains of their domains too. Equivalence between the RTL
and a netlist is checked with ``scan_en`` held at 0 and the scan outputs left
out.

The tester lowers ``scan_en`` one scan period ahead of the capture edge and
raises it again before the next shift edge. Shift mode therefore leaves
``scan_en`` free and times it at the scan clock against the flops' scan
enables and the clock gates' test enables in both domains. Of the 10 ns scan
period, 5 ns goes to the chip and the tester, counted from each domain's mean
clock arrival, and the block's buffer tree takes the rest. Its hold budget is
0 ns, so it may change at the clock edge. The functional mode holds
``scan_en`` at 0. The layout repairs hold on the ``scan_en`` tree to the same
budget, and the Liberty views carry its setup and hold arcs against both
clock pins.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, sized for 54%
utilization. Utilization counts standard cells, taps and macros over the
core area at the floorplan, with scan flip-flops in. The floorplan check
holds the die's height to 1.5 times its width within one row (0.27 um), and
the utilization at the floorplan to 53.5% to 54.5%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 1
     - 234
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 1
     - 702
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 722
   * - total
     -
     - 6
     - 4,770

Three outlines are built from the same sources. The 1.2 outline is the
default. The 1.1 and 1.0 outlines are kept only so that those releases can
be rebuilt exactly (``make OUTLINE=1_1``, ``make OUTLINE=1_0``). Each
variant's outline file sets its core margin and its core.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Aspect
     - Utilization at the floorplan
   * - 1.2
     - 129.600 x 194.400
     - 127.440 x 192.240
     - 25,194
     - 1.5000
     - 54.22%
   * - 1.1
     - 129.600 x 200.340
     - 125.280 x 196.020
     - 25,964
     - 1.5458
     - 54.08%
   * - 1.0
     - 131.598 x 197.370
     - 127.278 x 193.050
     - 25,973
     - 1.4998
     - 54%

Outline 1.0
~~~~~~~~~~~

The plan estimated about 7,500 um2 of standard cells, which gave a core of
about 123 x 185 um. At RTL freeze the synthesized netlist with its flops
swapped for scan flops had 8,386.5 um2 of cells, and the taps add 88.9 um2,
so the core is (8,386.5 + 88.9 + 4,770.8) / 0.54 = 24,571 um2, or
127.278 x 193.050 um on the site and row grid. A margin of 2.16 um on every
side gives a die of 131.598 x 197.370 um (25,973 um2, aspect 1.4998). The
outline is frozen in ``flow/outline_1_0.tcl``.

Its width is no whole number of the M5 (0.048 um), M7 (0.064 um) or M9
(0.080 um) pitch. In the array, copies 1 to 3 land their north and south
pins 0.030, 0.012 and 0.042 um off the M5 tracks that start at copy 0, and
their M7 landings and M9 straps at other phases as well, so a chip with one
track pattern a layer cannot reach their pins.

Outline 1.1
~~~~~~~~~~~

The 1.1 outline puts every copy of the array on one track and site grid.
Its width is a whole multiple of 8.64 um, the least common multiple of the
placement site (0.054 um) and the pitches of the vertical layers M1 and M3
(0.036 um), M5 (0.048 um), M7 (0.064 um) and M9 (0.080 um). Fifteen of
these give 129.600 um, the multiple closest to release 1.0's width. The
height is 742 rows of 0.27 um, 200.340 um, which keeps release 1.0's die
area within 0.04% (25,964 against 25,973 um2). With the same 2.16 um margin
on every side the core is 125.280 x 196.020 um (2,320 sites by 726 rows,
24,557 um2). The netlist with scan flip-flops has 8,423.1 um2 of cells, the
taps 87.3 um2 and the macros 4,770.8 um2, so the floorplan starts at 54.08%
utilization. The outline is in ``flow/outline_1_1.tcl``.

Note that this outline is 1.5458 times as tall as it is wide, not 1.5. Its
die area was fixed by the locked limits, which kept release 1.0's area, and
on the 8.64 um grid that area sets the height 5.940 um above 1.5 times the
width. Outline 1.2 corrects the height.

Outline 1.2
~~~~~~~~~~~

The 1.2 outline keeps the 1.1 width and takes the aspect of exactly 1.5.
The die is 129.600 x 194.400 um (25,194.24 um2), 15 x 8.64 um wide as in
1.1 and 720 rows tall. On the 8.64 um grid the neighbouring widths with an
exact aspect of 1.5 are 120.96 um (181.44 um tall) and 138.24 um
(207.36 um tall). With the margin chosen below they would start near
62.4% and 47.6%, so 129.600 um is the only width near 54%.

With the die fixed, the core margin sets the starting utilization. The
margin must be a whole number of rows (0.27 um, which is also five sites),
so that the core's rows and sites stay on the die's grid and the four
copies share one site grid. The 1.2 floorplan log gives 8,423.1 um2 of
standard cells with scan flip-flops, 4,770.8 um2 of macros and 88.4 um2 of
taps, 13,282.3 um2 in all. Before the spare cells are added, the candidate
margins give:

.. list-table::
   :header-rows: 1

   * - Margin (um)
     - Core (um)
     - Utilization at the floorplan
   * - 0.54
     - 128.52 x 193.32
     - 53.46%, below the band
   * - 0.81
     - 127.98 x 192.78
     - 53.84%
   * - 1.08
     - 127.44 x 192.24
     - 54.22%
   * - 1.35
     - 126.90 x 191.70
     - 54.60%, above the band
   * - 2.16 (as in 1.1)
     - 125.28 x 190.08
     - 55.78%

We take 1.08 um (20 sites, 4 rows). The core is 127.440 x 192.240 um,
2,360 sites by 712 rows (24,499.1 um2). It starts at 54.22% in the
floorplan log and at 54.35% in the floorplan check, which counts the spare
cells too. A margin of 0.81 um is also inside the band, but it was not
built. We chose 1.08 um because it keeps four rows between the die edge
and the first cell row on every side, for the pins' access and for the ring
registers next to the west and east pins, and because the architecture plan
sized the outline with it. No measurement favours it over 0.81 um. The
outline is in ``flow/outline_1_2.tcl``.

The three macros of the west column are 42 + 46.8 + 46.8 = 135.6 um tall,
144.24 um with the two 4.32 um channels between them and 148.56 um with
the channel beneath as well. In the 1.2 core the column's top is at
193.296 um and the bottom of its lowest macro at 49.056 um, so
49.056 - 4.32 - 1.08 = 43.656 um of core height is free below the column
(47.42 um in 1.1).

Places
~~~~~~

All three outlines place the macros by the same rules, counted from the
core's edges, so only the figures differ. For the 1.2 outline:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
   * - probability store
     - 1.080, 151.296
     - MY, pins east
   * - rate table, high half
     - 1.080, 100.176
     - MY, pins east
   * - rate table, low half
     - 1.080, 49.056
     - MY, pins east
   * - group buffer
     - 120.160, 165.312
     - R0, pins west
   * - survivor store, bank 0
     - 52.704, 19.440
     - MY, pins east
   * - survivor store, bank 1
     - 97.686, 19.440
     - R0, pins west

Channels:

- the west column stands flush with the core's west edge, the probability
  store at the top of the core and the two rate tables below it, with
  4.32 um between macros, 144.24 um of height in all and 43.656 um of core
  height free below it
- every macro has a 1.08 um halo, and every macro edge without pins a hard
  channel of 4.32 um free of logic
- the mouth between the two rate tables has a 5.4 um soft blockage
- the survivor macros stand at y = 19.44 um, 18.36 um above the core's
  south edge, centred under lanes 0 and 1 and under lanes 2 and 3, their
  pins facing each other
- the group buffer stands in the core's north-east corner
- the ring pins lie on M4 below the west column, centred between the
  core's south edge and the channel under the survivor macros, from
  y = 1.932 to 14.220 um at a 0.384 um pitch, so that they face logic and
  never a macro

The survivor macros' y is the core's south edge plus a 17.28 um south
band, rounded up to a 2.16 um grid counted from the die's origin, which
lies on the row and M4 grids. All three outlines give 19.44 um. It is
rounded up rather than down, because with the 1.08 um margin rounding down
gives 17.28 um and puts the lowest ring pins (``ring_in_data[0]``,
``ring_out_data[0]``) 0.204 um below the first row. In the 1.1 outline the
ring pins run from y = 2.460 to 14.748 um.

The data flow runs north to south and the rate row runs west to east:

- the probability store and the two rate tables form a column on the west
  side
- the builder, ring node and bridge sit east of the probability store in the
  north band, and the stream input, group buffer and sequencer in the
  north-east
- the four lanes are east of the rate tables, each taking its coefficients
  from the north and sending its survivor records south
- the survivor macros sit in the south band under the lanes, with the
  tracebacks and the stream output between them and the south edge

Each macro has its pins on M4 along its west edge in its own orientation.
The west column is mirrored so that its pins face east toward the logic, and
no macro is rotated. The two survivor macros face their pins toward the
tracebacks between them. The 468 rate-row wires leave the rate tables
eastward on M4 and M6, where the two tables' 93.6 um of edge offers about
3,400 tracks. Each macro edge without pins keeps a channel free of logic, and
the mouths between macros get soft blockages.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north (M5)
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``qz_*``,
       ``scan_en``, ``scan_in``
   * - south (M5)
     - ``tp_*``, ``scan_out``
   * - west
     - ``ring_in_valid``, ``ring_in_data``
   * - east
     - ``ring_out_valid``, ``ring_out_data``, at the same y offsets and layer
       as their west pins

The west and east edges abut the neighbouring instances, so they carry the
ring data and nothing else. The ring pins sit below the west column, facing a
channel rather than a macro, and every ring pin must lie within the core's
height. In the 1.2 outline the lowest ring pins are at y = 1.932 um, above
the first row at 1.080 um. The ring node's input register is placed next to
the west pins and its output register next to the east pins. Signals are
routed on M1 to M6. M7 is kept clear for the chip's routes except for via
landings, and M8 and M9 carry power.

The clock, reset and scan pins enter on the north edge over the two western
lanes, between the lanes' west edge and their middle (x = 38.65 to
83.59 um in the 1.2 outline), above the lanes that hold most of the
``clk`` sinks. The quantizer pins lie east of them, up to the group buffer's
channel. In the 1.2 layout ``ring_clk`` enters at x = 38.700 um and ``clk``
at x = 53.772 um (1.1: 39.756 and 55.116 um). The pin-order file gives
every position.

Every pin is centred on the kit's track of its layer, counted from the die's
origin: north and south pins at x = 0.012 + k x 0.048 um on M5, and ring pins
at y = 0.012 + k x 0.048 um on M4. In the 1.1 and 1.2 outlines the width is
a whole number of these pitches, so the pins of every copy of the array lie
on one track pattern that starts at the array's origin.

Power grid
----------

- Rails on M1 and M2 follow the cell rows.
- Straps on M5 and M6 run over the core and over the macros, at a pitch of
  5.76 um a net. VSS and VDD M5 straps are centred at x = 3.6 + k x 2.88 um,
  which is on an M7 track.
- Straps on M8 and M9 cross the whole block and carry the block's power
  pins.
- M7 holds only the via landings of the M5 to M8 stacks, under the M5
  straps and on the M8 strap pitch, so the chip keeps the M7 tracks between
  them.

Strap offsets are given from the die's origin in each outline file, and the
flow subtracts the core margin, because the grid is built with offsets
counted from the core's edge. Counted from a core 1.08 um in, the 1.1 offsets
would have moved every strap by 1.08 um, which is 13.5 M9 pitches and
16.875 M7 pitches, off the die's tracks. The M5 and M6 straps start at
3.6 um and the M8 straps at 5.04 um in every outline. The grid check holds
every M9 strap centre and every M7 landing to the die's own tracks.

In the 1.1 and 1.2 outlines the grid also joins the array into one supply
pattern:

- the M9 straps of each net are 10.8 um apart, one twelfth of the width,
  and each is centred on an M9 track (VSS at x = 2.996 + k x 10.8 um, VDD
  at x = 7.796 + k x 10.8 um), so the straps of abutted copies continue at
  the same pitch across every seam. Twelve straps of each net fit the core
  at this pitch. At 8.64 um only fourteen VDD straps fit, which broke the
  pattern at the seams, and at 12.96 um the worst drop in run r11 was 2.40%
  against 2.28%.
- the M8 straps run from the west edge to the east edge, at the same heights
  in every copy, so they meet those of the neighbours
- the M7 landings lie on the M7 track grid of the die, whose width is a
  whole number of M7 pitches, so they fall on the same tracks in every copy

The 1.0 outline keeps its M9 straps at 11.52 um (VSS at x = 5.04 +
k x 11.52 um, VDD 5.76 um east of each) and its M8 straps within the core.

The M8 straps of each net are 5.76 um apart in the 1.2 outline, a strap
every 2.88 um with VSS and VDD alternating, 1.6 um wide with 1.28 um gaps.
Each stack landing still lies in the gap between two M6 straps, and no
point of an M5 strap is more than about 4 um from a stack of its net. The
1.1 and 1.0 outlines keep their M8 straps of a net 11.52 um apart, so that
they rebuild their releases exactly.

The M8 pitch is set by the group buffer, where the worst drop sits in every
layout. Its VSS and VDD pins are 19 horizontal M4 stripes each across its
width. It reaches M8 only through the one or two core M5 straps of each net
that cross those pins, and then along that strap to the nearest M5 to M8
stack of its net. Stacks exist only where an M5 strap crosses an M8 strap
of its net. With M8 straps of a net 11.52 um apart from the die's lower
edge and the group buffer flush with the core's north edge, the length of
that M5 run depends on where the north edge falls in the M8 pattern. The M9
pitch does not enter, since the drop sits below M8. This is why release 1.1
had the larger drop although its M9 straps were denser (10.8 against
11.52 um).

.. list-table::
   :header-rows: 1

   * - Layout
     - M8 pitch a net
     - Farthest group buffer edge from a stack
     - Worst drop, VSS / VDD
     - Run
   * - 1.0
     - 11.52 um
     - 5.8 um on VSS, one strap
     - 1.83% / 1.49%
     - r10
   * - 1.1
     - 11.52 um
     - 8.8 um on VSS, one strap (VDD 3.0 um)
     - 2.28% / 1.86%
     - r12
   * - 1.2, before
     - 11.52 um
     - 9.7 um on VDD, two straps (VSS 4.0 um)
     - 1.13% / 1.69%
     - r14
   * - 1.2
     - 5.76 um
     - about 4 um
     - 0.73% / 1.05%
     - r14

In run r14 the worst node elsewhere in the core is under 6.5 mV.

The static drop must stay within 3% on each rail at the SS corner, with
1.5 mW for each macro and the logic's power from the workload run's
activity, fed at the M9 pins.

Spare cells
-----------

The 1.1 and 1.2 layouts carry spare cells for metal-only changes, in the
same seven clusters, and the 1.0 layout has none. They are sized for three
changes of the size of a guard on the bridge's command queue, which needs
about ten flip-flops and forty gates, and are spread so that every unit has
a cluster nearby.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Placed at the register centroid of
     - Scan flip-flops
     - Gates
   * - ``lane0`` to ``lane3``
     - ``gen_lane[n].u_lane``
     - 4 on ``clk`` each
     - 16 each
   * - ``sequencer``
     - ``u_sequencer``
     - 5 on ``clk``
     - 20
   * - ``bridge``
     - ``u_ring_bridge``
     - 5 on ``clk``, 5 on ``ring_clk``
     - 24
   * - ``output``
     - ``u_stream_output`` and the tracebacks
     - 5 on ``clk``
     - 20
   * - total
     -
     - 36
     - 128

Every cluster holds two each of NAND2, NOR2, inverters and AO22 (a
multiplexer with an inverter), and one each of AND2, OR2, AO21, OA21, OA22,
XOR2, XNOR2 and a full adder. The sequencer, bridge and output clusters hold
a few more of the simple gates. The flip-flops are ``SDFHx1`` scan flops, the
kit's only scan flop, with an inverting output and no reset.

- Each spare gate has its own ``TIELOx1`` tie cell, which holds every input
  low, and each spare flip-flop has one on its data input.
- A spare flip-flop is clocked from its domain's clock tree, ungated, takes
  ``scan_en`` on its scan enable and is stitched into its domain's chain like
  any other flip-flop.
- The clusters are placed after the trial placement of the scan stage,
  legalized, and then fixed. The gates and ties are ``dont_touch``, so that
  placement and repair neither move nor remove them. The flip-flops are
  fixed but not ``dont_touch``, because the clock tree must reach their clock
  pins.
- The flow lists every spare, its tie and its place, and the spare-cell check
  holds the routed layout to that list. In release 1.3 it holds the spares
  that the change uses to the spare map instead, pin by pin.

The integration note says how a metal-only change uses them.

Command-queue guard
-------------------

Release 1.3 adds the guard that the interface note describes (section
Command queue guard) to release 1.2 as a metal-only change. Its RTL is a patch of release
1.2's (``eco/guard_rtl.patch``):

- ``sequencer`` takes the queue as full when the write pointer equals the
  read pointer with its top bit inverted. A build or swap is dropped when
  the queue is full and none leaves in the cycle (``drop_command``). A drop
  holds the pointer step and the swap-bit write, because at full the tail
  slot is the head's. The drop sets ``overflow_q``, which a clear and the
  core reset clear, and also sets ``build_done_q`` or ``swap_done_q`` as a
  completion would.
- ``ring_bridge`` sends ``command_overflow`` to the ring side as one more
  bit of the status handshake's word (14 bits), and puts it in status bit 8.
- ``ring_node`` answers a status read with the 9-bit status word.

The change runs on release 1.2's routed database (``flow/eco_1_3.tcl``) and
uses 26 spares, which ``eco/spare_map_1_3.txt`` lists signal by signal. We
read the nets that it needs from release 1.2's netlist: the four bit
compares of the queue pointers (their AND is ``queue_empty``), the decoded
build and swap commands, ``pop_command || rst``, ``!clear && !rst``, the
next states of the two completion flops, the handshake's two clock-gate
enables and the reply select of the status bits.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Function
   * - ``sequencer``
     - 1 flip-flop, 12 gates
     - full detect, drop window, accepted push, the two completions and the
       sticky bit
   * - ``bridge``
     - 2 flip-flops, 8 gates
     - the held bit on ``clk`` and its copy on ``ring_clk``, each with a
       hold-or-load multiplexer on its clock gate's enable
   * - ``lane2``, ``lane3``
     - 1 gate each
     - repeaters (OR2x2 with the second input on its tie)
   * - ``output``
     - 1 gate
     - reply bit 8 (AO21 of the reply select and the bit, ORed with the
       release 1.2 next state)

Seven pins of release 1.2 cells move: the three loads of ``push_command``
that step the write pointer and write the swap bits, the swap decode that
sets ``queue_swap_q[7]`` (synthesis set that slot from the decoded swap
itself, without ``push_command``), the data inputs of
``build_done_q`` and ``swap_done_q``, and the data input of
``ring_out_data[8]``. The bridge's received-command count keeps the
undropped ``push_command``, so a dropped command is counted in and then
out. A spare flip-flop has no reset and no clock gate, so each new register
takes its reset and its enable through gates, which equivalence takes as
the same next state.

The ring side's copy of the bit sits in the bridge cluster in the north-west
(about 30, 166 um), and the register of ``ring_out_data[8]`` by the east
edge (124.5, 9.2 um). An x1 spare output reaches the library's 320 ps slew
limit at SS after about 125 um of wire, so the bit runs through OR2x2
repeaters in the lane 2 and lane 3 clusters to the multiplexer in the output
cluster. The longest piece is the copy's own output, 93.5 um with its scan
chain load, with 202 ps of slew at SS. The other pieces are 77.7, 52.2 and
67.5 um long.

Release 1.4: power and area recovery
------------------------------------

Release 1.4 is a new layout of release 1.3's function on the 1.2 outline,
with the same abstract and pin order. Its one RTL change gates the macros'
clocks, and its layout recovers hold buffers and leakage. All masks change.

Macro clocks
~~~~~~~~~~~~

A macro charges its Liberty energy of 1.345 pJ on every edge of its clock
pin, enabled or not, which is 2.421 mW a pin at 900 MHz and 16.95 mW for
the seven pins of release 1.3 (run r22). In release 1.4 each macro clock
pin has a gate of its own, whose enable is the port enable that the macro
already samples and whose test enable is ``scan_en``. The patch is
``eco/gate_rtl.patch``, which make applies after the guard's patch.

.. list-table::
   :header-rows: 1

   * - Gate
     - Macro pin
     - Enable
     - Enabled cycles, whole workload
     - Enabled cycles, streaming window
   * - ``u_group_buffer.u_ram.u_read_clock_gate``
     - ``rclk``
     - ``read_enable``
     - 44.7%
     - 98.8%
   * - ``u_group_buffer.u_ram.u_write_clock_gate``
     - ``wclk``
     - ``write_enable``
     - 44.7%
     - 98.8%
   * - ``u_rate_table.u_ram_low.u_clock_gate``, ``u_ram_high``
     - ``clk``
     - read or write enable
     - 40.1%
     - 87.8%
   * - ``u_probability_store.u_ram.u_clock_gate``
     - ``clk``
     - bridge write or builder read
     - 4.0%
     - 0%
   * - ``u_survivor_store.gen_bank[0].u_ram.u_clock_gate``, ``[1]``
     - ``clk``
     - bank write or read
     - 39.4%, 39.3%
     - 87.1%, 86.9%

Each macro model changes ``rd_out`` and its contents only in a cycle with
its enable high, so the gated macro behaves as the free-running one, and
the register file's read beside a write of the same row keeps the old
contents with separate read and write gates. No enable was narrowed. With
the fractions above the clock pins take about 6.1 mW over the whole
workload and 13.3 mW in the window, against 16.95 mW.

``clock_gate``'s ICGx1 would drive a 25 fF macro clock pin with about
357 ps of slew at SS, over the 320 ps limit. The macro gates are therefore
their own wrapper, ``macro_clock_gate``, on ``ICGx4_ASAP7_75t_R`` (about
76 ps and 95 ps of slew into 25 fF at SS). The layout places each one beside
its pin and keeps the gated net unbuffered, so the gate drives the pin alone,
and the tree builder balances the pin behind the gate with the flops. Each
enable is timed by sign-off's gating check against its gate's own clock.

Layout of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Every step of release 1.4 that differs from the shared flow is a stage or
setting that only the 1.4 build reads (``flow/release_1_4.mk`` and
``flow/release_1_4/``), so releases 1.0 to 1.3 rebuild to their SHA-256.

- The floorplan, macro places and power grid are the shared stages'. The
  floorplan places the north and south pins by the netlist's connections,
  which the gates change, so every signal pin is then put back where
  release 1.3's abstract has it.
- The flops are swapped to scan flops without chains, and the spare cells
  are built as in release 1.2 and moved to the places of release 1.2's
  spare list.
- After the shared placement the chains are stitched on the final
  placement, one domain a chain: seven core chains of 972 or 973 flops in
  strips from west to east, each walked in serpentine bands, and the ring
  chain of 333. An even chain ends on a buffer in front of its
  ``scan_out``, because its last flop can stand beside the port.
- Hold repair aims at 10 ps. Release 1.2's repair on the global route left
  20.0 ps of hold at FF where sign-off read 15.8 ps, so the flow reads
  4.2 ps optimistic, and flat timing of abutted instances loses 4 to 6 ps
  more inside a block. Repair may use the kit's hold cells (``HB*xp67``),
  and aims slews 40 ps under the 320 ps limit, since hold cells come after
  the last design repair.
- Setup repair on the global route runs only if an end misses. Where none
  did, it resized over 12,000 cells and left hold worse, which cost hold
  buffers.
- After routing, a stage on the routed database moves cells outside the
  clock network to the slower threshold of the same footprint (SLVT to LVT
  to RVT) while setup at SS keeps 20 ps and hold at FF and SS keeps 5 ps.
  Clock-tree buffers and clock gates stay as they are, because a whole tree
  level moved to RVT shifts every sink alike and passes every slack check
  while the insertion grows.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Every target of the requirements holds as in release 1.3. The baselines are
run r22's, on release 1.3's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r22)
     - Release 1.4 limit
   * - power on the sign-off workload at SS
     - 34.88 mW
     - 28.0 mW
   * - standard-cell leakage at SS, macros left out
     - 0.995 mW
     - 0.597 mW (60%)
   * - power in the streaming window (5,799 to 10,657 ns)
     - 42.13 mW
     - below 42.13 mW
   * - placed cells
     - 66,807
     - 65,500
   * - cell area
     - 9,111.3 um2
     - 8,950 um2

The abstract and the pin-order file must equal release 1.3's byte for
byte, and all 36 spare flip-flops and 128 spare gates stay free.

Release 1.5: a 1,000 MHz speed grade
------------------------------------

Release 1.5 is release 1.4's function and abstract with ``clk`` at
1.000 ns. At the ports it is release 1.4 cycle for cycle: the same ports and
pin order, 18 cycles a block a lane, 49 cycles of latency for every group and
the same beats in the same cycles. Four instances then take 222 M groups/s
against 200 M groups/s at 900 MHz. Release 1.4 stays the 900 MHz part.

Clocks and budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 has its own constraints (``constraints/release_1_5``). Setup
uncertainty is 30 ps, 3% of the period. The port budgets are absolute, as
the requirements give them, so the block keeps 555 ps for its north inputs
and 445 ps for its south outputs, both registered at the pins. The bounds
that follow the core period are derived again:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.4
     - Release 1.5
     - Reason
   * - register to register on ``clk``
     - 1.078 ns
     - 0.970 ns
     - the period less the setup uncertainty
   * - north input to first register
     - 666 ps
     - 555 ps
     - the period less the 445 ps input delay
   * - last register to south output
     - 556 ps
     - 445 ps
     - the period less the 555 ps output delay
   * - Gray pointer bits and handshake toggles
     - 555 ps
     - 500 ps
     - half a core period, clock latency counted, so that two pointer steps
       one core cycle apart reach the synchronizer in order
   * - FIFO entries, the held status word and the reset inputs
     - 1.111 ns
     - 1.000 ns
     - one core period, clock latency ignored. An entry is sampled at least
       two destination cycles after the pointer that shows it.
   * - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - 445 ps, 555 ps
     - 445 ps, 555 ps
     - the budgets of the core stream ports, absolute
   * - ``scan_in[7]``, ``scan_out[7]``
     - 2.25 ns
     - 2.25 ns
     - the ring ports' budget, on ``ring_clk``
   * - ``scan_en`` in shift mode
     - 5 ns of 10 ns
     - 5 ns of 10 ns
     - the scan clock does not change with the core clock
   * - ``scan_en`` in the Liberty views
     - 1.111 ns
     - 1.000 ns
     - one core period, where the view cannot leave latency out

The crossing spread check reads its bound from the functional constraints,
so release 1.5's spreads are held to 500 ps. The ring runs at exactly five
core cycles a ring cycle instead of 4.5, so the FIFO still cannot fill, and
the reset synchronizers take the same edge counts.

Closure at 1.000 ns
~~~~~~~~~~~~~~~~~~~

The plan expected the quantizer and distortion stages to start 70 to 78 ps
short, from release 1.4's slack at 900 MHz. That figure is release 1.4's
netlist, synthesized to 1.111 ns. Run r28 synthesized the same RTL to
1.000 ns with SLVT allowed up to 35% and laid it out through the global
route with no failing class (+13.8 ps at SS, 29.1% SLVT), so release 1.5
has no RTL change and no retiming patch. The lane keeps its 8 stages, and
the latency table above holds unchanged.

Layout of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Every stage that differs from release 1.4's is one that only the 1.5 build
reads (``flow/release_1_5.mk`` and ``flow/release_1_5/``), so releases 1.0
to 1.4 rebuild to their SHA-256. Release 1.5 reads release 1.4's pin,
scan, stitch and finish stages unchanged.

- The lanes are alike, so placement may put them in any order. Before
  global placement, each lane's registers and the logic in front of them
  are moved so that their centroid lies on the lane's spare cluster, which
  stands at release 1.2's place, and placement starts from there. Without
  this step the first 1.5 layout put lanes 1 to 3 37 to 65 um from their
  clusters.
- The tree stage has no sizing-down step. In release 1.4 that step was
  taken back by the repair after it and saved nothing.
- The global route and its repair are a stage of their own, which saves its
  database and reports setup slack by path class and SLVT cells by cone.
  The detailed route stage routes that database again with the same
  settings.
- Hold repair aims at 10 ps, as in release 1.4. Setup repair on the global
  route runs where the worst end has less than 10 ps.
- The threshold-voltage stage after routing keeps 20 ps of setup at SS and
  5 ps of hold at FF and SS.

Release 1.7: both parts laid out again
--------------------------------------

Release 1.7 has release 1.6's RTL and tests and lays out both parts again,
the 900 MHz part on release 1.4's stages and the 1,000 MHz part on release
1.5's. Both take release 1.5's lane placement and a tree stage of their
own (``flow/release_1_7/``), which only the 1.7 builds read.

- Ring ports. Every ring data and valid pin gets a ``BUFx4f`` of its own
  beside it before the tree is built, and the buffer and the net between
  pin and buffer are ``dont_touch``. The Liberty views give each ring input
  one setup and hold time, measured from an ideal edge, and each ring
  output a delay into a load. A hold cell at an input pin, or a weak
  driver at the neighbour's output pin, would make the chip's hop slower
  than the views give. With the buffers the hold repair puts its cells
  behind each input's buffer, and every output drives the neighbour's pin
  strongly, whatever the logic behind it is sized to.
- Synthesis of the 1,000 MHz part runs at a higher effort
  (tools/README.rst). It gives 56,252 cells and a floorplan at 53.58%,
  inside the band of 53.5% to 54.5%, where the default effort gives
  54.84%.
- The 900 MHz part keeps release 1.4's power recovery, hold margin and
  threshold-voltage stage, and holds each lane within 25 um of its spare
  cluster as the 1,000 MHz part does.

Timing budgets
--------------

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold is also
checked at FF.

The budgets below are those of releases 1.0 to 1.4. Release 1.5's are in
its own section.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - register to register on ``clk``
     - 1.111 ns less 33 ps setup uncertainty (1.078 ns)
   * - north input to first register
     - 1.111 ns less 445 ps input delay
   * - last register to south output
     - 1.111 ns less 555 ps output delay
   * - ring input, ring output
     - 5 ns less 2.25 ns each way, registered at the pins
   * - macro clock to output
     - 218 ps in the typical-only view, plus a 10% derate (240 ps)
   * - ACS recursion
     - one cycle: select, 29-bit add, four-way compare, select
   * - Gray pointer bits and handshake toggles
     - 555 ps maximum delay, clock latency counted
   * - FIFO entries and the held status word
     - 1.111 ns maximum delay, clock latency ignored
   * - ``scan_en`` in shift mode
     - 10 ns less 5 ns input delay, hold at 0 ns
   * - hold
     - 8 ps uncertainty

Clock insertion must be at most 350 ps and skew at most 80 ps at every sink,
macros included, so that the chip can balance the array. SLVT cells may be
at most 35% of all cells, and they go first to the ACS recursion, which we
estimate at about 0.84 ns in LVT and 1.09 ns in RVT. Note that the macros
have a typical-only timing view, so figures on paths through a macro are
estimates.

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (estimate)
   * - stream input, sequencer and rate row
     - 1,000 each
   * - rate builder
     - 4,000
   * - stream output, ring node, bridge
     - 600, 600, 800
   * - shared units in all
     - 9,000
   * - one lane with its traceback
     - 13,000 to 15,000
   * - four lanes
     - 52,000 to 60,000
   * - block, registers kept apart
     - 60,000 to 70,000
   * - hold buffers on the macro inputs
     - about 4,000

A lane is dominated by its multipliers, about 2,300 partial-product bits
(the 17 x 16 level product, the 11 x 11 dequantization, three squares and
three products by m). Synthesis must keep the lanes' registers apart, or it
merges equal pipeline registers across lanes. Keeping them adds about 5%. The
macros have 782 switching inputs, each with a 50 ps hold requirement, which
we expect to cost about five buffers apiece. The estimate is above the size
target of about 50,000 placed cells, and the lane count stays at four, so
any reduction has to come from inside the lane. The first synthesis run
replaces these figures.

The four-lane netlist replaced them: the first whole synthesis gave 58,840
cells (run r01) and the first whole sign-off 65,141 placed cells (run r05),
so the planned size is about 58,500 synthesized and 65,100 placed cells.
The ``cells`` figure of 100,000 in the locked limits is a ceiling, not this
plan. Sign-off's size check holds the synthesized cells to at most 1.5
times it, and it is set at twice the planned size because synthesis
settings alone move the count by half. Release 1.2 has 58,816 synthesized
and 66,807 placed cells (run r14).
