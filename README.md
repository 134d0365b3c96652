# Argentinosaurus-TQ

Argentinosaurus-TQ is a VP8 trellis coefficient optimizer. It takes groups of
four 4x4 blocks from the quantizer on its north edge, searches each block in
reverse scan order over three context states, and sends the chosen levels,
each block's end-of-block position and its RD cost to the token packer on its
south edge. Token probabilities arrive once a frame over a register ring that
crosses the block from west to east. The block, `trellis_optimizer`, is
hardened in ASAP7 with six SRAM macros and four lanes, and is placed four
times side by side in an encoder SoC. Release 1.7 comes as two parts,
1,000 MHz and 900 MHz, and each is a drop-in for the other and for releases
1.3 to 1.6.

![Routed layout of release 1.7's 1,000 MHz part (run r44), signal metal M2 to M6](doc/layout.png)

## Targets and results

Both parts have release 1.6's RTL, ports, pin order and abstract (release
1.3's), and behave the same at the ports cycle for cycle. The 1,000 MHz
part is timed against the speed grade's limits (`clk` at 1.000 ns, 30 ps
of setup uncertainty) and the 900 MHz part against the base limits. The
figures come from the development runs r44 at commit `0f735e2`, whose
views the release runs r45 and r46 at commit `069e0fa` built again. SS is
0.63 V and 100 C with 5% OCV. "Sign-off" marks a figure of the sign-off
command, and "own check" one of the project's checks in the same run.

