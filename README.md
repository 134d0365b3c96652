# Argentinosaurus-TQ

Argentinosaurus-TQ is a VP8 trellis coefficient optimizer. It takes groups of
four 4x4 blocks from the quantizer on its north edge, searches each block in
reverse scan order over three context states, and sends the chosen levels,
each block's end-of-block position and its RD cost to the token packer on its
south edge. Token probabilities arrive once a frame over a register ring that
crosses the block from west to east. The block, `trellis_optimizer`, is
hardened in ASAP7 with six SRAM macros and four lanes, and is placed four
times side by side in an encoder SoC. Release 1.6 comes as two parts,
1,000 MHz and 900 MHz, and each is a drop-in for the other and for releases
1.3 to 1.5.

![Routed layout of release 1.6's 1,000 MHz part (run r39), signal metal M2 to M6](doc/layout.png)

## Targets and results

Both parts have release 1.5's function, ports, pin order and abstract
(release 1.3's), and behave the same at the ports cycle for cycle, apart
from the status replies around a reset, which release 1.6 mends. The
1,000 MHz part is timed against the speed grade's limits (`clk` at 1.000 ns,
30 ps of setup uncertainty) and the 900 MHz part against the base limits.
The figures come from the development runs r39 at commit `eb03dc2`, whose
views the release runs r40 and r41 at commit `ed281c6` built again. SS is 0.63 V
and 100 C with 5% OCV. "Sign-off" marks a figure of the sign-off command,
and "own check" one of the project's checks in the same run.

| Target | Limit | 1,000 MHz part | 900 MHz part |
|---|---|---|---|
| core clock, setup at SS (func) | 1.000 ns for the 1,000 MHz part, 1.111 ns (900 MHz) | +25.1 ps, TNS 0 (sign-off) | +25.0 ps, TNS 0 (sign-off) |
| ring clock, setup at SS (func) | 200 MHz | met (sign-off slack check) | met (sign-off slack check) |
| hold (func), SS / TT / FF | 8 ps uncertainty | +28.3 / +16.6 / +10.1 ps (sign-off) | +23.4 / +18.1 / +9.6 ps (sign-off) |
| scan shift at 100 MHz | setup at SS, hold at FF | +707.7 ps, +10.1 ps (sign-off) | +820.4 ps, +9.6 ps (sign-off) |
| `scan_en` in shift mode | 5 ns of the 10 ns scan period | setup +3.38 ns and hold +124.9 ps at SS, +4.05 ns and +51.8 ps at FF (own check) | setup +3.14 ns and hold +148.0 ps at SS, +3.94 ns and +57.6 ps at FF (own check) |
| port budgets | 445 ps in, 555 ps out, 2.25 ns ring | met with the same absolute budgets at 1.000 ns (sign-off sdc and slack checks) | met (sign-off sdc and slack checks) |
| crossing bounds | Gray bits and the state handshake's toggles 500 ps at 1.000 ns, 555 ps at 900 MHz | met, arrival spread at most 98.9 ps (own check) | met, arrival spread at most 101.9 ps (own check) |
| status across a reset of either side | as the interface note's table (release 1.6) | 38 resets, every reply whole (sign-off bench at 1.000 ns) | the same (sign-off bench) |
| clock insertion at SS | at most 350 ps | clk 251.0 ps with the 7 macro pins behind their gates, ring_clk 200.3 ps (own check) | clk 253.9 ps with the 7 macro pins behind their gates, ring_clk 218.2 ps (own check) |
| clock skew at SS | at most 80 ps | clk 27.3 ps, ring_clk 9.6 ps (own check) | clk 26.1 ps, ring_clk 12.5 ps (own check) |
| SLVT share | at most 35% of cells | 9.8% (own check) | 4.3% (own check) |
| outline | 1.5 times as tall as wide, 54% at the floorplan | the 1.2 outline, 129.600 x 194.400 um (sign-off goals on area, width and height); **54.84% at the floorplan, over the floorplan check's band of 53.5% to 54.5% (own check fails)** | the 1.2 outline, 129.600 x 194.400 um (sign-off goals on area, width and height), 54.19% at the floorplan (own check) |
| chip grid | every pin of four abutted copies on one track pattern a layer | 884 of 884 pins on the kit's tracks, abstract equal to release 1.3's (own check, sign-off rebuilt check) | 884 of 884 pins on the kit's tracks, abstract equal to release 1.3's (own check, sign-off rebuilt check) |
| signal layers | M1 to M6, M7 clear | no signal above M6 (sign-off), M7 holds only the power landings (own check) | no signal above M6 (sign-off), M7 holds only the power landings (own check) |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 0.64% VDD, 0.45% VSS (sign-off) | 0.62% VDD, 0.43% VSS (sign-off) |
| spare cells | three changes of about 10 flops and 40 gates | all 36 scan flops and 128 gates free at release 1.2's places, each cluster at most 19.9 um from its unit (own check) | all 36 scan flops and 128 gates free at release 1.2's places, but **lanes 1 and 2 lie 50.3 and 52.7 um from their clusters, over the 25 um rule (own check fails)** |
| full scan | every flop on a chain | 8 chains stitched on the final placement, 7,152 flops shifted (own check) | 8 chains stitched on the final placement, 7,152 flops shifted (own check) |
| command queue | a ninth build or swap is dropped and reported (interface note) | as in release 1.3, and a drop after a ring reset clears its pending bit (sign-off bench and gate simulation at 1.000 ns) | the same (sign-off bench and gate simulation) |
| lane rate | one block per lane every 18 cycles | 18 cycles (sign-off goal, bench at 1.000 ns) | 18 cycles (sign-off goal, bench) |
| group latency | at most 53 cycles, equal for every group | 49 cycles for every group (sign-off goal, bench at 1.000 ns) | 49 cycles for every group (sign-off goal, bench) |
| results | bit-exact to the C model | 12 bench runs pass at 1.000 ns (sign-off) | 12 bench runs pass (sign-off) |
| coverage | 90% lines and branches | 100% lines, 99.6% branches of the patched RTL (sign-off) | the same (sign-off) |
| mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 17 of 20 (85%), 6 survivors (sign-off) | the same draw and result (sign-off) |
| cells | about 58,500 synthesized and 65,100 placed (specification, section Size), at most 65,500 placed for the 900 MHz part | 59,339 synthesized, 65,581 placed (sign-off) | 58,400 synthesized, 64,855 placed (sign-off goal) |
| Liberty views at SS, TT, FF | port timing within 10 ps of the block | 6.9 / 5.7 / 5.8 ps (own check) | 6.5 / 5.4 / 5.2 ps (own check) |
| ring hop between abutted instances | | hold +76.8 ps at FF, flat timing within 6.3 ps of the views (own check) | hold +71.5 ps at FF; **flat timing 21.9 ps (SS) and 14.2 ps (TT) below the views on the hop's setup, over the 10 ps rule (own check fails)**, 9.0 ps at FF |
| power, workload at SS | at most 28.0 mW | 24.55 mW at 1.000 GHz (sign-off goal) | 23.23 mW (sign-off goal) |
| cell area | at most 8,950 um2 for the 900 MHz part | 9,045.8 um2 (sign-off) | 8,900.4 um2 (sign-off goal) |
| standard-cell leakage at SS | at most 60% of release 1.3's 0.995 mW for the 900 MHz part | 0.673 mW (the window run's instance table, no limit for the 1,000 MHz part) | 0.538 mW, 54.1% (own check on the window run's instance table) |
| power in the streaming window | no limit for the 1,000 MHz part, below release 1.3's 42.13 mW for the 900 MHz part | 41.16 mW at 1.000 GHz: 16.59 mW in the standard cells, 14.72 mW in the macro clock pins, 9.0 mW that sign-off adds for the macros (sign-off's power check over the window, r40) | 37.45 mW (own check on the window run of r41) |
| abstract and pin order | release 1.3's, byte for byte | equal (sign-off rebuilt check) | equal (sign-off rebuilt check) |

