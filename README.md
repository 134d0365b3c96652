# Argentinosaurus-TQ

Argentinosaurus-TQ is a VP8 trellis coefficient optimizer. It takes groups of
four 4x4 blocks from the quantizer on its north edge, searches each block in
reverse scan order over three context states, and sends the chosen levels,
each block's end-of-block position and its RD cost to the token packer on its
south edge. Token probabilities arrive once a frame over a register ring that
crosses the block from west to east. The block, `trellis_optimizer`, is
hardened in ASAP7 with six SRAM macros and four lanes, and is placed four
times side by side in an encoder SoC. It comes as two parts, 1,000 MHz
(release 1.5) and 900 MHz (release 1.4), and each is a drop-in for the other.

![Routed layout of release 1.5 (run r29), signal metal M2 to M6](doc/layout.png)

## Targets and results

Release 1.5 is release 1.4's function and RTL with `clk` at 1.000 ns. It has
the same ports, pin order and abstract (release 1.3's) and behaves the same
at the ports, cycle for cycle. Its figures come from run r29 at commit
`9e511e3` (runs/r29_grade_1_5.rst), and its release run r30 at commit
`1e72da4` built the same views. Release 1.4's figures come from run r23 at
commit `5a36944` (runs/r23_recovery_1_4.rst), and its release run r24 at
commit `7e3c186` built the same views. SS is 0.63 V and 100 C with 5% OCV.
Release 1.5 is timed against the speed grade's limits (`clk` at 1.000 ns,
30 ps of setup uncertainty) and release 1.4 against the base limits.
"Sign-off" marks a figure of the sign-off command, and "own check" one of the
project's checks in the same run.

