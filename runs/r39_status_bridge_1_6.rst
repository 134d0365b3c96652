Release 1.6: the status bridge's resets in order
================================================

Status replies around a reset of one side alone showed pending bits and
core bits that the core never had. A ring reset gave 000 for the reply to
the read at E + 2 where 03c was due, and the reply to the read at the edge
that first sampled ``ring_rst_n`` low could give 002. A core reset gave 002,
then 082 or 083, just before the replies showed ``core_reset``.

Cause
-----

Releases 1.2 to 1.5 carry the core's state and the completion counts in one
toggle handshake. Its core half is reset by ``rst || ring_rst_core`` and its
ring half by ``ring_rst || core_rst_ring``, and each domain's synchronizer
takes a reset at its own time, the core side up to four ring periods
earlier. Clearing ``request_q`` from 1 to 0 is a toggle, so the ring side
loaded the cleared word while it was still out of reset. The zeroed
completion counts against the ring side's issued counts set both pending
bits, and the zeroed state word cleared bits 2 to 6 and 8. After a ring
reset the ring half stayed zero until the first transfer after both sides
left reset, which landed one edge too late for the read at E + 2.

Fix
---

The patch ``eco/status_rtl.patch`` follows the gates' patch. It was made in
three steps, each found by a test or a review of the step before:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Found
   * - a
     - Two handshakes. The state word (``core_status`` and
       ``command_overflow``) is reset by the core reset alone, so it keeps
       crossing through a ring reset. The completion counts have a
       handshake of their own. Each is reset on the ring side first and on
       the core side only when the ring side's reset, registered and
       synchronized back into ``clk``, arrives. The completion counts are
       cleared only under that returned reset, and the FIFO's read side
       stays in reset until it ends.
     - The new status test failed 18 times, always at the reply to the
       read at L + 1 of a core reset: 0bc where 080 was due. Bit 7 comes
       straight from ``core_rst_ring``, while the registers behind the
       other bits take the reset one ring edge later.
   * - b
     - While ``core_rst_ring`` is high the status reads 080.
     - The design review (P1): after a ring reset, a command dropped on a
       queue still full of older commands kept its pending bit until the
       last older command of its kind acted, because its drop report was
       counted off as an older command's completion.
   * - c
     - The sequencer marks a completion report that stands for a drop, and
       the bridge never counts such a report as stale.
     - None. This record's layouts.

The test (``+status`` on the ``core_reset`` run of the swap case, described
in tb/README.rst) reads a status word on every ring edge across 38 resets
and compares each reply whole. Sign-off allows twelve bench runs, so it
runs at the end of an existing one.

.. list-table::
   :header-rows: 1

   * - Design
     - Status steps at 1.111 ns
     - At 1.000 ns
   * - release 1.4's and 1.5's bridge
     - BENCH FAIL, 39 errors
     - BENCH FAIL, 38 errors
   * - step b, before the drop fix
     - the two drop steps fail, 15 errors
     -
   * - step c
     - pass
     - pass

A few of the failures on the old bridge:

.. code-block:: text

   ring reset 0 alone from 03c ...: the read sampled at ring edge 4193 (L) was answered with 003, expected 03c
   ring reset with a swap pending ...: the read sampled at ring edge 5217 (E + 2) was answered with 000, expected 03c
   core reset 1 alone from 064 ...: (L + 1) was answered with 082, expected 00xx00x00 (bits 8 to 0) or 080

and on step b:

.. code-block:: text

   ring reset with the queue full and a swap after it, 1.8753 ns after a ring edge: the read sampled at ring edge 14846 (E + 46) was answered with 11a, expected 118

Layouts and sign-off
--------------------

Each part was laid out with its release's stages, unchanged: the 900 MHz
part (``RELEASE=1_6``) with release 1.4's, the 1,000 MHz part
(``RELEASE=1_6_1000``) with release 1.5's and its constraints, in the
working tree on four threads a step. The abstract and pin order came out
equal to release 1.3's each time.

- Step a. The 900 MHz part gave SIGNOFF FAIL with only the record check
  failing, since no record of its own existed yet: setup +24.7 ps at SS,
  hold +9.3 ps at FF, 23.29 mW. The 1,000 MHz part's sign-off ran beside
  it and was killed by the kernel for want of memory during its power
  check, so from then on whole sign-offs ran one at a time.
- Step b. The 1,000 MHz part gave SIGNOFF PASS: setup +24.4 ps, hold
  +8.9 ps at FF, 24.80 mW. A make of the 900 MHz part's own checks, still
  running from step a, rebuilt that part's layout with step b's RTL once
  the patch changed under it; that layout was not signed off.