| Target | Limit | 1,000 MHz part | 900 MHz part |
|---|---|---|---|
| core clock, setup at SS (func) | 1.000 ns for the 1,000 MHz part, 1.111 ns (900 MHz) | +25.4 ps, TNS 0 (sign-off) | +26.1 ps, TNS 0 (sign-off) |
| ring clock, setup at SS (func) | 200 MHz | met (sign-off slack check) | met (sign-off slack check) |
| hold (func), SS / TT / FF | 8 ps uncertainty | +27.0 / +16.9 / +10.2 ps (sign-off) | +24.3 / +15.6 / +9.2 ps (sign-off) |
| scan shift at 100 MHz | setup at SS, hold at FF | +699.5 ps, +10.2 ps (sign-off) | +820.1 ps, +9.2 ps (sign-off) |
| `scan_en` in shift mode | 5 ns of the 10 ns scan period | setup +3.38 ns and hold +55.8 ps at SS, +4.02 ns and +23.1 ps at FF (own check) | setup +3.61 ns and hold +107.3 ps at SS, +4.13 ns and +60.1 ps at FF (own check) |
| port budgets | 445 ps in, 555 ps out, 2.25 ns ring | met with the same absolute budgets at 1.000 ns (sign-off sdc and slack checks) | met (sign-off sdc and slack checks) |
| crossing bounds | Gray bits and the state handshake's toggles 500 ps at 1.000 ns, 555 ps at 900 MHz | met, arrival spread at most 96.3 ps (own check) | met, arrival spread at most 91.7 ps (own check) |
| status across a reset of either side | as the interface note's table | 38 resets, every reply whole (sign-off bench at 1.000 ns) | the same (sign-off bench) |
| clock insertion at SS | at most 350 ps | clk 250.1 ps with the 7 macro pins behind their gates, ring_clk 212.9 ps (own check) | clk 243.4 ps with the 7 macro pins behind their gates, ring_clk 204.5 ps (own check) |
| clock skew at SS | at most 80 ps | clk 26.3 ps, ring_clk 10.9 ps (own check) | clk 27.2 ps, ring_clk 14.2 ps (own check) |
| SLVT share | at most 35% of cells | 9.3% (own check) | 4.8% (own check) |
| outline | 1.5 times as tall as wide, 54% at the floorplan | the 1.2 outline, 129.600 x 194.400 um (sign-off goals on area, width and height), 53.58% at the floorplan (own check) | the 1.2 outline (sign-off goals), 54.19% at the floorplan (own check) |
| chip grid | every pin of four abutted copies on one track pattern a layer | 884 of 884 pins on the kit's tracks, abstract equal to release 1.3's (own check, sign-off rebuilt check) | the same (own check, sign-off rebuilt check) |
| signal layers | M1 to M6, M7 clear | no signal above M6 (sign-off), M7 holds only the power landings (own check) | the same (sign-off, own check) |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 0.64% VDD, 0.45% VSS (sign-off) | 0.62% VDD, 0.43% VSS (sign-off) |
| spare cells | three changes of about 10 flops and 40 gates | all 36 scan flops and 128 gates free at release 1.2's places, each cluster at most 4.1 um from its unit (own check) | the same, at most 14.1 um (own check) |
| full scan | every flop on a chain | 8 chains stitched on the final placement, 7,152 flops shifted (own check) | the same (own check) |
| command queue | a ninth build or swap is dropped and reported (interface note) | as in release 1.6 (sign-off bench and gate simulation at 1.000 ns) | the same (sign-off bench and gate simulation) |
| lane rate | one block per lane every 18 cycles | 18 cycles (sign-off goal, bench at 1.000 ns) | 18 cycles (sign-off goal, bench) |
| group latency | at most 53 cycles, equal for every group | 49 cycles for every group (sign-off goal, bench at 1.000 ns) | 49 cycles for every group (sign-off goal, bench) |
| results | bit-exact to the C model | 12 bench runs pass at 1.000 ns (sign-off) | 12 bench runs pass (sign-off) |
| coverage | 90% lines and branches | 100% lines, 99.6% branches of the patched RTL (sign-off) | the same (sign-off) |
| mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 17 of 20 (85%), 6 survivors (sign-off) | the same draw and result (sign-off) |
| cells | about 58,500 synthesized and 65,100 placed (specification, section Size), at most 65,500 placed for the 900 MHz part | 56,246 synthesized, 63,040 placed (sign-off) | 58,400 synthesized, 64,420 placed (sign-off goal) |
| Liberty views at SS, TT, FF | port timing within 10 ps of the block | 7.8 / 6.0 / 6.1 ps (own check) | 6.4 / 7.5 / 8.8 ps (own check) |
| ring hop between abutted instances | flat timing within 10 ps of the views | hold +75.4 ps at FF, flat timing within 2.3 ps of the views at every corner (own check) | hold +79.4 ps at FF, flat timing within 3.0 ps of the views at every corner (own check) |
| power, workload at SS | at most 28.0 mW | 24.49 mW at 1.000 GHz (sign-off goal) | 23.29 mW (sign-off goal) |
| cell area | at most 8,950 um2 for the 900 MHz part | 8,782.5 um2 (sign-off) | 8,875.8 um2 (sign-off goal) |
| standard-cell leakage at SS | at most 60% of release 1.3's 0.995 mW for the 900 MHz part | 0.646 mW (the window run's instance table, no limit for the 1,000 MHz part) | 0.553 mW, 55.6% (own check on the window run's instance table) |
| power in the streaming window | no limit for the 1,000 MHz part, below release 1.3's 42.13 mW for the 900 MHz part | 41.01 mW at 1.000 GHz: 16.44 mW in the standard cells, 14.72 mW in the macro clock pins, 9.0 mW that sign-off adds for the macros (sign-off's power check over the window, r45) | 37.55 mW (own check on the window run of r46) |
| abstract and pin order | release 1.3's, byte for byte | equal (sign-off rebuilt check) | equal (sign-off rebuilt check) |

The `cells` figure of the locked limits, 100,000, is a ceiling rather than
the planned size. Sign-off's size check holds the synthesized cells to at
most 1.5 times it. It is set at twice the planned size because synthesis
settings alone move the count by half.

## Status

- Release 1.7 is commit `069e0fa`. From a clean checkout with the lock in
  place and the release bars (`signoff run --release`), run r45 gave
  SIGNOFF PASS for the 1,000 MHz part as `trellis_optimizer-1_7_1000` on
  the speed grade's limits, and run r46 for the 900 MHz part as
  `trellis_optimizer-1_7` on the base limits. In both the lock, goals,
  record and rebuilt checks passed, and the views equal those of the
  development runs r44 (runs/r45_release_1_7.rst).
