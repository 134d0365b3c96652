# Argentinosaurus-TQ

Argentinosaurus-TQ is a VP8 trellis coefficient optimizer. It takes groups of
four 4x4 blocks from the quantizer on its north edge, searches each block in
reverse scan order over three context states, and sends the chosen levels,
each block's end-of-block position and its RD cost to the token packer on its
south edge. Token probabilities arrive once a frame over a register ring that
crosses the block from west to east. The block, `trellis_optimizer`, is
hardened in ASAP7 at 900 MHz with six SRAM macros and four lanes, and is
placed four times side by side in an encoder SoC.

![Routed layout, signal metal M2 to M6](doc/layout.png)

## Targets and results

The block builds in three outline variants from one commit. The 1.2 outline
(129.600 x 194.400 um, exactly 1.5 times as tall as it is wide, on the
chip's track grid, with spare cells) is the default and the one to
integrate. The 1.1 outline (129.600 x 200.340 um) and the 1.0 outline
(131.598 x 197.370 um) are kept only so that releases 1.1 and 1.0 rebuild
exactly. Every 1.2 figure comes from run r14, the whole `make signoff` of
the 1.2 outline at commit `d7325d9`, recorded with the report lines behind
each figure in runs/r14_outline_1_2.rst; the release run r15 is recorded in
runs/r15_release_1_2.rst. The 1.1 figures are those of run r11
(runs/r11_outline_1_1.rst) and the 1.0 figures those of run r10. "Sign-off"
marks a figure of the sign-off command, "own check" one of the project's
checks in the same run. SS is 0.63 V and 100 C, with 5% OCV.

| Target | Limit | 1.2 outline (r14) | 1.1 outline (r11) | 1.0 outline (r10) |
|---|---|---|---|---|
| core clock, setup at SS (func) | 900 MHz, 1.111 ns | +37.3 ps, TNS 0 (sign-off) | +36.1 ps | +39.0 ps |
| ring clock, setup at SS (func) | 200 MHz | met (sign-off slack check) | met | met |
| hold (func), SS / TT / FF | 8 ps uncertainty | +41.2 / +28.4 / +15.8 ps (sign-off) | +29.3 / +23.2 / +14.9 ps | +36.3 / +23.6 / +13.5 ps |
| scan shift at 100 MHz | setup at SS, hold at FF | +779.0 ps, +15.8 ps (sign-off) | +781.7 ps, +14.9 ps | +823.6 ps, +13.5 ps |
| `scan_en` in shift mode | 5 ns of the 10 ns scan period | setup +3.39 ns, hold +91.5 ps at SS; +4.05 ns, +33.1 ps at FF (own check on sign-off's reports) | +3.36 ns, +94 ps; +4.03 ns, +40 ps | +3.16 ns, +86 ps; +3.93 ns, +32 ps |
| port budgets | 445 ps in, 555 ps out, 2.25 ns ring | met (sign-off sdc and slack checks) | met | met |
| crossing bounds | Gray bits and toggles 555 ps | met at every corner; arrival spread at most 95.5 ps (own check) | at most 91.3 ps | at most 95.0 ps |
| clock insertion, SS | at most 350 ps | clk 249.8 ps, ring_clk 210.2 ps at the latest sink (own check); mean 217.2 ps (sign-off) | 243.1, 223.9 ps | 249.7, 213.8 ps |
| clock skew, SS | at most 80 ps | clk 23.1 ps, ring_clk 8.5 ps (own check) | 18.5, 13.7 ps | 22.2, 4.8 ps |
| SLVT share | at most 35% of cells | 15.4% (own check) | 21.1% | 13.1% |
| outline | 1.5 times as tall as wide, 54% at the floorplan | 129.600 x 194.400 um, 25,194 um2 (sign-off goals on area, width and height); aspect 1.5000 and 54.35% at the floorplan (own check); 57.0% routed | 129.600 x 200.340 um, 25,964 um2; aspect 1.5458 | 131.598 x 197.370 um, 25,973 um2; aspect 1.4998 |
| chip grid | every pin of four abutted copies on one track pattern a layer | 884 of 884 pins on the kit's tracks, M8 and M9 straps continuous over 3 seams, M9 straps and M7 landings on the die's tracks (own check) | same | 465 pins off the tracks |
| signal layers | M1 to M6, M7 clear | no signal above M6 (sign-off); 1,805 of 2,025 M7 tracks free over one copy (own check) | 1,805 of 2,025 | 1,836 of 2,056 |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 1.05% VDD, 0.73% VSS (sign-off) | 1.86%, 2.28% | 1.49%, 1.83% |
| spare cells | three changes of about 10 flops and 40 gates | 36 scan flops and 128 gates in 7 clusters, each tied and fixed, at most 2.5 um from its unit (own check) | at most 3.9 um | none |
| full scan | every flop on a chain | 8 chains, 7,136 flops shifted, spares included (own check) | 7,136 flops | 7,100 flops |
| lane rate | one block per lane every 18 cycles | 18 cycles (sign-off goal, bench) | 18 | 18 |
| group latency | at most 53 cycles, equal for every group | 49 cycles for every group (sign-off goal, bench) | 49 | 49 |
| results | bit-exact to the C model | 12 bench runs pass (sign-off) | pass | pass |
| coverage | 90% lines and branches | 100% lines, 99.6% branches, 276 of 277 (sign-off) | same | same |
| mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) | same | same |
| cells | about 58,500 synthesized and 65,100 placed (specification, section Size) | 58,816 synthesized, 66,807 placed (sign-off) | 58,816, 66,246 | 58,816, 66,388 |
| Liberty views at SS, TT, FF | port timing within 10 ps of the block | 5.6 / 4.9 / 5.8 ps (own check) | 5.7 / 5.3 / 6.2 ps | 6.6 / 5.1 / 4.5 ps |
| ring hop between abutted instances | | hold +79.7 ps, setup +4.65 ns at FF; flat timing within 7.5 ps (own check) | +69.2 ps | +75.7 ps |
| power (workload, SS libraries) | | 34.9 mW (sign-off) | 35.1 mW | 34.6 mW |

The `cells` figure of the locked limits, 100,000, is a ceiling rather than
the planned size. Sign-off's size check holds the synthesized cells to at
most 1.5 times it, and it is set at twice the planned size because
synthesis settings alone move the count by half.

## Status

- Release 1.2 is commit `2e142eb`, signed off by run r15: `make signoff`
  of the 1.2 outline with the release bars (`signoff run --release`) from a
  clean checkout with the locked limits in place gave SIGNOFF PASS, with the
  lock, goals (die area 25,194 um2, width 129.6 um, height 194.4 um), record
  and rebuilt checks passing, every own check passed, and every own check's
  self-test failed its broken input as it should (runs/r15_release_1_2.rst,
  doc/release_notes.rst). Every view it built equals r14's.
- From the same commit, run r16 rebuilt release 1.1 (commit `a2645b3`, run
  r12) and run r17 release 1.0 (commit `40a6307`, run r10). Both gave
  SIGNOFF PASS with their own die area and views, and every view they built
  has the SHA-256 of their release. Only the own checks that their
  outline's finding states fail: the floorplan check on 1.1's aspect (G4),
  and the grid check and one-pattern trial route on 1.0 (G1), so `make
  signoff` of those outlines exits non-zero after SIGNOFF PASS.
- Closed in 1.2: the outline's aspect and starting utilization (G4), the
  drop at the group buffer (G5), and the survivor places, strap offsets and
  west column derivation of the 1.2 plan (H1 to H3), in the design review.
  Every target of the specification holds in the 1.2 outline.
- Open or weak:
  - G3: scan chains are stitched on a trial placement and not reordered on
    the final one, which costs hold buffers between lanes. It is left for
    the release that recovers area and power.
  - The locked 1.1 outline is 1.5458 times as tall as it is wide, where the
    requirements ask for 1.5. The floorplan check fails on it, and it
    stands in signoff/pending as the project's own row; the outline is
    built only to rebuild release 1.1.
  - The 1.0 outline fails the grid check and the trial chip route on one
    track pattern, as G1 states; it is built only to rebuild release 1.0.
  - The worst static drop, 1.05% on VDD, is still at the group buffer,
    which takes its supply through one or two M5 straps of each net.
  - The macros are timed from their typical-only views with a 10% derate,
    so every figure that passes through a macro, the worst hold path at FF
    among them, is an estimate.
  - The sign-off DRC deck checks a draw of the die's windows each run. The
    kit has no antenna rules.
  - The mutant survivors that no test at the ports can see, and other
    weaknesses of the bench, among them the limit of eight waiting builds
    and swaps, are listed in tb/README.rst. The spare cells are sized to
    add that guard by a metal-only change.

## Using the repository

The documents are in doc/: the specification, the interface note (ports,
formats, ring, resets), the design review, the integration notes and the
release notes. The views that the chip reads as text are in handoff/1_2,
and those of releases 1.1 and 1.0 in handoff/1_1 and handoff/1_0. The RTL
is in rtl/, the C reference model in model/, the testbench and its runs in
tb/, the test cases in tests/cases/, constraints by mode in constraints/, the
layout flow in flow/, the project's own checks in scripts/, and the run
records in runs/.

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst
(tools/ holds everything that is specific to them), with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

Every target takes `OUTLINE=1_2` (the default), `OUTLINE=1_1` or
`OUTLINE=1_0`, and builds in `build/OUTLINE`. For example, `make signoff`
signs off the 1.2 outline, and `make signoff OUTLINE=1_1` rebuilds release
1.1.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the model's check, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, the flow through placement, equivalence of the placed netlist, early sign-off on the placed DEF, and the floorplan check of the 1.2 outline, then the flow through placement and the floorplan check of the 1.0 outline |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the whole `signoff run`, and the project's own checks |
| `make checks` | the project's own checks (four-state reset simulation, SLVT share, clock insertion and skew, M7, abutment, Liberty views, scan shift, crossing spread, timing excerpts, LEF abstract, trial chip route, ring hop, flat timing of two instances, the floorplan check, the track grid and seams of four copies, and for the 1.2 and 1.1 outlines the spare cells) |
| `make checks-selftest` | each own check on a broken input, which it must fail |
| `make handoff` | GDS, LEF abstract, early and late Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of each mode (and flat at each corner), pin-order file, in build/OUTLINE/handoff |
| `make handoff-commit` | copies the LEF, Liberty and pin-order views of a new build into handoff/OUTLINE, which sign-off holds equal to each rebuild |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