- Step c. Both parts, with ``SIGNOFF_ARGS=--record``, which wrote their
  rows of runs/signoff.csv. The views in handoff/1_6 and handoff/1_6_1000
  are these runs'.

.. list-table::
   :header-rows: 1

   * - Figure (step c)
     - 1,000 MHz part
     - 900 MHz part
     - release 1.5 (r29)
     - release 1.4 (r23)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - PASS
     - PASS
   * - setup at SS
     - +25.1 ps
     - +25.0 ps
     - +25.1 ps
     - +23.9 ps
   * - hold at SS / TT / FF
     - +28.3 / +16.6 / +10.1 ps
     - +23.4 / +18.1 / +9.6 ps
     - +21.4 / +15.6 / +6.7 ps
     - +24.7 / +15.8 / +9.9 ps
   * - power on the workload at SS
     - 24.55 mW
     - 23.23 mW
     - 24.58 mW
     - 23.28 mW
   * - synthesized / placed cells
     - 59,339 / 65,581
     - 58,400 / 64,855
     - 58,571 / 66,075
     - 58,085 / 64,911
   * - cell area
     - 9,045.8 um2
     - 8,900.4 um2
     - 9,028.0 um2
     - 8,912.8 um2
   * - SLVT share (own check)
     - 9.8%
     - 4.3%
     - 10.0%
     - 4.5%
   * - mutants, all / control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_6_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals      pass power_mw: 24.555 (at most 28)
   rebuilt    pass handoff/1_3/trellis_optimizer.lef: equals build/1_6_1000/handoff/trellis_optimizer.lef
   rebuilt    pass handoff/1_3/trellis_optimizer.pins: equals build/1_6_1000/handoff/trellis_optimizer.pins
   equiv      pass registers: 7149 of 7149 registers' next states proved equal to the synthesised netlist
   crossings  pass unlisted/func: 0 crossings with no [[crossing]] entry
   coverage   pass branches: 99.645 % (at least 90), 281 of 282 covered
   mutants    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants    pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   ir         pass drop/VDD: 0.64016 % (at most 3), 4.03 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_6: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals      pass power_mw: 23.225 (at most 28)
   goals      pass placed_cells: 64855 (at most 65500)
   goals      pass cell_area_um2: 8900.4 (at most 8950)
   rebuilt    pass handoff/1_3/trellis_optimizer.lef: equals build/1_6/handoff/trellis_optimizer.lef
   equiv      pass registers: 7148 of 7148 registers' next states proved equal to the synthesised netlist
   ir         pass drop/VDD: 0.61698 % (at most 3), 3.89 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)

The crossing check takes the two handshakes, the two synchronizers of the
returned resets and the qualified held words of signoff's configuration
for release 1.6 (signoff/trellis_optimizer.handshake_1_6.toml). No
mutant of either draw survives in the changed bridge or sequencer logic.
The survivors are listed in tb/README.rst.

Own checks
----------

The own checks ran after each sign-off of step c. The 900 MHz part's were
stopped after the floorplan check to free the machine for the release
runs, so its spare, grid and recovery checks ran only in its release run.
Two checks failed:

.. code-block:: text

   1,000 MHz  FAIL utilization at the floorplan 54.84% (band 53.5% to 54.5%)
   900 MHz    FAIL ss: the hop's setup slack is 4361.2 ps flat and 4383.1 ps from the views

- The 1,000 MHz part's synthesis at 1.000 ns drew 59,339 cells and
  12,663 um2 (macros included) for release 1.6's RTL, where release 1.5's
  gave 58,571 cells. The RTL adds about 15 flops and two clock gates, so
  most of the rise is the synthesis draw, which moves by about 2% with any
  change of the text. Two trials on a copy of the synthesis script, not
  kept: four draws kept the same build by the estimate, and the high
  effort setting gave 12,355 um2 for a worst estimated slack of -348 ps
  against -166 ps. Neither was taken, and the miss stands. The 900 MHz
  part has 54.19%.
- The 900 MHz part's ring hop reads 21.9 ps less setup slack flat than
  from the Liberty views at SS, against the check's 10 ps. The path ends
  at the east copy's input clock gate of the ring node, through three hold
  cells that the hold repair put on ``ring_in_valid``, and the view's setup
  arc for that port is the more optimistic by that much. The hop has
  4.36 ns of slack. The 1,000 MHz part reads 6.3 ps, and release 1.4 read
  3.0 ps.

Not run here: the release bars, and the streaming-window power of either
part, which the release runs take.
