# Argentinosaurus-TQ

Argentinosaurus-TQ is a VP8 trellis coefficient optimizer. It takes groups of
four 4x4 blocks from the quantizer on its north edge, searches each block in
reverse scan order over three context states, and sends the chosen levels,
each block's end-of-block position and its RD cost to the token packer on its
south edge. Token probabilities arrive once a frame over a register ring that
crosses the block from west to east. The block, `trellis_optimizer`, is
hardened in ASAP7 at 900 MHz with six SRAM macros and four lanes, and is
placed four times side by side in an encoder SoC.

![Routed layout of release 1.5 (run r29), signal metal M2 to M6](doc/layout.png)

## Targets and results

Release 1.5 is the 1,000 MHz speed grade, and release 1.4 the 900 MHz
part. Each is a drop-in for the other: release 1.5 is release 1.4's
function and RTL with `clk` at 1.000 ns, cycle for cycle the same at the
ports, with release 1.3's abstract and pin order. Release 1.4 is a new
layout of release 1.3's function on the 1.2 outline (129.600 x 194.400 um,
exactly 1.5 times as tall as it is wide, on the chip's track grid), with
each macro clock pin behind its own gate, fewer hold buffers and cells moved
to slower thresholds. Release 1.3 is release 1.2's layout with the
command-queue guard added as a metal-only change on the spare cells.
Releases 1.3, 1.2, 1.1 (129.600 x 200.340 um) and 1.0 (131.598 x 197.370 um)
are kept so that each rebuilds exactly from the same commit. Every 1.5
figure comes from run r29, the whole `make RELEASE=1_5 signoff` of the
layout at commit `9e511e3`, recorded with the report lines behind each
figure in runs/r29_grade_1_5.rst, after the trial r28
(runs/r28_trial_1_5.rst). Every 1.4 figure comes from run r23
(runs/r23_recovery_1_4.rst) at commit `5a36944`, with its baseline r22.
Every 1.3 figure comes from run r18 (runs/r18_eco_1_3.rst), at commit
`6f0f96e`. The 1.2 figures are those of run r14 (runs/r14_outline_1_2.rst),
the 1.1 figures those of run r11 and the 1.0 figures those of run r10.
"Sign-off" marks a figure of the sign-off command, "own check" one of the
project's checks in the same run. SS is 0.63 V and 100 C, with 5% OCV.
Release 1.5 is timed against the speed grade's limits (`clk` at 1.000 ns,
30 ps of setup uncertainty), the others against the base limits.

