Release notes
=============

Release 1.7
-----------

Release 1.7 of ``trellis_optimizer`` lays out release 1.6's function again,
in the same two parts: the 900 MHz part (``RELEASE=1_7``, signed off as
``trellis_optimizer-1_7`` against the base limits) and the 1,000 MHz part
(``RELEASE=1_7_1000``, ``trellis_optimizer-1_7_1000`` against the speed
grade's limits). Each replaces release 1.6's part of the same clock with
the same RTL, ports, pin order, abstract and cycle behaviour. Release 1.7
is commit ``069e0fa``, signed off by runs r45 and r46 with the release bars
from a clean checkout. Its development runs are r44.

What changed against 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.6 missed three of the project's own checks, and release 1.7
  meets them: the 1,000 MHz part's utilization at the floorplan (54.84%,
  now 53.58%), the 900 MHz part's flat timing of the ring hop against the
  views (21.9 ps at SS, now at most 3.0 ps at every corner) and its spare
  clusters (lanes 1 and 2 at 50.3 and 52.7 um, now at most 14.1 um).
- Synthesis of the 1,000 MHz part runs at high effort, which gives 56,246
  cells where release 1.6 had 59,339.
- Every ring data and valid pin has a buffer of its own beside it, and
  hold cells stand behind the input buffers. Both parts take release 1.5's
  lane placement, so each lane lies on its spare cluster.
- RTL and tests: release 1.6's, unchanged. Layout: new runs, with the
  stages named in the specification, section Release 1.7. The abstract and
  pin order equal release 1.3's. The Liberty views are new and all masks
  differ.

Views handed off
~~~~~~~~~~~~~~~~

The views in handoff/1_7 (900 MHz) and handoff/1_7_1000 (1,000 MHz) are
release 1.7's. ``make RELEASE=1_7 handoff`` and ``make RELEASE=1_7_1000
handoff`` build the rest.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1,000 MHz part
     - 900 MHz part
   * - core clock, setup at SS
     - 1.000 ns, 30 ps uncertainty; 1.111 ns, 33.3 ps
     - +25.4 ps
     - +26.1 ps
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +27.0 / +16.9 / +10.2 ps
     - +24.3 / +15.6 / +9.2 ps
   * - power, workload at SS
     - 28.0 mW
     - 24.49 mW at 1.000 GHz
     - 23.29 mW
   * - power in the streaming window at SS
     - none; below 42.13 mW for the 900 MHz part
     - 41.01 mW at 1.000 GHz
     - 37.55 mW
   * - placed cells, cell area
     - 65,500 and 8,950 um2 for the 900 MHz part
     - 63,040, 8,782.5 um2
     - 64,420, 8,875.8 um2
   * - utilization at the floorplan (own check)
     - 53.5% to 54.5%
     - 53.58%
     - 54.19%
   * - abstract and pin order
     - release 1.3's, byte for byte
     - equal
     - equal
   * - clock insertion and skew at SS, macro pins included
     - 350 ps, 80 ps
     - clk 250.1 and 26.3 ps, ring_clk 212.9 and 10.9 ps
     - clk 243.4 and 27.2 ps, ring_clk 204.5 and 14.2 ps
   * - SLVT share
     - 35%
     - 9.3%
     - 4.8%
   * - crossing spread
     - 500 ps; 555 ps
     - 96.3 ps
     - 91.7 ps
   * - Liberty views against the block
     - 10 ps
     - 7.8 / 6.0 / 6.1 ps
     - 6.4 / 7.5 / 8.8 ps
   * - ring hop, flat against the views
     - 10 ps
     - 2.3 ps
     - 3.0 ps
   * - static IR drop
     - 3% a rail
     - 0.64% VDD, 0.45% VSS
     - 0.62% VDD, 0.43% VSS
   * - spare cells (own check)
     - all free, each cluster within 25 um of its unit
     - 36 flops, 128 gates, at most 4.1 um
     - 36 flops, 128 gates, at most 14.1 um
   * - standard-cell leakage
     - 60% of release 1.3's for the 900 MHz part
     - 0.646 mW
     - 0.553 mW, 55.6%
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles
     - 18, 49 cycles
   * - coverage and mutants of the patched RTL
     - 90%; 85% of 30, 70% of 20
     - 100% lines, 99.6% branches; 90%, 85%
     - the same

Open or weak
~~~~~~~~~~~~

- The 1,000 MHz part's utilization at the floorplan, 53.58%, lies
  0.08 points above the band's floor.
- The 900 MHz part's Liberty views are within 8.8 ps of the block at FF,
  against 10 ps (5.2 ps in release 1.6), on ``scan_out[6]``.
- The 1,000 MHz part keeps release 1.5's hold margin of 10 ps and its
  global route's setup aim of 10 ps.
- The status steps, the guard's tests and the mutant draw keep release
  1.6's weak points (tb/README.rst), and the macro figures rest on
  typical-only views.
- CI places the 1,000 MHz part through chain stitching and not the
  900 MHz part (run r48).

Release 1.6
-----------