The `cells` figure of the locked limits, 100,000, is a ceiling rather than
the planned size. Sign-off's size check holds the synthesized cells to at
most 1.5 times it. It is set at twice the planned size because synthesis
settings alone move the count by half.

## Status

- Release 1.6 is commit `ed281c6`. From a clean checkout with the lock in
  place and the release bars (`signoff run --release`), run r40 gave
  SIGNOFF PASS for the 1,000 MHz part as `trellis_optimizer-1_6_1000` on
  the speed grade's limits, and run r41 for the 900 MHz part as
  `trellis_optimizer-1_6` on the base limits. In both the lock, goals,
  record and rebuilt checks passed, and the views equal those of the
  development runs r39 (runs/r40_release_1_6.rst).
- The own checks ran after each sign-off, and each self-test failed its
  broken input (runs r40 and r41). Every own check passed but three: the
  1,000 MHz part's utilization at the floorplan, and the 900 MHz part's
  flat timing of the ring hop and its spare clusters of lanes 1 and 2
  (section Open or weak). So release 1.6 is signed off by the sign-off
  command, and misses those three of the project's own checks.
- The only commit after `ed281c6` that a build reads changes which part
  CI places (run r43). The rest change documents and records.
- From `ed281c6`, releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 rebuilt to their
  release runs' views (run r42).
- Releases 1.5 (commit `1e72da4`, run r30) and 1.4 (commit `7e3c186`, run
  r24) stay as they were handed off, with the status fault that release
  1.6 mends.