- Every own check passed after each sign-off, and each self-test failed
  its broken input (runs r45 and r46). Release 1.7 is signed off, and
  signoff/pending holds only the 1.1 outline's aspect row.
- The commits after `069e0fa` change only documents, run records and
  tools/README.rst.
- From `0f735e2`, releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 rebuilt
  to their release runs' views (run r47).
- Release 1.6 (commit `ed281c6`, runs r40 and r41) stays as it was handed
  off and misses three own checks, which release 1.7 meets. Releases 1.5
  (commit `1e72da4`, run r30) and 1.4 (commit `7e3c186`, run r24) keep the
  status fault that release 1.6 mends.

The figures in this README come from runs r44 (commit `0f735e2`) and, for
the streaming window, runs r45 and r46 (commit `069e0fa`, the same views).

### Closed in release 1.7

- The 1,000 MHz part's utilization at the floorplan is 53.58%, inside the
  band of 53.5% to 54.5%. Its synthesis runs at high effort, which gave
  2.4% less area than release 1.6's and a better layout estimate
  (tools/README.rst). CI places this part again.
- Flat timing of two abutted 900 MHz copies gives the ring hop within
  3.0 ps of the views at every corner, against 10 ps, where release 1.6
  read 21.9 ps. Every ring pin has a buffer of its own beside it, and hold
  cells stand behind the input buffers (specification, section Release
  1.7).
- Each lane of the 900 MHz part lies within 14.1 um of its spare cluster,
  where release 1.6 put lanes 1 and 2 at 50.3 and 52.7 um. Both parts
  take release 1.5's lane placement.

Earlier releases' closed items are in doc/release_notes.rst and the review
table in doc/design_review.rst.

### Open or weak

- The 1,000 MHz part's utilization at the floorplan lies 0.08 points above
  the band's floor, so a change of the RTL or of the synthesis draw can
  take it out of the band on either side.
- The 900 MHz part's Liberty views are within 8.8 ps of the block at FF,
  against the check's 10 ps, where release 1.6's were within 5.2 ps. The
  worst port is `scan_out[6]`, on which the view is the more pessimistic.
- Release 1.7 changes the layout and not the architecture, so no design
  review was held for it.
- The status steps draw one reset offset for each step with work pending,
  and the two simulators draw different ones. Across a core reset alone
  bits 3 and 4 are judged at half of the 16 offsets and bit 6 at the other
  half, one plane type is loaded, and at 1.000 ns each seed covers one
  `clk` phase (tb/README.rst).