Release 1.6 of ``trellis_optimizer`` mends the status that the ring reads
around a reset of one side alone, in both parts that the chip integrates:
the 900 MHz part (``RELEASE=1_6``, signed off as ``trellis_optimizer-1_6``
against the base limits) and the 1,000 MHz part (``RELEASE=1_6_1000``,
``trellis_optimizer-1_6_1000`` against the speed grade's limits). Each
replaces the part of the same clock, release 1.4 or 1.5, with the same
ports, pin order, abstract and cycle behaviour. Release 1.6 is commit
``ed281c6``, signed off by runs r40 and r41 with the release bars from a
clean checkout. Its development runs are r39.

What changed against 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The status replies around a reset. In releases 1.2 to 1.5 the core's
  state and the completion counts cross in one handshake whose two halves
  are reset by each domain's own synchronized resets, which act at
  different times. Around a ring reset alone the reply to the read at E + 2
  read 000 instead of the core's state, and the reply at the edge that
  first sampled ``ring_rst_n`` low could show ``swap_pending``. Around a
  core reset alone, the replies just before ``core_reset`` showed could
  show both pending bits with nothing pending. A controller that followed
  the integration note could then send a swap again and exchange the
  halves back. Release 1.6 carries the two in separate handshakes, each
  reset on the ring side first and on the core side only when the ring
  side's reset, synchronized back, arrives. The interface note's section
  Resets gives what each reply shows across each reset.
- A build or swap accepted after a ring reset that finds the queue still
  full of older commands is dropped and clears its pending bit like any
  drop. In release 1.5 and 1.4 its pending bit stayed set until the last
  older command of its kind acted.
- RTL: ``eco/status_rtl.patch`` after the gates' patch (the bridge, the
  handshake's comment, the sequencer's drop mark and the top's wiring).
  Tests: ``eco/status_tb.patch``, the status steps on the ``core_reset``
  run, which fail on releases 1.4 and 1.5's RTL (39 and 38 errors).
- Layout: new runs of release 1.4's and release 1.5's stages, unchanged.
  The abstract and pin order equal release 1.3's. The Liberty views are
  new and all masks differ.

Views handed off
~~~~~~~~~~~~~~~~

The views in handoff/1_6 (900 MHz) and handoff/1_6_1000 (1,000 MHz) are
release 1.6's. ``make RELEASE=1_6 handoff`` and ``make RELEASE=1_6_1000
handoff`` build the rest.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1,000 MHz part
     - 900 MHz part
   * - core clock, setup at SS
     - 1.000 ns, 30 ps uncertainty; 1.111 ns, 33.3 ps
     - +25.1 ps
     - +25.0 ps
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +28.3 / +16.6 / +10.1 ps
     - +23.4 / +18.1 / +9.6 ps
   * - power, workload at SS
     - 28.0 mW
     - 24.55 mW at 1.000 GHz
     - 23.23 mW
   * - power in the streaming window at SS
     - none; below 42.13 mW for the 900 MHz part
     - 41.16 mW at 1.000 GHz (run r40)
     - 37.45 mW (run r41)
   * - placed cells, cell area
     - 65,500 and 8,950 um2 for the 900 MHz part
     - 65,581, 9,045.8 um2
     - 64,855, 8,900.4 um2
   * - utilization at the floorplan (own check)
     - 53.5% to 54.5%
     - 54.84%, missed
     - 54.19%
   * - abstract and pin order
     - release 1.3's, byte for byte
     - equal
     - equal
   * - clock insertion and skew at SS, macro pins included
     - 350 ps, 80 ps
     - clk 251.0 and 27.3 ps, ring_clk 200.3 and 9.6 ps
     - clk 253.9 and 26.1 ps, ring_clk 218.2 and 12.5 ps
   * - SLVT share
     - 35%
     - 9.8%
     - 4.3%
   * - crossing spread
     - 500 ps; 555 ps
     - 98.9 ps
     - 101.9 ps
   * - Liberty views against the block
     - 10 ps
     - 6.9 / 5.7 / 5.8 ps
     - 6.5 / 5.4 / 5.2 ps
   * - ring hop, flat against the views
     - 10 ps
     - 6.3 ps
     - 21.9 ps at SS, 14.2 ps at TT, missed
   * - static IR drop
     - 3% a rail
     - 0.64% VDD, 0.45% VSS
     - 0.62% VDD, 0.43% VSS
   * - spare cells (own check)
     - all free, each cluster within 25 um of its unit
     - 36 flops, 128 gates, at most 19.9 um
     - all free, lanes 1 and 2 at 50.3 and 52.7 um, missed
   * - standard-cell leakage
     - 60% of release 1.3's for the 900 MHz part
     - 0.673 mW
     - 0.538 mW, 54.1%
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles
     - 18, 49 cycles
   * - coverage and mutants of the patched RTL
     - 90%; 85% of 30, 70% of 20
     - 100% lines, 99.6% branches; 90%, 85%
     - the same

Open or weak
~~~~~~~~~~~~

- Three of the project's own checks fail, while the sign-off command
  passes both parts with the release bars (runs r40 and r41), so release
  1.6 is not signed off by the project's rule. Release 1.7 meets them. The
  1,000 MHz part's utilization at the floorplan is 54.84%, over the band of
  53.5% to 54.5%, because synthesis at 1.000 ns drew 768 more cells than
  for release 1.5's RTL. In the 900 MHz part the flat timing of the ring
  hop reads up to 21.9 ps less setup slack than the views, and lanes 1 and
  2 lie 50.3 and 52.7 um from their spare clusters, because release 1.4's
  placement stage does not hold the lanes to them.
- The 1,000 MHz part keeps release 1.5's stages, so its hold margin is
  still 10 ps against the gap of 3.3 ps measured in release 1.5, and its
  global route repairs setup toward a 10 ps aim.
- The status steps judge bits 3 and 4 across a core reset at half of the
  offsets and bit 6 at the other half, load one plane type, and cover one
  ``clk`` phase a seed at 1.000 ns (tb/README.rst).
- The macro figures rest on typical-only views, the DRC deck checks a draw
  of windows, and the guard's tests and mutant draws keep their weak points.

Release 1.5.1
-------------

Release 1.5.1 is the hand-off of the two current parts, release 1.5 at
1,000 MHz and release 1.4 at 900 MHz. It changes no RTL, constraint, layout
stage or view, so both parts and their views in ``handoff/1_5`` and
``handoff/1_4`` are as released. Its code is commit ``15e81ed``, and the
commits after it change only documents and run records.

- The README is short and gives the targets against the two parts only.
  The older releases' figures are in their sections below.
- Release 1.5's power over the streaming window was measured on its
  signed-off layout, rebuilt and held to run r29's SHA-256 first (run
  r37). It is 41.23 mW at 1.000 GHz, against 37.48 mW for release
  1.4 and 42.13 mW for release 1.3. It has no limit of its own.
- CI places release 1.5 (synthesis at 1.000 ns, placement and chain
  stitching, equivalence, the early sign-off and the floorplan check) in
  place of the 1.0 outline, and took 15 min 52 s from a fresh clone (run
  r36).
- The floorplan check holds every supply pin to VDD or VSS. CI's placement
  of releases 1.2 and 1.5 passed with the ground connected to no pin until
  then (run r36).
- Runs r28 and r29 are corrected (N4): the two enables that r28's class
  table left out are the rate table's, named with the others and their
  slack (run r35), and r29's macro power rows are on one basis.