The figures in this README come from runs r39 (commit `eb03dc2`) and, for
the streaming window, runs r40 and r41 (commit `ed281c6`, the same views).

### Closed in release 1.6

- The status replies across a reset of either side alone (the interface
  note's table): the state word and the completion counts cross in two
  handshakes, each reset in order, the first reply that shows
  `core_reset` shows every other bit zero, and the status steps of the
  bench compare every reply whole across 38 resets (runs r39, r40 and r41).
- A command dropped after a ring reset on a queue still full of older
  commands clears its pending bit (P1 of the design review).
- The eleven places where the interface note, specification or
  integration note left the ports open or said something false.

Earlier releases' closed items are in doc/release_notes.rst and the review
table in doc/design_review.rst.

### Open or weak

- The 1,000 MHz part fails one own check: its utilization at the
  floorplan is 54.84%, above the floorplan check's band of 53.5% to 54.5%
  around the requirements' 54%. Synthesis at 1.000 ns drew 59,339 cells for
  release 1.6's RTL, against 58,571 for release 1.5's, and the outline is
  locked. Four draws of synthesis kept the same netlist, and the high
  effort setting cut the area by 2.4% for 180 ps less slack by the
  estimate, so neither was taken (run r39). The pending list is locked, so
  this miss cannot stand there as a row of its own. The 900 MHz part has
  54.19%.
- The 900 MHz part fails the flat-timing check of two abutted copies. The
  ring hop has 21.9 ps less setup slack at SS flat than the Liberty views
  give, against the check's 10 ps. The path ends at the east copy's
  input clock gate of the ring node, through three hold cells on
  `ring_in_valid`, and the view's setup arc for that port is optimistic by
  that much (14.2 ps at TT). The hop itself has 4.36 ns of slack (runs
  r39 and r41).
- The 900 MHz part fails the spare check: placement put lanes 1 and 2 in
  each other's places, 50.3 and 52.7 um from their spare clusters at
  release 1.2's places, where the rule is 25 um. All 164 spares are free,
  but a metal-only change in lane 1 or 2 would need longer wires. Release
  1.4's placement stage, which this part runs, does not hold the lanes to
  their clusters. Release 1.5's does, and a later 900 MHz layout can take
  it (run r41).
- The status steps draw one reset offset for each step with work pending,
  and the two simulators draw different ones. Across a core reset alone
  bits 3 and 4 are judged at half of the 16 offsets and bit 6 at the other
  half, one plane type is loaded, and at 1.000 ns each seed covers one
  `clk` phase (tb/README.rst).
- Six mutants survive sign-off's draw on release 1.6's RTL, none in the
  changed logic. Mutant 24 (the rate row register's gate always enabled)
  has no test yet (tb/README.rst).
- Releases 1.2 to 1.5 keep the status fault that release 1.6 mends. They
  are kept buildable as released and are not changed.
- The 1,000 MHz part keeps release 1.5's stages: its hold margin is still
  10 ps, set from a gap of 0.2 ps in release 1.4, against the 3.3 ps gap
  measured in release 1.5, and the global route still repairs setup toward
  a 10 ps aim. Its hold at FF is +10.1 ps at sign-off.
- The failure message of the guard's calibration in the speed grade's test
  patch still says "4 and 5" when it read other spacings, and at an exact
  5:1 ratio the calibration covers one ring phase a seed (tb/README.rst).
- The design review of release 1.6 checked the bridge by hand and in a
  simulation with a synchronizer that can miss an edge. Metastable data,
  netlists, scan and chained instances were not part of it.
- The scan class of hold buffers did not vanish, since hops between
  neighbours get their hold from cells alone where they cross leaves of
  the tree.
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
- The stitch stage of both parts adds scan-out buffers whose supply pins
  stay open until the finish stage connects them. The floorplan check
  therefore holds supply pins on the floorplan only, and sign-off's LVS
  holds the final layout.
- CI places the 900 MHz part of release 1.6 through chain stitching, with
  its equivalence, early sign-off and floorplan check. It does not place
  the 1,000 MHz part, whose floorplan check fails on the utilization above,
  so a change that breaks only the 1,000 MHz part's flow is seen only in
  `make RELEASE=1_6_1000 signoff`. CI on the 1,000 MHz part failed on that
  alone (run r43).

## Building and signing off

`make RELEASE=1_6_1000 signoff` builds and signs off the 1,000 MHz part. It
applies the guard's, the gates' and the status bridge's patches and the
test patches to a copy of the RTL and testbench in build/1_6_1000, whose
design description gives `clk` 1.000 ns. It synthesizes the copy to
release 1.5's constraints, runs the layout with release 1.5's stages and
signs it off as `trellis_optimizer-1_6_1000` with
signoff/release_1_6_1000/trellis_optimizer.grade_1000.toml. The own checks
then run, and they read the core period and the bounds that follow it from
those constraints. `make RELEASE=1_6_1000 signoff-window` runs the power
check alone over the streaming window on the built layout.

`make RELEASE=1_6 signoff` does the same for the 900 MHz part in build/1_6,
with release 1.4's stages and signoff/release_1_6/trellis_optimizer.toml.
Its own checks include the recovery check, which takes the streaming-window
run of signoff/release_1_6/streaming.toml.

`SIGNOFF_ARGS=--release` adds the release bars, as in runs r40 and r41.

### Older releases

- Release 1.5, the earlier 1,000 MHz part, is commit `1e72da4`, signed off
  by run r30, and rebuilds with `make RELEASE=1_5 signoff`.
- Release 1.4, the earlier 900 MHz part, is commit `7e3c186`, signed off by
  run r24, and rebuilds with `make RELEASE=1_4 signoff`.
- Release 1.3 is commit `0297a61`, signed off by run r19. `make RELEASE=1_3
  signoff` rebuilds release 1.2's database, holds it to release 1.2's
  SHA-256 and redoes the metal-only change.
- Release 1.2 is commit `2e142eb`, signed off by run r15, and rebuilds with
  `make signoff`.
- Release 1.1 is commit `a2645b3`, signed off by run r12, and rebuilds with
  `make signoff OUTLINE=1_1`.
- Release 1.0 is commit `40a6307`, signed off by run r10, and rebuilds with
  `make signoff OUTLINE=1_0`.

Each release's figures are in its section of doc/release_notes.rst.
Releases 1.2 to 1.5 show the status fault that release 1.6 mends. Every
target takes `RELEASE=1_6_1000`, `RELEASE=1_6`, `RELEASE=1_5`,
`RELEASE=1_4`, `RELEASE=1_3` or an outline (`OUTLINE=1_2` by default,
`OUTLINE=1_1` or `OUTLINE=1_0`), and builds in build/RELEASE or
build/OUTLINE.

## Using the repository

The documents are in doc/: the specification, the interface note, the
design review, the integration note and the release notes. The views that
the chip reads as text are in handoff/1_6_1000 (1,000 MHz) and handoff/1_6
(900 MHz), and the older releases' in handoff/1_5 to handoff/1_0. Release
1.2's RTL is in rtl/, and the patches of releases 1.3 to 1.6 with release
1.3's spare map are in eco/. The C reference model is in model/, the
testbench in tb/, the test cases in tests/cases/, the constraints by mode in
constraints/ (those at 1.000 ns in constraints/release_1_5/), the layout
flow in flow/ (the own stages of releases 1.4 and 1.5, which release 1.6's
parts run, in flow/release_1_4/ and flow/release_1_5/), the own checks in scripts/ and the run records in runs/.

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst (tools/ holds everything that is specific to them), with
OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the model's check, `signoff run --only lock,design,bench,coverage,mutants` of release 1.2 and of the patched copies of release 1.3 and of both parts of release 1.6 (whose patches include releases 1.4's and 1.5's), lint of the patched RTL, synthesis, the flow through placement, equivalence of the placed netlist, early sign-off on the placed DEF, and the floorplan check of the 1.2 outline, then the 900 MHz part's synthesis, the flow through placement and chain stitching, equivalence of the placed netlist to its patched copy, early sign-off on the stitched placement and the floorplan check |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the whole `signoff run`, and the project's own checks |
| `make RELEASE=1_6_1000 signoff-window` | the power check alone over the streaming window on the 1,000 MHz part's built layout, with the shares of the standard cells and macro clock pins (with `RELEASE=1_5`, once the built views have run r29's SHA-256) |
| `make checks` | the project's own checks (four-state reset simulation, SLVT share, clock insertion and skew, M7, abutment, Liberty views, scan shift, crossing spread, timing excerpts, LEF abstract, trial chip route, ring hop, flat timing of two instances, the floorplan check, the track grid and seams of four copies, for the 1.2 and 1.1 outlines the spare cells, held to the spare map in release 1.3, in release 1.3 the check of its start against release 1.2's SHA-256, and for the 900 MHz parts (releases 1.4 and 1.6) the recovery check of leakage and window power) |
| `make checks-selftest` | each own check on a broken input, which it must fail |
| `make handoff` | GDS, LEF abstract, early and late Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of each mode (and flat at each corner), pin-order file, in build/OUTLINE/handoff |
| `make handoff-commit` | copies the LEF, Liberty and pin-order views of a new build into handoff/OUTLINE, which sign-off holds equal to each rebuild |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
From a fresh clone with an empty HOME it took 15 min 52 s in run r36.