| Target | Limit | Release 1.5, 1,000 MHz (r29, r30) | Release 1.4, 900 MHz (r23, r24) |
|---|---|---|---|
| core clock, setup at SS (func) | 1.111 ns (900 MHz), 1.000 ns for release 1.5 | +25.1 ps at 1.000 ns, TNS 0 (sign-off) | +23.9 ps at 1.111 ns, TNS 0 (sign-off) |
| ring clock, setup at SS (func) | 200 MHz | met (sign-off slack check) | met (sign-off slack check) |
| hold (func), SS / TT / FF | 8 ps uncertainty | +21.4 / +15.6 / +6.7 ps (sign-off) | +24.7 / +15.8 / +9.9 ps (sign-off) |
| scan shift at 100 MHz | setup at SS, hold at FF | +711.9 ps, +6.7 ps (sign-off) | +826.6 ps, +9.9 ps (sign-off) |
| `scan_en` in shift mode | 5 ns of the 10 ns scan period | setup +3.38 ns and hold +135.3 ps at SS, +4.07 ns and +48.6 ps at FF (own check) | setup +3.51 ns and hold +51.1 ps at SS, +4.10 ns and +21.7 ps at FF (own check) |
| port budgets | 445 ps in, 555 ps out, 2.25 ns ring | met with the same absolute budgets at 1.000 ns (sign-off sdc and slack checks) | met (sign-off sdc and slack checks) |
| crossing bounds | Gray bits and toggles 555 ps, 500 ps for release 1.5 | met, arrival spread at most 91.8 ps (own check) | met, arrival spread at most 93.0 ps (own check) |
| clock insertion at SS | at most 350 ps | clk 253.1 ps with the 7 macro pins behind their gates, ring_clk 209.4 ps (own check) | clk 252.2 ps with the 7 macro pins behind their gates, ring_clk 216.3 ps (own check) |
| clock skew at SS | at most 80 ps | clk 33.0 ps, ring_clk 9.1 ps (own check) | clk 22.5 ps, ring_clk 9.0 ps (own check) |
| SLVT share | at most 35% of cells | 10.0% (own check), 29.1% on the global route of the trial r28 | 4.5% (own check) |
| outline | 1.5 times as tall as wide, 54% at the floorplan | the 1.2 outline, 129.600 x 194.400 um (sign-off goals on area, width and height) | the 1.2 outline, 129.600 x 194.400 um (sign-off goals on area, width and height) |
| chip grid | every pin of four abutted copies on one track pattern a layer | 884 of 884 pins on the kit's tracks, abstract equal to release 1.3's (own check, sign-off rebuilt check) | 884 of 884 pins on the kit's tracks, abstract equal to release 1.3's (own check, sign-off rebuilt check) |
| signal layers | M1 to M6, M7 clear | no signal above M6 (sign-off), 1,805 of 2,025 M7 tracks free (own check) | no signal above M6 (sign-off), 1,805 of 2,025 M7 tracks free (own check) |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 0.64% VDD, 0.45% VSS (sign-off) | 0.62% VDD, 0.43% VSS (sign-off) |
| spare cells | three changes of about 10 flops and 40 gates | all 36 scan flops and 128 gates free at release 1.2's places, each cluster at most 13.5 um from its unit (own check) | all 36 scan flops and 128 gates free at release 1.2's places (own check) |
| full scan | every flop on a chain | 8 chains stitched on the final placement, 7,139 flops shifted (own check) | 8 chains stitched on the final placement, 7,139 flops shifted (own check) |
| command queue | a ninth build or swap is dropped and reported (interface note) | as in release 1.3 (sign-off bench and gate simulation at 1.000 ns) | as in release 1.3 (sign-off bench and gate simulation) |
| lane rate | one block per lane every 18 cycles | 18 cycles (sign-off goal, bench at 1.000 ns) | 18 cycles (sign-off goal, bench) |
| group latency | at most 53 cycles, equal for every group | 49 cycles for every group (sign-off goal, bench at 1.000 ns) | 49 cycles for every group (sign-off goal, bench) |
| results | bit-exact to the C model | 12 bench runs pass at 1.000 ns, four with the guard's steps (sign-off) | 12 bench runs pass, four with the guard's steps (sign-off) |
| coverage | 90% lines and branches | 100% lines, 99.6% branches of the patched RTL (sign-off) | 100% lines, 99.6% branches of the patched RTL (sign-off) |
| mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) |
| cells | about 58,500 synthesized and 65,100 placed (specification, section Size), at most 65,500 placed for release 1.4 | 58,571 synthesized, 66,075 placed (sign-off) | 58,085 synthesized, 64,911 placed (sign-off goal) |
| Liberty views at SS, TT, FF | port timing within 10 ps of the block | 5.3 / 4.0 / 3.4 ps (own check) | 5.3 / 3.6 / 3.1 ps (own check) |
| ring hop between abutted instances | | hold +63.9 ps at FF, flat timing within 5.5 ps (own check) | hold +62.1 ps at FF, flat timing within 3.0 ps (own check) |
| power, workload at SS | at most 28.0 mW | 24.58 mW at 1.000 GHz (sign-off goal) | 23.28 mW (sign-off goal) |
| cell area | at most 8,950 um2 for release 1.4 | 9,028.0 um2 (sign-off) | 8,912.8 um2 (sign-off goal) |
| standard-cell leakage at SS | at most 60% of release 1.3's 0.995 mW for release 1.4 | 0.809 mW (sign-off's instance table, no limit for release 1.5) | 0.536 mW, 53.9% (own check on sign-off's instance table) |
| power in the streaming window | no limit for release 1.5, below release 1.3's 42.13 mW for release 1.4 | 41.23 mW at 1.000 GHz: 16.66 mW in the standard cells, 14.72 mW in the macro clock pins, 9.0 mW that sign-off adds for the macros (sign-off's power check over the window, r37) | 37.48 mW (own check on the window run of r23) |
| abstract and pin order | release 1.3's, byte for byte | equal (sign-off rebuilt check) | equal (sign-off rebuilt check) |

The `cells` figure of the locked limits, 100,000, is a ceiling rather than
the planned size. Sign-off's size check holds the synthesized cells to at
most 1.5 times it. It is set at twice the planned size because synthesis
settings alone move the count by half.

## Status

- Release 1.5, the 1,000 MHz part, is commit `1e72da4`. Run r30 signed it
  off from a clean checkout with the lock in place and the release bars
  (`signoff run --release`), and gave SIGNOFF PASS as
  `trellis_optimizer-1_5` on the speed grade's limits. The lock, goals
  (24.58 mW against 28.0 mW), record and rebuilt checks passed, every own
  check passed and every self-test failed its broken input. Its views equal
  run r29's (runs/r30_release_1_5.rst).
- Release 1.4, the 900 MHz part, is commit `7e3c186`, signed off by run r24
  with the release bars from a clean checkout and with every view equal to
  run r23's (runs/r24_release_1_4.rst).
- From `1e72da4`, runs r31 to r33 signed off releases 1.4, 1.3 and 1.2 with
  their views, and run r34 rebuilt releases 1.1 and 1.0 to theirs.