- Every release rebuilt from this job's code to its release run's views
  (runs r37 and r38).

Release 1.5
-----------

Release 1.5 of ``trellis_optimizer`` is the 1,000 MHz speed grade of release
1.4: the same function, RTL, ports, pin order, abstract and cycle behaviour,
with ``clk`` at 1.000 ns. It is signed off as ``trellis_optimizer-1_5``
against the speed grade's limits, which are the base limits with ``clk`` at
1.000 ns and 30 ps of setup uncertainty. Release 1.4 stays the 900 MHz part.
Release 1.5 is commit ``1e72da4``. It was signed off by run r30: ``make
RELEASE=1_5 signoff`` with ``signoff run --release``, from a clean checkout
with the lock in place and empty build folders. The run gave SIGNOFF PASS
with the release bars, the lock, goals, record and rebuilt checks passing,
every own check passed, and each own check failed its broken input in the
self-tests. Every view that it built equals the development run r29's.
From the release commit, run r31 signed off release 1.4 with every view
equal to r23's, runs r32 and r33 signed off releases 1.3 and 1.2 with their
views, and run r34 rebuilt releases 1.1 and 1.0 to the views of r12 and r10.

What changed against 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- The core clock is 1.000 ns. Four instances take 222 M groups/s, against
  200 M groups/s at 900 MHz.
- No RTL change. The trial r28 synthesized release 1.4's RTL to 1.000 ns
  and closed it through the global route with no failing path class, so no
  logic was retimed and the lane keeps its 8 stages.
- A test patch (``eco/grade_tb.patch``) after the guard's makes the guard's
  calibration wait for the spacings between ring edges that occur at the
  run's clocks. At exactly 5:1 the swap run had hung (M1). No check
  changed, and an exact ratio covers one ring phase a seed.
- Constraints of its own (``constraints/release_1_5``): the Gray pointer and
  toggle bound is 500 ps, the FIFO entry and reset bound 1.000 ns, and the
  port budgets stay 445 ps in and 555 ps out (the specification, section
  Release 1.5).
- Layout stages of its own (``flow/release_1_5.mk``,
  ``flow/release_1_5/``): each lane placed on its spare cluster, no
  sizing-down step on the tree (L2), a global route stage that reports
  slack by path class and SLVT by cone.
- Liberty views are new. Power is 24.58 mW on the workload at 1.000 GHz,
  against 23.28 mW for release 1.4 at 900 MHz.

Views handed off
~~~~~~~~~~~~~~~~