- Six mutants survive sign-off's draw on the RTL of releases 1.6 and 1.7,
  none in the logic that release 1.6 changed. Mutant 24 (the rate row
  register's gate always enabled) has no test yet (tb/README.rst).
- The 1,000 MHz part keeps release 1.5's settings: its hold margin is
  still 10 ps, set from a gap of 0.2 ps in release 1.4, against the 3.3 ps
  gap measured in release 1.5, and the global route still repairs setup
  toward a 10 ps aim. Its hold at FF is +10.2 ps at sign-off.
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

## Building and signing off

`make RELEASE=1_7_1000 signoff` builds and signs off the 1,000 MHz part. It
applies the guard's, the gates' and the status bridge's patches and the
test patches to a copy of the RTL and testbench in build/1_7_1000, whose
design description gives `clk` 1.000 ns. It synthesizes the copy to
release 1.5's constraints, runs the layout with release 1.5's stages,
release 1.5's lane placement and release 1.7's tree stage, and signs it off
as `trellis_optimizer-1_7_1000` with
signoff/release_1_7_1000/trellis_optimizer.grade_1000.toml. The own checks
then run, and they read the core period and the bounds that follow it from
those constraints. `make RELEASE=1_7_1000 signoff-window` runs the power
check alone over the streaming window on the built layout.

`make RELEASE=1_7 signoff` does the same for the 900 MHz part in build/1_7,
with release 1.4's stages, release 1.5's lane placement, release 1.7's tree
stage and signoff/release_1_7/trellis_optimizer.toml. Its own checks
include the recovery check, which takes the streaming-window run of
signoff/release_1_7/streaming.toml.

`SIGNOFF_ARGS=--release` adds the release bars, as in runs r45 and r46.

### Older releases

- Release 1.6 is commit `ed281c6`, signed off by runs r40 and r41 with three
  own checks missed, and rebuilds with `make RELEASE=1_6_1000 signoff` and
  `make RELEASE=1_6 signoff`.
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
target takes `RELEASE=1_7_1000`, `RELEASE=1_7`, `RELEASE=1_6_1000`,
`RELEASE=1_6`, `RELEASE=1_5`, `RELEASE=1_4`, `RELEASE=1_3` or an outline
(`OUTLINE=1_2` by default, `OUTLINE=1_1` or `OUTLINE=1_0`), and builds in
build/RELEASE or build/OUTLINE.

## Using the repository

The documents are in doc/: the specification, the interface note, the
design review, the integration note and the release notes. The views that
the chip reads as text are in handoff/1_7_1000 (1,000 MHz) and handoff/1_7
(900 MHz), and the older releases' in handoff/1_6_1000 to handoff/1_0.
Release 1.2's RTL is in rtl/, and the patches of releases 1.3 to 1.6, which
release 1.7 takes, with release 1.3's spare map are in eco/. The C reference model is in model/, the
testbench in tb/, the test cases in tests/cases/, the constraints by mode in
constraints/ (those at 1.000 ns in constraints/release_1_5/), the layout
flow in flow/ (the own stages of releases 1.4, 1.5 and 1.7 in
flow/release_1_4/, flow/release_1_5/ and flow/release_1_7/), the own checks
in scripts/ and the run records in runs/.

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst (tools/ holds everything that is specific to them), with
OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the model's check, `signoff run --only lock,design,bench,coverage,mutants` of release 1.2 and of the patched copies of release 1.3 and of both parts of release 1.7 (whose patches include releases 1.4's to 1.6's), lint of the patched RTL, synthesis, the flow through placement, equivalence of the placed netlist, early sign-off on the placed DEF, and the floorplan check of the 1.2 outline, then the 1,000 MHz part's synthesis, the flow through placement and chain stitching, equivalence of the placed netlist to its patched copy, early sign-off on the stitched placement and the floorplan check |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the whole `signoff run`, and the project's own checks |
| `make RELEASE=1_7_1000 signoff-window` | the power check alone over the streaming window on the 1,000 MHz part's built layout, with the shares of the standard cells and macro clock pins (with `RELEASE=1_5`, once the built views have run r29's SHA-256) |
| `make checks` | the project's own checks (four-state reset simulation, SLVT share, clock insertion and skew, M7, abutment, Liberty views, scan shift, crossing spread, timing excerpts, LEF abstract, trial chip route, ring hop, flat timing of two instances, the floorplan check, the track grid and seams of four copies, for the 1.2 and 1.1 outlines the spare cells, held to the spare map in release 1.3, in release 1.3 the check of its start against release 1.2's SHA-256, and for the 900 MHz parts (releases 1.4, 1.6 and 1.7) the recovery check of leakage and window power) |
| `make checks-selftest` | each own check on a broken input, which it must fail |
| `make handoff` | GDS, LEF abstract, early and late Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of each mode (and flat at each corner), pin-order file, in build/OUTLINE/handoff |
| `make handoff-commit` | copies the LEF, Liberty and pin-order views of a new build into handoff/OUTLINE, which sign-off holds equal to each rebuild |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
From a fresh clone with an empty HOME it took 15 min 52 s on a quiet
machine in run r36, and 26 min 14 s with nothing else running at commit
`e6504af` (run r48), over the 20 minutes that it aims at. It places the 1.2 outline and the 1,000 MHz part of
release 1.7 through chain stitching, so the tree stage and what follows,
and the 900 MHz part's flow, are seen only in `make signoff`.