- Release 1.5.1, the hand-off, changes no part or view. Its code is commit
  `15e81ed`, and the commits after it change only documents and records.
  It measured release 1.5's streaming-window power (run r37), put release
  1.5's placement into CI (run r36), added the supply pins to the floorplan
  check and corrected runs r28 and r29 (N1 to N5 of the design review).
  From its code, every release rebuilt to its release run's views (runs
  r37 and r38).

The figures in this README come from runs r23 and r29 (commits `5a36944`
and `9e511e3`), and the window power of release 1.5 from run r37
(commit `15e81ed`, the same views).

### Closed in release 1.5

- The trial r28 showed that release 1.4's RTL closes at 1.000 ns with no
  RTL change.
- The test patch for the exact 5:1 ring ratio (M1), the configuration and
  modes of its own at 1.000 ns (M2 to M4) and the latency table without a
  traceback pad (M5).
- The older releases' runs from the new release's commit (L1), the tree
  stage without the sizing-down step (L2) and the README's command table
  (L3).

Closed in release 1.5.1: the short README (N1), release 1.5's window power
(N2), CI on release 1.5 (N3) and the corrected records r28 and r29 (N4).
N5 stays open below. The review table in doc/design_review.rst gives each
with its covering runs.

### Open or weak

The first three items are left on the signed-off release 1.5, because every
check passes and a change would lay out the released views again.

- Release 1.5's hold at FF is +6.7 ps at sign-off (+8.5 ps in flat timing of
  abutted instances), against release 1.4's +9.9 ps. Its hold margin stayed
  at release 1.4's 10 ps, which was set from a gap of 0.2 ps, but release
  1.5's gap from the flow's estimate to sign-off is 3.3 ps (10.04 ps at FF
  on the global route, 6.72 ps at sign-off, run r29). A later 1.5 layout
  takes the margin from the measured gap.
- The setup repair on release 1.5's global route ran for one 2.3 ps end
  against its 10 ps aim and resized 25,928 cells. That cost about 360 more
  hold cells than the trial without it and part of the rise in
  standard-cell leakage to 0.809 mW, of which 0.524 mW is in the 10.0% of
  cells that stay SLVT.
- The failure message of the guard's calibration in release 1.5's test
  patch still says "4 and 5" when it read other spacings (tb/README.rst has
  the calibration).
- Release 1.5's guard calibration at an exact 5:1 ratio covers one ring
  phase a seed (tb/README.rst).
- The scan class of hold buffers fell from 2,600 to 994 but did not vanish,
  since hops between neighbours get their hold from cells alone where they
  cross leaves of the tree. The repair on the global route strings about 20
  hold cells onto each end that it takes.
- Release 1.4's sizing-down step before routing saves nothing, since the
  setup repair before it already sizes cells for area (run r23).
- Release 1.4's setup at SS (+23.9 ps) and hold at FF (+9.9 ps) are smaller
  than release 1.3's, since the threshold-voltage stage spends slack down
  to its floors.
- The guard's tests time a ninth command against a swap that leaves the
  queue, not against a build that finishes, and rest on the interface
  note's statement of the cycle in which an idle swap acts (tb/README.rst).
- The locked 1.1 outline is 1.5458 times as tall as it is wide, where the
  requirements ask for 1.5, so it fails the floorplan check and stands in
  signoff/pending as the project's own row. The 1.0 outline fails the grid
  check and the trial chip route on one track pattern, as G1 states. Each is
  built only to rebuild its release.
- The macros are timed from their typical-only views with a 10% derate, so
  every figure that passes through a macro, the gates' enables among them,
  is an estimate.
- The sign-off DRC deck checks a draw of the die's windows each run, and the
  kit has no antenna rules.
- Five mutants survive sign-off's draw, and a draw with another seed misses
  the bar over all modules. Both are listed in tb/README.rst.
- Release 1.5's stitch stage adds eight scan-out buffers whose supply pins
  stay open until the finish stage connects them. The floorplan check
  therefore holds supply pins on the floorplan only, and sign-off's LVS
  holds the final layout (run r36).
- CI takes release 1.5 only through placement and chain stitching. Its
  clock tree, routing and whole sign-off run in `make RELEASE=1_5 signoff`.

## Building and signing off