| Target | Limit | release 1.5 (r29) | release 1.4 (r23) | release 1.3 (r18) | 1.2 outline (r14) | 1.1 outline (r11) | 1.0 outline (r10) |
|---|---|---|---|---|---|---|---|
| core clock, setup at SS (func) | 900 MHz, 1.111 ns | 1,000 MHz, 1.000 ns: +25.1 ps, TNS 0 (sign-off) | +23.9 ps, TNS 0 (sign-off) | +37.3 ps, TNS 0 (sign-off) | +37.3 ps, TNS 0 (sign-off) | +36.1 ps | +39.0 ps |
| ring clock, setup at SS (func) | 200 MHz | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) | met (sign-off slack check) | met | met |
| hold (func), SS / TT / FF | 8 ps uncertainty | +21.4 / +15.6 / +6.7 ps (sign-off) | +24.7 / +15.8 / +9.9 ps (sign-off) | +41.2 / +28.9 / +15.8 ps (sign-off) | +41.2 / +28.4 / +15.8 ps (sign-off) | +29.3 / +23.2 / +14.9 ps | +36.3 / +23.6 / +13.5 ps |
| scan shift at 100 MHz | setup at SS, hold at FF | +711.9 ps, +6.7 ps (sign-off) | +826.6 ps, +9.9 ps (sign-off) | +779.0 ps, +15.8 ps (sign-off) | +779.0 ps, +15.8 ps (sign-off) | +781.7 ps, +14.9 ps | +823.6 ps, +13.5 ps |
| `scan_en` in shift mode | 5 ns of the 10 ns scan period | setup +3.38 ns, hold +135.3 ps at SS; +4.07 ns, +48.6 ps at FF (own check) | setup +3.51 ns, hold +51.1 ps at SS; +4.10 ns, +21.7 ps at FF (own check) | setup +3.39 ns, hold +91.5 ps at SS; +4.05 ns, +33.4 ps at FF (own check) | setup +3.39 ns, hold +91.5 ps at SS; +4.05 ns, +33.1 ps at FF (own check on sign-off's reports) | +3.36 ns, +94 ps; +4.03 ns, +40 ps | +3.16 ns, +86 ps; +3.93 ns, +32 ps |
| port budgets | 445 ps in, 555 ps out, 2.25 ns ring | met, the same absolute budgets at 1.000 ns (sign-off sdc and slack checks) | met (sign-off sdc and slack checks) | met (sign-off sdc and slack checks) | met (sign-off sdc and slack checks) | met | met |
| crossing bounds | Gray bits and toggles 555 ps | Gray bits and toggles 500 ps at 1.000 ns; arrival spread at most 91.8 ps (own check) | met; arrival spread at most 93.0 ps (own check) | met; arrival spread at most 95.7 ps (own check); the new status bit is a qualified crossing (sign-off) | met at every corner; arrival spread at most 95.5 ps (own check) | at most 91.3 ps | at most 95.0 ps |
| clock insertion, SS | at most 350 ps | clk 253.1 ps with the 7 macro pins behind their gates, ring_clk 209.4 ps (own check) | clk 252.2 ps with the 7 macro pins behind their gates, ring_clk 216.3 ps (own check) | clk 249.9 ps, ring_clk 210.5 ps (own check) | clk 249.8 ps, ring_clk 210.2 ps at the latest sink (own check); mean 217.2 ps (sign-off) | 243.1, 223.9 ps | 249.7, 213.8 ps |
| clock skew, SS | at most 80 ps | clk 33.0 ps, ring_clk 9.1 ps (own check) | clk 22.5 ps, ring_clk 9.0 ps (own check) | clk 23.0 ps, ring_clk 8.5 ps (own check) | clk 23.1 ps, ring_clk 8.5 ps (own check) | 18.5, 13.7 ps | 22.2, 4.8 ps |
| SLVT share | at most 35% of cells | 10.0% (own check); 29.1% on the global route of the trial r28 | 4.5% (own check) | 15.4% (own check) | 15.4% (own check) | 21.1% | 13.1% |
| outline | 1.5 times as tall as wide, 54% at the floorplan | the 1.2 outline (sign-off goals on area, width and height) | the 1.2 outline (sign-off goals on area, width and height) | the 1.2 outline, unchanged (sign-off frozen check and goals) | 129.600 x 194.400 um, 25,194 um2 (sign-off goals on area, width and height); aspect 1.5000 and 54.35% at the floorplan (own check); 57.0% routed | 129.600 x 200.340 um, 25,964 um2; aspect 1.5458 | 131.598 x 197.370 um, 25,973 um2; aspect 1.4998 |
| chip grid | every pin of four abutted copies on one track pattern a layer | 884 of 884 pins on the kit's tracks; abstract equal to release 1.3's (own check, sign-off rebuilt check) | 884 of 884 pins on the kit's tracks; abstract equal to release 1.3's (own check, sign-off rebuilt check) | the 1.2 abstract, unchanged (own check) | 884 of 884 pins on the kit's tracks, M8 and M9 straps continuous over 3 seams, M9 straps and M7 landings on the die's tracks (own check) | same | 465 pins off the tracks |
| signal layers | M1 to M6, M7 clear | no signal above M6 (sign-off); 1,805 of 2,025 M7 tracks free (own check) | no signal above M6 (sign-off); 1,805 of 2,025 M7 tracks free (own check) | no signal above M6 (sign-off); 1,805 of 2,025 M7 tracks free (own check) | no signal above M6 (sign-off); 1,805 of 2,025 M7 tracks free over one copy (own check) | 1,805 of 2,025 | 1,836 of 2,056 |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 0.64% VDD, 0.45% VSS (sign-off) | 0.62% VDD, 0.43% VSS (sign-off) | 1.05% VDD, 0.73% VSS (sign-off) | 1.05% VDD, 0.73% VSS (sign-off) | 1.86%, 2.28% | 1.49%, 1.83% |
| spare cells | three changes of about 10 flops and 40 gates | all 36 scan flops and 128 gates free at release 1.2's places, each cluster at most 13.5 um from its unit (own check) | all 36 scan flops and 128 gates free at release 1.2's places (own check) | 26 used by the change (3 flops, 23 gates), 33 flops and 105 gates left, the used ones exactly as mapped (own check) | 36 scan flops and 128 gates in 7 clusters, each tied and fixed, at most 2.5 um from its unit (own check) | at most 3.9 um | none |
| full scan | every flop on a chain | 8 chains stitched on the final placement, 7,139 flops shifted (own check) | 8 chains stitched on the final placement, 7,139 flops shifted (own check) | 8 chains, 7,136 flops shifted, the used spares included (own check) | 8 chains, 7,136 flops shifted, spares included (own check) | 7,136 flops | 7,100 flops |
| command queue | a ninth build or swap is dropped and reported (interface note) | as release 1.3 (sign-off bench and gate simulation at 1.000 ns) | as release 1.3 (sign-off bench and gate simulation) | dropped, status bit 8 set, pending bits clear; tested in four bench runs and on the changed netlist (sign-off bench and gate simulation) | not guarded | not guarded | not guarded |
| frozen base layers (1.3) | no cell added, removed, moved or resized; M7 to M9, V6 to V8 unchanged | |  | 0, 0, 0, 0; 69 nets rerouted on M1 to M6 (sign-off frozen check and goals) | | | |
| lane rate | one block per lane every 18 cycles | 18 cycles (sign-off goal, bench at 1.000 ns) | 18 cycles (sign-off goal, bench) | 18 cycles (sign-off goal, bench) | 18 cycles (sign-off goal, bench) | 18 | 18 |
| group latency | at most 53 cycles, equal for every group | 49 cycles for every group (sign-off goal, bench at 1.000 ns) | 49 cycles for every group (sign-off goal, bench) | 49 cycles for every group (sign-off goal, bench) | 49 cycles for every group (sign-off goal, bench) | 49 | 49 |
| results | bit-exact to the C model | 12 bench runs pass at 1.000 ns, four with the guard's steps (sign-off) | 12 bench runs pass, four with the guard's steps (sign-off) | 12 bench runs pass, four with the guard's steps (sign-off) | 12 bench runs pass (sign-off) | pass | pass |
| coverage | 90% lines and branches | 100% lines, 99.6% branches of the patched RTL (sign-off) | 100% lines, 99.6% branches of the patched RTL (sign-off) | 100% lines, 99.6% branches, 279 of 280, of the patched RTL (sign-off) | 100% lines, 99.6% branches, 276 of 277 (sign-off) | same | same |
| mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) | same | same |
| cells | about 58,500 synthesized and 65,100 placed (specification, section Size) | 58,571 synthesized, 66,075 placed (sign-off) | 58,085 synthesized, 64,911 placed, at most 65,500 (sign-off goal) | 66,807 placed, none added, removed, moved or resized (sign-off goals) | 58,816 synthesized, 66,807 placed (sign-off) | 58,816, 66,246 | 58,816, 66,388 |
| Liberty views at SS, TT, FF | port timing within 10 ps of the block | 5.3 / 4.0 / 3.4 ps (own check) | 5.3 / 3.6 / 3.1 ps (own check) | 5.6 / 4.9 / 5.8 ps (own check) | 5.6 / 4.9 / 5.8 ps (own check) | 5.7 / 5.3 / 6.2 ps | 6.6 / 5.1 / 4.5 ps |
| ring hop between abutted instances | | hold +63.9 ps at FF; flat timing within 5.5 ps (own check) | hold +62.1 ps at FF; flat timing within 3.0 ps (own check) | hold +79.6 ps at FF; flat timing within 7.5 ps (own check) | hold +79.7 ps, setup +4.65 ns at FF; flat timing within 7.5 ps (own check) | +69.2 ps | +75.7 ps |
| power (workload, SS libraries) | at most 28.0 mW (release 1.4) | 24.6 mW at 1.000 GHz, at most 28.0 mW (sign-off goal) | 23.3 mW (sign-off goal) | 34.9 mW (sign-off) | 34.9 mW (sign-off) | 35.1 mW | 34.6 mW |
| cell area | at most 8,950 um2 (release 1.4) | 9,028.0 um2 | 8,912.8 um2 (sign-off goal) | 9,111.3 um2 | 9,111.3 um2 | | |
| standard-cell leakage at SS | at most 60% of release 1.3's 0.995 mW (release 1.4) | 0.809 mW (instance table; the 1.4 limit is not 1.5's) | 0.536 mW, 53.9% (own check on sign-off's instance table) | 0.995 mW (r22) | | | |
| power in the streaming window | below release 1.3's 42.13 mW (release 1.4) | not run | 37.48 mW (own check on sign-off's window run) | 42.13 mW (r22) | | | |
| abstract and pin order (1.4) | release 1.3's, byte for byte | equal (sign-off rebuilt check) | equal (sign-off rebuilt check) | | | | |