The views in handoff/1_5 are those of the 1,000 MHz part. The LEF abstract
and the pin-order file equal release 1.3's (sign-off's rebuilt check against
handoff/1_3 in every 1.5 run). ``make RELEASE=1_5 handoff`` builds the rest,
and the run records give the SHA-256 of every built view.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in r29 and r30
   * - core clock, setup at SS
     - 1.000 ns, 30 ps uncertainty
     - +25.1 ps
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +21.4 / +15.6 / +6.7 ps
   * - power, workload at 1.000 GHz, SS
     - 28.0 mW
     - 24.58 mW
   * - power in the streaming window at 1.000 GHz, SS
     - none
     - 41.23 mW (run r37, release 1.5.1)
   * - abstract and pin order
     - release 1.3's, byte for byte
     - equal
   * - clock insertion and skew at SS, macro pins included
     - 350 ps, 80 ps
     - clk 253.1 and 33.0 ps, ring_clk 209.4 and 9.1 ps
   * - SLVT share
     - 35%
     - 10.0% (29.1% on the trial's global route)
   * - crossing spread
     - 500 ps
     - 91.8 ps
   * - Liberty views against the block
     - 10 ps
     - 5.3 / 4.0 / 3.4 ps
   * - static IR drop
     - 3% a rail
     - 0.64% VDD, 0.45% VSS
   * - spare cells
     - all free, each cluster within 25 um of its unit
     - 36 flops, 128 gates, at most 13.5 um
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles
   * - coverage and mutants of the patched RTL at 1.000 ns
     - 90%; 85% of 30, 70% of 20
     - 100% lines, 99.6% branches; 93.3%, 85%

Open or weak
~~~~~~~~~~~~

- Hold at FF is +6.7 ps, less than release 1.4's +9.9 ps. The flow's
  estimate on the global route was 3.3 ps optimistic at 1.000 ns.
- The setup repair on the global route ran on a 2.3 ps end and resized
  25,928 cells, and the hold repair after it added about 360 more cells
  than in the trial. Standard-cell leakage is 0.809 mW, against 0.536 mW in
  release 1.4, most of it in the SLVT cells that setup needs at 1.000 ns.
- The recovery check of release 1.4 (leakage and window power against
  release 1.3's baseline) is not run on release 1.5, whose goal is the
  28.0 mW power limit. The streaming-window power was not measured in
  this release. Release 1.5.1 measured it on the same views (run
  r37).
- The macro figures rest on typical-only views, the DRC deck checks a draw
  of windows, and the guard's tests and mutant draws keep their weak points.

Release 1.4
-----------

Release 1.4 of ``trellis_optimizer`` is commit ``7e3c186``. It is a new
layout of release 1.3's function on the 1.2 outline, with each macro clock
pin behind a gate of its own, and it recovers power and cell area. Its
abstract and pin-order file are release 1.3's byte for byte, so a chip takes
it in place of release 1.3 without change. It was signed off by run r24:
``make RELEASE=1_4 signoff`` with ``signoff run --release``, from a clean
checkout with the lock in place and empty build folders. The run gave
SIGNOFF PASS with the release bars, the lock, goals, record and rebuilt
checks passing, every own check passed, and each own check failed its
broken input in the self-tests. Every view that it built equals the
development run r23's. A first release run at ``d60770f`` passed sign-off
and the own checks with the same views, but its scan self-test stopped on a
placed netlist without chains, and ``7e3c186`` gives the self-tests the
stitched one. From the release commit, run r26 signed off release 1.2 with
every view equal to r15's, and run r27 rebuilt releases 1.1 and 1.0 to the
views of r12 and r10. Run r25 signed off release 1.3 (which rebuilt release
1.2 and held it to r15's SHA-256) with every view equal to r19's, at
``d60770f``. The only change of code from there to the release commit is a
setting that release 1.3's build and checks read with the same value. The
baseline of release 1.3 is run r22.

What changed against 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- Each macro clock pin (the register file's read and write apart) has its
  own clock gate, enabled in exactly the cycles in which that port is
  enabled, with ``scan_en`` as its test enable. The gates are a wrapper of
  their own on ICGx4, each beside its pin and driving it alone (K1). The
  patch is ``eco/gate_rtl.patch``, applied after the guard's patch, and
  the bench, coverage, mutants, four-state simulation and scan shift ran on
  the patched copy with the locked testbench. Results, cycles, ports and
  pins are release 1.3's.
- Every layout step that differs is a stage or setting that only the 1.4
  build reads (``flow/release_1_4.mk``, ``flow/release_1_4/``), so the shared
  stage scripts are unchanged (K2): the signal pins put back at release
  1.3's places, the spare cells at release 1.2's, the chains stitched on the
  final placement before the tree (G3), a hold margin of 10 ps from the
  measured gap, the kit's hold cells, and a stage after routing that moves
  cells outside the clock network to slower thresholds (K3).
- Hold buffers fell from 4,472 to 2,140: 848 on macro inputs against
  2,445, 994 on scan inputs against 2,600, and 307 on functional inputs
  against 636.
- The standard cells' leakage is 0.536 mW, 53.9% of release 1.3's 0.995 mW,
  taken from sign-off's instance table with the macros left out (K4). The
  recovery check holds it to 60% and the streaming-window power below
  release 1.3's.
- All 36 spare flip-flops and 128 spare gates are free.

Views handed off
~~~~~~~~~~~~~~~~

The views in handoff/1_4 are those to integrate. The LEF abstract and the
pin-order file equal release 1.3's (sign-off's rebuilt check against
handoff/1_3 in every 1.4 run), and the Liberty views are new. ``make
RELEASE=1_4 handoff`` builds the rest, and the run record gives the SHA-256
of every built view.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in r24
   * - power, workload at SS
     - 28.0 mW
     - 23.28 mW (34.88 mW in release 1.3)
   * - standard-cell leakage at SS
     - 0.597 mW, 60% of release 1.3's
     - 0.536 mW
   * - power in the streaming window
     - below 42.13 mW
     - 37.48 mW
   * - placed cells
     - 65,500
     - 64,911
   * - cell area
     - 8,950 um2
     - 8,912.8 um2
   * - abstract and pin order
     - release 1.3's, byte for byte
     - equal
   * - core clock, setup at SS
     - 900 MHz
     - +23.9 ps
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +24.7 / +15.8 / +9.9 ps
   * - clock insertion and skew at SS, macro pins included
     - 350 ps, 80 ps
     - clk 252.2 and 22.5 ps, ring_clk 216.3 and 9.0 ps
   * - macro clock pin slew at SS
     - 320 ps
     - 75.7 to 76.9 ps
   * - SLVT share
     - 35%
     - 4.5%
   * - static IR drop
     - 3% a rail
     - 0.62% VDD, 0.43% VSS
   * - spare cells
     - all free
     - 36 flops, 128 gates
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles
   * - coverage and mutants of the patched RTL
     - 90%; 85% of 30, 70% of 20
     - 100% lines, 99.6% branches; 93.3%, 85%

Open or weak
~~~~~~~~~~~~

- The scan class of hold buffers fell by 62% but did not vanish. Neighbours
  on a chain now have almost no wire between them, so a hop between two
  leaves of the tree gets its hold from cells alone.
- The repair on the global route strings about 20 hold cells onto each end
  that it takes, against about one behind the tree, and a higher margin
  behind the tree made the total worse (run r23).
- The explicit sizing-down step before routing saves nothing and is taken
  back by the repair itself. The setup repair before it already sizes
  cells for area, 884 of them down (run r23).
- Setup at SS is +23.9 ps and hold at FF +9.9 ps, less than release 1.3's,
  because the threshold-voltage stage spends slack down to its floors.
- The macro figures, the gates' enables among them, rest on typical-only
  views. The DRC deck checks a draw of windows, and the kit has no antenna
  rules.
- The guard's tests and the mutant draws are release 1.3's, with the same
  weak points.

Release 1.3
-----------

Release 1.3 of ``trellis_optimizer`` is commit ``0297a61``. It is release
1.2 with the command-queue guard added as a metal-only change on the spare
cells that release 1.2 carries. It was signed off by run r19: ``make
RELEASE=1_3 signoff`` with ``signoff run --release``, from a clean checkout
with the lock in place and empty build folders, which rebuilt release 1.2's
database, held it to r15's SHA-256 and then ran the change. The run gave
SIGNOFF PASS with the release bars, the lock, frozen, goals, record and
rebuilt checks passing, every own check passed, and each own check failed
its broken input in the self-tests. Every view that it built equals the
development run r18's. Beside it, run r20 signed off release 1.2 from the
same commit with every view equal to r15's, and run r21 rebuilt releases
1.1 and 1.0 to the views of r12 and r10 (the run records of r18 to r21).

What changed against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- A build or swap that reaches the sequencer while eight wait, in a cycle
  in which none leaves the queue, is dropped. The drop sets the sticky
  status bit 8, ``command_overflow``, and is reported to the ring side as a
  completion of its kind, so the pending bits still clear. A clear command
  and the core reset clear the bit, and it reaches the ring through the
  status handshake like bits 2 to 6 (the interface note, section Command
  queue guard). Results, rate, latency, ports and pins are release 1.2's.
- Release 1.2's RTL, testbench, runs list, test cases and design
  description are frozen. The RTL change (``eco/guard_rtl.patch``) and the
  guard's tests (``eco/guard_tb.patch``) are patches that make applies to a
  copy in build/1_3, and a patch that needs fuzz or an offset stops the
  build.
- The change is a script on release 1.2's routed database
  (``flow/eco_1_3.tcl``). It uses 26 spares (3 flip-flops and 23 gates),
  moves seven pins of release 1.2 cells and routes the 69 changed nets.
  ``eco/spare_map_1_3.txt`` maps every signal to its spare. The bit's way to
  the east edge runs through repeaters in the lane 2 and lane 3 clusters
  (J1).
- Masks that change: M1 to M6 and V1 to V5. Every cell and its place, the
  fill, the clock tree, the pins and M7 to M9 with V6 to V8 are release
  1.2's (frozen check, goals of no cell added, removed, moved or resized).
- The change's stage first holds the rebuilt release 1.2 netlist, DEF and
  GDS to r15's SHA-256 (J2). The spare check holds the used spares to the
  map (J3). The new handshake pair is a qualified crossing (J4).

Views handed off
~~~~~~~~~~~~~~~~

The views in handoff/1_3 are those to integrate, and the rebuilt check of
r19 found each equal to the one that the run built. The LEF abstract and
the pin-order file equal release 1.2's, and the Liberty figures differ from
release 1.2's by under 0.2 ps. ``make RELEASE=1_3 handoff`` builds the
rest, and the run record gives the SHA-256 of every built view.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are those of the development run r18 at commit ``6f0f96e``
(runs/r18_eco_1_3.rst), whose views the release run r19 built again with the
same SHA-256. Cell
area, leakage and window power are the baseline run r22's on the same
layout. "Sign-off" marks a figure of the sign-off command, and "own check"
one of the project's checks in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in r18 and r19
   * - frozen base layers
     - no cell added, removed, moved or resized, with M7 to M9 and V6 to
       V8 unchanged
     - 0, 0, 0, 0 cells added, removed, moved and resized, 69 nets
       rerouted on M1 to M6, and M7 to M9 and V6 to V8 unchanged
       (sign-off frozen check and goals)
   * - core clock, setup at SS
     - 900 MHz
     - +37.3 ps, TNS 0 (sign-off)
   * - ring clock, setup at SS
     - 200 MHz
     - met (sign-off slack check)
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +41.2 / +28.9 / +15.8 ps (sign-off)
   * - scan shift at 100 MHz, setup at SS / hold at FF
     -
     - +779.0 / +15.8 ps (sign-off)
   * - ``scan_en`` in shift mode, setup / hold
     - 5 ns budget
     - +3.39 ns / +91.5 ps at SS, +4.05 ns / +33.4 ps at FF (own check)
   * - port budgets
     - 445 ps in, 555 ps out, 2.25 ns ring
     - met (sign-off sdc and slack checks)
   * - crossing bounds
     - Gray bits and toggles 555 ps
     - met, arrival spread at most 95.7 ps (own check), and the new status
       bit is a qualified crossing (sign-off)
   * - slew of the changed nets at SS
     - 320 ps
     - at most 202.3 ps, the copy's output to lane 2 (the change stage's
       extraction)
   * - clock insertion and skew at SS
     - 350 ps, 80 ps
     - clk 249.9 and 23.0 ps, ring_clk 210.5 and 8.5 ps (own check)
   * - SLVT share
     - 35%
     - 15.4% (own check)
   * - die
     - 25,193.5 to 25,194.5 um2, 129.600 wide, 194.400 tall
     - 25,194 um2, 129.600 x 194.400 um, the 1.2 outline unchanged
       (sign-off frozen check and goals)
   * - chip grid, four abutted copies
     - one track pattern a layer
     - the 1.2 abstract, unchanged (own check)
   * - signal layers, M7 over the block
     - M1 to M6, M7 clear for the chip
     - no signal above M6 (sign-off), 1,805 of 2,025 M7 tracks free (own
       check)
   * - static IR drop
     - 3% a rail
     - 1.05% VDD, 0.73% VSS (sign-off)
   * - spare cells
     - three changes of about 10 flops and 40 gates
     - 26 used by the change (3 flops, 23 gates), the used ones exactly as
       mapped, 33 flops and 105 gates left (own check)
   * - full scan
     - every flop on a chain
     - 8 chains, 7,136 flops shifted, the used spares included (own check)
   * - command queue
     - a ninth build or swap is dropped and reported (the interface note)
     - dropped, status bit 8 set and the pending bits clear, tested in four
       bench runs and on the changed netlist (sign-off bench and gate
       simulation)
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles for every group (sign-off goals, bench)
   * - results
     - bit-exact to the C model
     - 12 bench runs pass, four with the guard's steps (sign-off)
   * - coverage of the patched RTL
     - 90% lines and branches
     - 100% lines, 99.6% branches, 279 of 280 (sign-off)
   * - mutants of the patched RTL
     - 85% of 30, 70% of 20
     - 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off)
   * - cells
     - none added, removed, moved or resized
     - 66,807 placed (sign-off goals)
   * - Liberty views against the block, SS / TT / FF
     - 10 ps
     - 5.6 / 4.9 / 5.8 ps (own check)
   * - ring hop between abutted instances
     -
     - hold +79.6 ps at FF, flat timing within 7.5 ps (own check)
   * - power, workload at SS
     -
     - 34.9 mW (sign-off)
   * - cell area
     -
     - 9,111.3 um2 (sign-off, r22)
   * - standard-cell leakage at SS, macros left out
     -
     - 0.995 mW (sign-off's instance table, r22)
   * - power in the streaming window
     -
     - 42.13 mW (sign-off's power check alone over the window, r22)

Open or weak
~~~~~~~~~~~~

- G3: the scan chains are stitched on a trial placement and not reordered
  on the final one. It is left for the release after.
- The guard's tests time a ninth command against a swap that leaves the
  queue, not against a build that finishes, whose cycle shows at no port.
  Their arrival calibration rests on the interface note's statement that an
  idle swap takes effect one cycle after it arrives.
- Five mutants survive sign-off's default draw, release 1.2's five. A
  draw with another seed (6) misses the bar over all modules with 25 of 30,
  and nine survivors outside the guard's code, the same with release 1.2's
  bench (tb/README.rst).
- The worst drop is still at the group buffer, and the macros' paths rest
  on typical-only views, as in release 1.2. The DRC deck checks a draw of
  windows, and the kit has no antenna rules.
- The change leaves the sequencer cluster with 4 flip-flops and 8 gates.

Release 1.2
-----------

Release 1.2 of ``trellis_optimizer`` is commit ``2e142eb``. It was
signed off by run r15: ``make signoff`` of the 1.2 outline with ``signoff
run --release``, from a clean checkout with the locked limits in place and
empty build folders. The run gave SIGNOFF PASS with the release bars, the
lock, goals (die area, width and height), record and rebuilt checks
passing, every own check passed, and each own check failed its broken input
in the self-tests. Every view that it built equals the development run
r14's. Beside it, runs r16 and r17 rebuilt releases 1.1 and 1.0 from the
same commit, each with SIGNOFF PASS and every view equal to its release's;
only the own checks that G4 states of the 1.1 outline and G1 of the 1.0
outline fail on them (the run records of r14 to r17).

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is unchanged, frozen since release 1.0. The outline and what
derives from it changed:

- The outline is 129.600 x 194.400 um, 15 x 8.64 um wide and 720 rows
  tall, exactly 1.5 times as tall as it is wide (G4). Die area 25,194 um2
  against 25,964 um2. A core margin of 1.08 um starts the floorplan at
  54.22% (54.35% with the spare cells).
- The macro places, channels, ring pins and spare clusters are derived
  again by the same rules. The survivor macros' y now rounds up to the
  2.16 um grid, so the ring pins stay within the core's height (H1).
- Each outline file sets its core margin, and the strap offsets are given
  from the die's origin, so the M9 straps and M7 landings stay on the die's
  tracks whatever the margin (H2).
- The M8 straps of each net are 5.76 um apart instead of 11.52 um. The
  group buffer reached M8 only along one or two M5 straps up to 9.7 um from
  a stack of its net, which set the worst drop; it fell from 1.69% to
  1.05% on the 1.2 layout, against 2.28% in release 1.1 (G5).
- The floorplan check holds the outline to the requirements' aspect of 1.5
  within a row and 53.5% to 54.5% at the floorplan, and every ring pin
  within the core; the grid check holds M9 straps and M7 landings to the
  die's own tracks.
- ``make OUTLINE=1_1`` and ``make OUTLINE=1_0`` still build releases 1.1
  and 1.0 to the same GDS and views. The M8 pitch is an outline setting, so
  no change of this release reaches their layouts.

Views handed off
~~~~~~~~~~~~~~~~

The views that the chip reads as text are committed in handoff/1_2, and the
rebuilt check of r15 found each equal to the one that the run built: the
LEF abstract, the late and early Liberty view at SS, TT and FF, and the
pin-order file. Releases 1.1 and 1.0 keep theirs in handoff/1_1 and
handoff/1_0. ``make handoff`` builds the rest, and the run record gives the
SHA-256 of every built view.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are those of the development run r14
(runs/r14_outline_1_2.rst), whose views the release run r15 built again.
"Sign-off" marks a figure of the sign-off command, and "own check" one of
the project's checks in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in r14 and r15
   * - core clock, setup at SS
     - 900 MHz
     - +37.3 ps, TNS 0 (sign-off)
   * - ring clock, setup at SS
     - 200 MHz
     - met (sign-off slack check)
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +41.2 / +28.4 / +15.8 ps (sign-off)
   * - scan shift at 100 MHz, setup at SS / hold at FF
     -
     - +779.0 / +15.8 ps (sign-off)
   * - ``scan_en`` in shift mode, setup / hold
     - 5 ns budget
     - +3.39 ns / +91.5 ps at SS, +4.05 ns / +33.1 ps at FF (own check on
       sign-off's reports)
   * - port budgets
     - 445 ps in, 555 ps out, 2.25 ns ring
     - met (sign-off sdc and slack checks)
   * - crossing bounds
     - Gray bits and toggles 555 ps
     - met at every corner, arrival spread at most 95.5 ps (own check)
   * - clock insertion and skew at SS
     - 350 ps, 80 ps
     - clk 249.8 and 23.1 ps, ring_clk 210.2 and 8.5 ps at the latest sink
       (own check), mean insertion 217.2 ps (sign-off)
   * - SLVT share
     - 35%
     - 15.4% (own check)
   * - die
     - 25,193.5 to 25,194.5 um2, 129.600 wide, 194.400 tall
     - 25,194 um2, 129.600 x 194.400 um (sign-off goals on area, width and
       height)
   * - aspect and utilization at the floorplan
     - 1.5, 54%
     - 1.5000, 54.35% (own check), 57.0% routed
   * - chip grid, four abutted copies
     - one track pattern a layer
     - 884 of 884 pins on the kit's tracks, M8 and M9 straps across 3
       seams, straps and landings on the die's tracks (own check)
   * - signal layers, M7 over the block
     - M1 to M6, M7 clear for the chip
     - no signal above M6 (sign-off), 1,805 of 2,025 M7 tracks free over
       one copy (own check)
   * - static IR drop
     - 3% a rail
     - 1.05% VDD, 0.73% VSS (sign-off)
   * - spare cells
     - three changes of 10 flops and 40 gates
     - 36 scan flops and 128 gates in 7 clusters, all tied and fixed, each
       cluster at most 2.5 um from its unit (own check)
   * - full scan
     - every flop on a chain
     - 8 chains, 7,136 flops shifted, the spares included (own check)
   * - command queue
     - a ninth build or swap is dropped and reported (from release 1.3)
     - not guarded
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles for every group (sign-off goals, bench)
   * - results
     - bit-exact to the C model
     - 12 bench runs pass (sign-off)
   * - coverage
     - 90% lines and branches
     - 100% lines, 99.6% branches, 276 of 277 (sign-off)
   * - mutants
     - 85% of 30, 70% of 20
     - 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off)
   * - cells
     - about 58,500 synthesized and 65,100 placed (the specification,
       section Size)
     - 58,816 synthesized, 66,807 placed (sign-off)
   * - Liberty views against the block, SS / TT / FF
     - 10 ps
     - 5.6 / 4.9 / 5.8 ps (own check)
   * - ring hop between abutted instances at FF
     -
     - hold 79.7 ps by the views and 81.0 ps flat, setup +4.65 ns, flat
       timing within 7.5 ps (own check)
   * - power, workload at SS
     -
     - 34.9 mW (sign-off)
   * - cell area
     -
     - 9,111.3 um2 (sign-off in r22 on release 1.3's layout, whose cells
       are release 1.2's unchanged)

Open or weak
~~~~~~~~~~~~

- G3: the scan chains are stitched on a trial placement and not reordered
  on the final one. It is left for the release that recovers area and
  power.
- The 1.1 outline, kept to rebuild release 1.1, is 1.5458 times as tall as
  it is wide and fails the floorplan check; it is the project's own row in
  signoff/pending. The 1.0 outline fails the grid check and the one-pattern
  trial route, as G1 states.
- The worst drop is still at the group buffer, which takes its supply
  through one VSS and two VDD M5 straps.
- A margin of 0.81 um also meets the utilization band and was not built,
  so nothing measured favours 1.08 um over it.
- The macros have typical-only timing views, taken at SS and FF with a 10%
  derate. Every arc and path through a macro is an estimate, the worst hold
  path at FF among them (into the probability store's address).
- The sign-off DRC deck checks a draw of the die's windows in each run, and
  the kit states no antenna rules.
- Five mutants survive sign-off's mutant check (0, 9, 90, 93 and 104).
  None changes what the interface note fixes at the ports.
- At most eight builds and swaps may wait in the bridge, and the block does
  not guard against more. The spare cells are sized for that guard as a
  metal-only change.

Release 1.1
-----------

Release 1.1 of ``trellis_optimizer`` is commit ``a2645b3``. It was
signed off by run r12: ``make signoff`` of the 1.1 outline with ``signoff
run --release``, from a clean checkout with the locked limits in place and
empty build folders. The run gave SIGNOFF PASS with the release bars, the
lock, goals (the 1.1 die area among them), record and rebuilt checks
passing, and every own check passed. Beside it, run r13 rebuilt release
1.0's outline from the same commit and gave SIGNOFF PASS with its own die
area and views (the run records of r12 and r13).

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is unchanged, frozen since release 1.0. The layout changed:

- The outline is 129.600 x 200.340 um, 15 x 8.64 um wide and 742 rows
  tall, so four abutted copies lie on one track and site grid and every pin
  sits on the kit's track of its layer (G1). Die area 25,964 um2 against
  25,973 um2.
- The M9 straps are 10.8 um apart, one twelfth of the width, and the M8
  straps reach both side edges, so the array forms one supply pattern.
- 164 spare cells for metal-only changes (36 scan flip-flops and 128 gates
  in seven clusters, each with its tie cell), fixed at the register
  centroids of the lanes, the sequencer, the bridge and the output side
  (G2).
- The trial chip route runs on one track pattern a layer, and two new own
  checks hold the grid and seams of four abutted copies and the spare cells.
- ``make OUTLINE=1_0`` still builds release 1.0 to the same GDS and views.
  No change of this release reaches that outline's layout.

Views handed off
~~~~~~~~~~~~~~~~

The views that the chip reads as text are committed in handoff/1_1, and the
rebuilt check of r12 found each equal to the one that the run built: the
LEF abstract, the late and early Liberty view at SS, TT and FF, and the
pin-order file. Release 1.0's views are in handoff/1_0, and r13 found them
equal to its rebuild. ``make handoff`` builds the rest, and the run record
gives the SHA-256 of every built view.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are those of run r11 (runs/r11_outline_1_1.rst), whose GDS and
views the release run r12 built again. "Sign-off" marks a figure of the
sign-off command, and "own check" one of the project's checks in the same
run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in r11 and r12
   * - core clock, setup at SS
     - 900 MHz
     - +36.1 ps (sign-off)
   * - ring clock, setup at SS
     - 200 MHz
     - met (sign-off slack check)
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +29.3 / +23.2 / +14.9 ps (sign-off)
   * - scan shift at 100 MHz, setup at SS / hold at FF
     -
     - +781.7 / +14.9 ps (sign-off)
   * - ``scan_en`` in shift mode, setup / hold
     - 5 ns budget
     - +3.36 ns / +94 ps at SS, +4.03 ns / +40 ps at FF (own check)
   * - port budgets
     - 445 ps in, 555 ps out, 2.25 ns ring
     - met (sign-off sdc and slack checks)
   * - crossing bounds
     - Gray bits and toggles 555 ps
     - met, arrival spread at most 91.3 ps (own check)
   * - clock insertion and skew at SS
     - 350 ps, 80 ps
     - clk 243.1 and 18.5 ps, ring_clk 223.9 and 13.7 ps (own check)
   * - SLVT share
     - 35%
     - 21.1% (own check)
   * - die area
     - 25,963.5 to 25,964.5 um2
     - 25,964 um2 (sign-off goal), 129.600 x 200.340 um, aspect 1.5458
   * - chip grid, four abutted copies
     - one track pattern a layer
     - 884 of 884 pins on the kit's tracks, M8 and M9 straps across 3
       seams (own check)
   * - M7 over the block
     - clear for the chip
     - 1,805 of 2,025 tracks free (own check)
   * - static IR drop
     - 3% a rail
     - 2.28% VSS, 1.86% VDD (sign-off)
   * - spare cells
     - three changes of 10 flops and 40 gates
     - 36 flops, 128 gates, all tied and fixed, each cluster at most 3.9 um
       from its unit (own check)
   * - full scan
     - every flop on a chain
     - 7,136 flops shifted (own check)
   * - command queue
     - a ninth build or swap is dropped and reported (from release 1.3)
     - not guarded
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles (sign-off goals, bench)
   * - results
     - bit-exact to the C model
     - pass (sign-off)
   * - coverage
     - 90% lines and branches
     - 100%, 99.6%, 276 of 277 branches (sign-off)
   * - mutants
     - 85% of 30, 70% of 20
     - 28 of 30 (93.3%) and 17 of 20 (85%), 5 survivors (sign-off)
   * - cells
     -
     - 58,816 synthesized, 66,246 placed (sign-off)
   * - Liberty views against the block, SS / TT / FF
     - 10 ps
     - 5.7 / 5.3 / 6.2 ps (own check)
   * - ring hop hold at FF, views / flat
     -
     - 69.2 / 70.3 ps (own check)
   * - power, workload at SS
     -
     - 35.1 mW (sign-off)

Open or weak
~~~~~~~~~~~~

- G3: the scan chains are stitched on a trial placement and not reordered
  on the final one, which costs hold buffers and wire between lanes. It is
  left for the release that recovers area and power.
- The locked 1.1 outline is 1.5458 times as tall as it is wide, where the
  requirements ask for 1.5, and the locked planned size is 100,000 cells
  against about 50,000 in the requirements. Both are the project's own rows
  in signoff/pending.
- The worst static drop rose from 1.83% to 2.28% on VSS, at the group
  buffer, with fewer M9 straps over the narrower core than in release 1.0.
- The macros have typical-only timing views, taken at SS and FF with a 10%
  derate. Every arc and path through a macro is an estimate.
- The sign-off DRC deck checks a draw of the die's windows in each run, not
  all of them, and the kit states no antenna rules.
- Five mutants survive sign-off's mutant check (0, 9, 90, 93 and 104).
  None changes what the interface note fixes at the ports.
- At most eight builds and swaps may wait in the bridge, as the interface
  note states, and the block does not guard against more. The spare cells
  are sized for that guard as a metal-only change.
- A used spare flip-flop serves only its own clock domain, and the change
  that uses spares is not in the RTL, so the bench sees it only once the RTL
  carries it (the integration note, section Spare cells).
- Setup at SS has 36.1 ps of margin and hold at FF 14.9 ps.

Release 1.0
-----------

Release 1.0 of ``trellis_optimizer`` is commit ``40a6307``. It was signed
off by run r10: ``make signoff`` with ``signoff run --release`` for the whole
run, from a clean checkout with the locked limits in place and an empty
build folder. The run gave SIGNOFF PASS with the release bars, the lock,
goals, record and rebuilt checks passing, and every own check passed
(the run record of r10).

Views handed off
~~~~~~~~~~~~~~~~

The views that the chip reads as text are committed in handoff/ (handoff/1_0
from release 1.1 on), and the rebuilt check of r10 found each equal to the
one that the run built:

- the LEF abstract, ``trellis_optimizer.lef``
- the late and early Liberty view at SS, TT and FF,
  ``trellis_optimizer_ss.lib`` and ``trellis_optimizer_ss_early.lib`` and
  the same for TT and FF
- the pin-order file, ``trellis_optimizer.pins``

``make handoff`` builds the GDS, the routed netlist, the DEF, the SPEF of
each corner and the SDC of each mode, flat at each corner. The run record
gives the SHA-256 of every built view, the GDS among them, so that a
rebuild can be compared. The constraints by mode are in constraints/, and
the integration note says how to use all of them.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are those of run r10 (runs/r10_release_signoff.rst), apart
from the track grid, which the own check first measured on this outline in
runs r13 and r17, whose views equal r10's. "Sign-off" marks a figure of the
sign-off command, and "own check" one of the project's checks in the same
run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in r10
   * - core clock, setup at SS
     - 900 MHz
     - +39.0 ps (sign-off)
   * - ring clock, setup at SS
     - 200 MHz
     - met (sign-off slack check)
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +36.3 / +23.6 / +13.5 ps (sign-off)
   * - scan shift at 100 MHz, setup at SS / hold at FF
     - 
     - +823.6 / +13.5 ps (sign-off)
   * - ``scan_en`` in shift mode, setup / hold
     - 5 ns budget
     - +3.16 ns / +86 ps at SS, +3.93 ns / +32 ps at FF (own check)
   * - port budgets
     - 445 ps in, 555 ps out, 2.25 ns ring
     - met (sign-off sdc and slack checks)
   * - crossing bounds
     - Gray bits and toggles 555 ps
     - met, arrival spread at most 95.0 ps (own check)
   * - clock insertion and skew at SS
     - 350 ps, 80 ps
     - clk 249.7 and 22.2 ps, ring_clk 213.8 and 4.8 ps (own check)
   * - SLVT share
     - 35%
     - 13.1% (own check)
   * - die area
     - 25,973 to 25,974 um2
     - 25,973 um2 (sign-off goal), 131.598 x 197.370 um, aspect 1.4998
   * - chip grid, four abutted copies
     - one track pattern a layer
     - 465 pins off the tracks (own check, runs r13 and r17)
   * - M7 over the block
     - clear for the chip
     - 1,836 of 2,056 tracks free (own check)
   * - static IR drop
     - 3% a rail
     - 1.83% VSS, 1.49% VDD (sign-off)
   * - spare cells
     - three changes of 10 flops and 40 gates (from release 1.1)
     - none
   * - full scan
     - every flop on a chain
     - 7,100 flops shifted (own check)
   * - command queue
     - a ninth build or swap is dropped and reported (from release 1.3)
     - not guarded
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles (sign-off goals, bench)
   * - results
     - bit-exact to the C model
     - pass (sign-off)
   * - coverage
     - 90% lines and branches
     - 100%, 99.6%, 276 of 277 branches (sign-off)
   * - mutants
     - 85% of 30, 70% of 20
     - 28 of 30 (93.3%) and 17 of 20 (85%), 5 survivors (sign-off)
   * - cells
     -
     - 58,816 synthesized, 66,388 placed (sign-off)
   * - Liberty views against the block, SS / TT / FF
     - 10 ps
     - 6.6 / 5.1 / 4.5 ps (own check)
   * - ring hop hold at FF, views / flat
     - 
     - 75.7 / 76.8 ps (own check)
   * - power, workload at SS
     - 
     - 34.6 mW (sign-off)

Open or weak
~~~~~~~~~~~~

- The macros have typical-only timing views, taken at SS and FF with a 10%
  derate. Every arc and path through a macro is an estimate.
- The sign-off DRC deck checks a draw of the die's windows in each run, not
  all of them, and the kit states no antenna rules.
- Five mutants survive sign-off's mutant check (0, 9, 90, 93 and 104).
  None changes what the interface note fixes at the ports.
- At most eight builds and swaps may wait in the bridge, as the interface
  note states. The bench never sends more, and the block does not guard
  against it.
- The block is not a whole number of M5 pitches wide, so each abutted copy
  needs its own M5 track pattern in the chip's router (closed in 1.1).
- Setup at SS has 39.0 ps of margin, bound by the lanes' quantizer and
  distortion stages, and hold at FF 13.5 ps, bound by scan-in ports and
  scan hops.
- In the simulator's random two-state start, the RTL's lockstep assertions
  can fire before the first reset. Verilator, which sign-off uses, is clean.
- The reset inputs' Liberty arcs carry the synchronizers' clock latency, so
  the chip must bound them with latency counted.