`make RELEASE=1_5 signoff` builds and signs off release 1.5. It applies the
guard's and the gates' patches and release 1.5's test patch to a copy of the
RTL and testbench in build/1_5, whose design description gives `clk`
1.000 ns. It synthesizes the copy to release 1.5's constraints, runs the
layout with release 1.5's own stages and signs it off as
`trellis_optimizer-1_5` with
signoff/release_1_5/trellis_optimizer.grade_1000.toml. The own checks then
run, and they read the core period and the bounds that follow it from
release 1.5's constraints. `make RELEASE=1_5 signoff-window` is release
1.5's streaming-window power run. It holds the built views to run r29's
SHA-256 and then runs the power check alone over the window on the built
layout.

`make RELEASE=1_4 signoff` applies the guard's and the gates' patches to a
copy in build/1_4, synthesizes it, runs the layout with release 1.4's own
stages and signs it off with signoff/release_1_4/trellis_optimizer.toml. The
own checks follow, and the recovery check among them takes the
streaming-window run of signoff/release_1_4/streaming.toml.

`SIGNOFF_ARGS=--release` adds the release bars, as in runs r24 and r30.

### Older releases

- Release 1.3 is commit `0297a61`, signed off by run r19. `make RELEASE=1_3
  signoff` rebuilds release 1.2's database, holds it to release 1.2's
  SHA-256 and redoes the metal-only change. Its figures are in
  doc/release_notes.rst, section Release 1.3.
- Release 1.2 is commit `2e142eb`, signed off by run r15, and rebuilds with
  `make signoff`. Its figures are in doc/release_notes.rst, section
  Release 1.2.
- Release 1.1 is commit `a2645b3`, signed off by run r12, and rebuilds with
  `make signoff OUTLINE=1_1`. Its figures are in doc/release_notes.rst,
  section Release 1.1.
- Release 1.0 is commit `40a6307`, signed off by run r10, and rebuilds with
  `make signoff OUTLINE=1_0`. Its figures are in doc/release_notes.rst,
  section Release 1.0.

Every target takes `RELEASE=1_5`, `RELEASE=1_4`, `RELEASE=1_3` or an outline
(`OUTLINE=1_2` by default, `OUTLINE=1_1` or `OUTLINE=1_0`), and builds in
build/RELEASE or build/OUTLINE.

## Using the repository

The documents are in doc/: the specification, the interface note, the
design review, the integration note and the release notes. The views that
the chip reads as text are in handoff/1_5 (1,000 MHz) and handoff/1_4
(900 MHz), and the older releases' in handoff/1_3 to handoff/1_0. Release
1.2's RTL is in rtl/, and the patches of releases 1.3 to 1.5 with release
1.3's spare map are in eco/. The C reference model is in model/, the
testbench in tb/, the test cases in tests/cases/, the constraints by mode in
constraints/ (release 1.5's in constraints/release_1_5/), the layout flow in
flow/ (the own stages of releases 1.4 and 1.5 in flow/release_1_4/ and
flow/release_1_5/), the own checks in scripts/ and the run records in runs/.

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst (tools/ holds everything that is specific to them), with
OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the model's check, `signoff run --only lock,design,bench,coverage,mutants` of release 1.2 and of the patched copies of releases 1.3, 1.4 and 1.5, lint of the patched RTL, synthesis, the flow through placement, equivalence of the placed netlist, early sign-off on the placed DEF, and the floorplan check of the 1.2 outline, then release 1.5's synthesis at 1.000 ns, the flow through placement and chain stitching, equivalence of the placed netlist to release 1.5's patched copy, early sign-off on the stitched placement and the floorplan check |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the whole `signoff run`, and the project's own checks |
| `make RELEASE=1_5 signoff-window` | the power check alone over the streaming window on release 1.5's built layout, once the built views have run r29's SHA-256 |
| `make checks` | the project's own checks (four-state reset simulation, SLVT share, clock insertion and skew, M7, abutment, Liberty views, scan shift, crossing spread, timing excerpts, LEF abstract, trial chip route, ring hop, flat timing of two instances, the floorplan check, the track grid and seams of four copies, for the 1.2 and 1.1 outlines the spare cells, held to the spare map in release 1.3, in release 1.3 the check of its start against release 1.2's SHA-256, and in release 1.4 only the recovery check of leakage and window power, which was that release's goal) |
| `make checks-selftest` | each own check on a broken input, which it must fail |
| `make handoff` | GDS, LEF abstract, early and late Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of each mode (and flat at each corner), pin-order file, in build/OUTLINE/handoff |
| `make handoff-commit` | copies the LEF, Liberty and pin-order views of a new build into handoff/OUTLINE, which sign-off holds equal to each rebuild |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
From a fresh clone with an empty HOME it took 15 min 52 s in run r36.