The `cells` figure of the locked limits, 100,000, is a ceiling rather than
the planned size. Sign-off's size check holds the synthesized cells to at
most 1.5 times it, and it is set at twice the planned size because
synthesis settings alone move the count by half.

## Status

- Release 1.5, the 1,000 MHz speed grade, is commit `1e72da4`, signed off
  by run r30: `make RELEASE=1_5 signoff` with the release bars (`signoff
  run --release`) from a clean checkout with the lock in place gave SIGNOFF
  PASS as `trellis_optimizer-1_5` on the speed grade's limits, with the
  lock, goals (power 24.58 mW against 28.0 mW at 1.000 GHz), record and
  rebuilt checks passing (the abstract and pin order equal to release
  1.3's), every own check passing and every self-test failing its broken
  input. Its views equal those of the development run r29
  (runs/r30_release_1_5.rst, doc/release_notes.rst).
- From the same commit, run r31 signed off release 1.4 with the release
  bars and every view equal to r23's, runs r32 and r33 signed off releases
  1.3 and 1.2 with their views, and run r34 rebuilt releases 1.1 and 1.0 to
  the views of r12 and r10.
- Release 1.4 is commit `7e3c186`, signed off by run r24 with the release
  bars from a clean checkout (runs/r24_release_1_4.rst,
  doc/release_notes.rst). Releases 1.3, 1.2, 1.1 and 1.0 were signed off or
  rebuilt to their views from it or from `d60770f` (runs r25 to r27).
- Closed in 1.5: the speed grade's trial (r28), which found that release
  1.4's RTL synthesized to 1.000 ns closes with no RTL change; the test
  patch for the exact 5:1 ring ratio (M1); the configuration of its own on
  the grade limits with modes at 1.000 ns (M2, M3, M4); the latency table
  without a traceback pad (M5); the tree stage without the sizing-down step
  (L2); the README's command table (L3). The review table in
  doc/design_review.rst gives each with its covering runs.
- Open or weak:
  - Release 1.5's hold at FF is +6.7 ps at sign-off (+8.5 ps in flat
    timing of abutted instances), against release 1.4's +9.9 ps. The flow
    read 10.0 ps on the global route, so its estimate was 3.3 ps
    optimistic at 1.000 ns, against 0.2 ps in release 1.4 (run r29).
  - On release 1.5's global route the setup repair ran on a 2.3 ps end,
    resized 25,928 cells and cost about 360 more hold cells than the trial
    without it. Its standard-cell leakage is 0.809 mW, 0.524 mW of it in
    the 10.0% of cells that stay SLVT.
  - Release 1.5's guard calibration at an exact 5:1 ratio covers one ring
    phase a seed (tb/README.rst).
  - The scan class of hold buffers fell from 2,600 to 994 but did not
    vanish, since hops between neighbours get their hold from cells alone
    where they cross leaves of the tree. The repair on the global route
    strings about 20 hold cells onto each end that it takes.
  - The explicit sizing-down step before routing saves nothing, since the
    setup repair before it already sizes cells for area (run r23).
  - Release 1.4's setup at SS (+23.9 ps) and hold at FF (+9.9 ps) are
    smaller than release 1.3's, since the threshold-voltage stage spends
    slack down to its floors.
  - The guard's tests time a ninth command against a swap that leaves the
    queue, not against a build that finishes, and rest on the interface
    note's statement of the cycle in which an idle swap acts
    (tb/README.rst).
  - The locked 1.1 outline is 1.5458 times as tall as it is wide, where the
    requirements ask for 1.5. The floorplan check fails on it, and it
    stands in signoff/pending as the project's own row; the outline is
    built only to rebuild release 1.1.
  - The 1.0 outline fails the grid check and the trial chip route on one
    track pattern, as G1 states; it is built only to rebuild release 1.0.
  - The macros are timed from their typical-only views with a 10% derate,
    so every figure that passes through a macro, the gates' enables among
    them, is an estimate.
  - The sign-off DRC deck checks a draw of the die's windows each run. The
    kit has no antenna rules.
  - Five mutants survive sign-off's draw, and a draw with another seed
    misses the bar over all modules; both are listed in tb/README.rst.

## Using the repository

The documents are in doc/: the specification, the interface note (ports,
formats, ring, resets), the design review, the integration notes and the
release notes. The views that the chip reads as text are in handoff/1_5
(1,000 MHz) and handoff/1_4 (900 MHz), and those of releases 1.3, 1.2, 1.1
and 1.0 in handoff/1_3, handoff/1_2, handoff/1_1 and handoff/1_0. The RTL of release 1.2 is in rtl/, the C
reference model in model/, the testbench and its runs in tb/, the test
cases in tests/cases/, the patches of releases 1.3 to 1.5 and release
1.3's spare map in eco/, constraints by mode in constraints/ (release 1.5's
in constraints/release_1_5/), the layout flow in flow/ (releases 1.4's and
1.5's own stages in flow/release_1_4/ and flow/release_1_5/), the
project's own checks in scripts/, and the run records in runs/.

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst
(tools/ holds everything that is specific to them), with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

Every target takes `RELEASE=1_5`, `RELEASE=1_4`, `RELEASE=1_3` or an
outline, `OUTLINE=1_2` (the default), `OUTLINE=1_1` or `OUTLINE=1_0`, and
builds in `build/RELEASE` or `build/OUTLINE`. `make RELEASE=1_5 signoff`
applies the guard's and the gates' patches and release 1.5's test patch to a
copy of the RTL and testbench in build/1_5, whose design description gives
`clk` 1.000 ns, synthesizes it to release 1.5's constraints, runs the
layout with release 1.5's own stages and signs it off as
`trellis_optimizer-1_5` with its own configuration
(signoff/release_1_5/trellis_optimizer.grade_1000.toml), then runs the own
checks, which read the core period and the bounds that follow it from
release 1.5's constraints. `make RELEASE=1_4 signoff` applies the
guard's and the gates' patches to a copy of the RTL and testbench in
build/1_4, synthesizes it, runs the layout with release 1.4's own stages,
signs it off with its own configuration
(signoff/release_1_4/trellis_optimizer.toml), runs the own checks and, for
the recovery check, the power check over the streaming window
(signoff/release_1_4/streaming.toml). `make RELEASE=1_3 signoff` rebuilds release 1.2's database
in build/1_2, stops unless it has release 1.2's SHA-256, applies the
patches of eco/ to a copy of the RTL and testbench, runs the change and
signs off release 1.3 with its own configuration
(signoff/eco_1_3/trellis_optimizer.toml). `make signoff` signs off release
1.2, and `make signoff OUTLINE=1_1` rebuilds release 1.1.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the model's check, `signoff run --only lock,design,bench,coverage,mutants` of release 1.2 and of the patched copies of releases 1.3, 1.4 and 1.5, lint of the patched RTL, synthesis, the flow through placement, equivalence of the placed netlist, early sign-off on the placed DEF, and the floorplan check of the 1.2 outline, then the flow through placement and the floorplan check of the 1.0 outline |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the whole `signoff run`, and the project's own checks |
| `make checks` | the project's own checks (four-state reset simulation, SLVT share, clock insertion and skew, M7, abutment, Liberty views, scan shift, crossing spread, timing excerpts, LEF abstract, trial chip route, ring hop, flat timing of two instances, the floorplan check, the track grid and seams of four copies, for the 1.2 and 1.1 outlines the spare cells, held to the spare map in release 1.3, in release 1.3 the check of its start against release 1.2's SHA-256, and in release 1.4 only the recovery check of leakage and window power, which was that release's goal) |
| `make checks-selftest` | each own check on a broken input, which it must fail |
| `make handoff` | GDS, LEF abstract, early and late Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of each mode (and flat at each corner), pin-order file, in build/OUTLINE/handoff |
| `make handoff-commit` | copies the LEF, Liberty and pin-order views of a new build into handoff/OUTLINE, which sign-off holds equal to each rebuild |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
