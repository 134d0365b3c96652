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

The block builds in two outline variants from one commit. The 1.1 outline
(129.600 x 200.340 um, on the chip's track grid, with spare cells) is the
default; the 1.0 outline (131.598 x 197.370 um) is kept so that release 1.0
rebuilds exactly. Every 1.1 figure comes from run r11, the whole `make
signoff` of the 1.1 outline at commit `83ea0e2`, recorded with the report
lines behind each figure in runs/r11_outline_1_1.rst. The release run r12
from a clean checkout of commit `a2645b3` built the same GDS and gave the
same figures (runs/r12_release_1_1.rst). The 1.0 figures are those of
release 1.0's run r10, which r13 repeated from commit `a2645b3` to the same
GDS (runs/r13_outline_1_0.rst). "Sign-off" marks a figure of the sign-off
command, "own check" one of the project's checks in the same run. SS is
0.63 V and 100 C, with 5% OCV.

| Target | Limit | 1.1 outline (r11) | 1.0 outline (r10) |
|---|---|---|---|
| core clock, setup at SS (func) | 900 MHz, 1.111 ns | +36.1 ps, TNS 0 (sign-off) | +39.0 ps |
| ring clock, setup at SS (func) | 200 MHz | met (sign-off slack check) | met |
| hold (func), SS / TT / FF | 8 ps uncertainty | +29.3 / +23.2 / +14.9 ps (sign-off) | +36.3 / +23.6 / +13.5 ps |
| scan shift at 100 MHz | setup at SS, hold at FF | +781.7 ps, +14.9 ps (sign-off) | +823.6 ps, +13.5 ps |
| `scan_en` in shift mode | 5 ns of the 10 ns scan period | setup +3.36 ns, hold +94 ps at SS; +4.03 ns, +40 ps at FF (own check on sign-off's reports) | +3.16 ns, +86 ps; +3.93 ns, +32 ps |
| port budgets | 445 ps in, 555 ps out, 2.25 ns ring | met (sign-off sdc and slack checks) | met |
| crossing bounds | Gray bits and toggles 555 ps | met at every corner; arrival spread at most 91.3 ps (own check) | at most 95.0 ps |
| clock insertion, SS | at most 350 ps | clk 243.1 ps, ring_clk 223.9 ps at the latest sink (own check); mean 213.4 ps (sign-off) | 249.7, 213.8 ps |
| clock skew, SS | at most 80 ps | clk 18.5 ps, ring_clk 13.7 ps (own check) | 22.2, 4.8 ps |
| SLVT share | at most 35% of cells | 21.1% (own check) | 13.1% |
| outline | the locked die area | 129.600 x 200.340 um, 25,964 um2 (sign-off goal), 56.6% routed | 131.598 x 197.370 um, 25,973 um2 |
| chip grid | every pin of four abutted copies on one track pattern a layer | 884 of 884 pins on the kit's tracks, M8 and M9 straps continuous over 3 seams (own check) | 465 pins off the tracks |
| signal layers | M1 to M6, M7 clear | no signal above M6 (sign-off); 1,805 of 2,025 M7 tracks free over one copy (own check) | 1,836 of 2,056 |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 2.28% VSS, 1.86% VDD (sign-off) | 1.83%, 1.49% |
| spare cells | three changes of about 10 flops and 40 gates | 36 scan flops and 128 gates in 7 clusters, each tied and fixed, at most 3.9 um from its unit (own check) | none |
| full scan | every flop on a chain | 8 chains, 7,136 flops shifted, spares included (own check) | 7,100 flops |
| lane rate | one block per lane every 18 cycles | 18 cycles (sign-off goal, bench) | 18 |
| group latency | at most 53 cycles, equal for every group | 49 cycles for every group (sign-off goal, bench) | 49 |
| results | bit-exact to the C model | 12 bench runs pass (sign-off) | pass |
| coverage | 90% lines and branches | 100% lines, 99.6% branches, 276 of 277 (sign-off) | same |
| mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) | same |
| cells | 100,000 in the limits | 58,816 synthesized, 66,246 placed (sign-off) | 58,816, 66,388 |
| Liberty views at SS, TT, FF | port timing within 10 ps of the block | 5.7 / 5.3 / 6.2 ps (own check) | 6.6 / 5.1 / 4.5 ps |
| ring hop between abutted instances | | hold +69.2 ps, setup +4.64 ns at FF; flat timing within 4.9 ps (own check) | +75.7 ps |
| power (workload, SS libraries) | | 35.1 mW (sign-off) | 34.6 mW |

## Status

- Release 1.1 is commit `a2645b3`, signed off by run r12: `make signoff`
  of the 1.1 outline with the release bars (`signoff run --release`) from a
  clean checkout with the locked limits in place gave SIGNOFF PASS, with the
  lock, goals (die area 25,964 um2), record and rebuilt checks passing, and
  every own check passed (runs/r12_release_1_1.rst, doc/release_notes.rst).
- Release 1.0 is commit `40a6307`, signed off by run r10. Run r13, side by
  side with r12 in the same checkout, rebuilt it with `make signoff
  OUTLINE=1_0` and gave SIGNOFF PASS with its own die area and views, and a
  GDS and views with r10's SHA-256. Its grid check and one-pattern trial
  route fail, as G1 states of that outline.
- Closed in 1.1: the outline on the chip's grid (G1) and spare cells for
  metal-only changes (G2), in the design review. Every target of the
  specification holds in both outlines.
- Open or weak:
  - G3: scan chains are stitched on a trial placement and not reordered on
    the final one, which costs hold buffers between lanes. It is left for
    the release that recovers area and power.
  - The locked 1.1 outline is 1.5458 times as tall as it is wide, where the
    requirements ask for 1.5, and the locked planned size is 100,000 cells
    against about 50,000 in the requirements. Both stand in signoff/pending
    as the project's own rows; neither changes a check.
  - The worst static drop is 2.28% on VSS, against 1.83% in release 1.0,
    at the group buffer, with twelve M9 straps a net over the 1.1 core.
  - The macros are timed from their typical-only views with a 10% derate,
    so every figure that passes through a macro is an estimate.
  - The sign-off DRC deck checks a draw of the die's windows each run. The
    kit has no antenna rules.
  - The mutant survivors that no test at the ports can see, and other
    weaknesses of the bench, among them the limit of eight waiting builds
    and swaps, are listed in tb/README.rst. The spare cells are sized to
    add that guard by a metal-only change.
  - The 1.0 outline fails the grid check and the trial chip route on one
    track pattern, as G1 states; it is kept only to rebuild release 1.0.

## Using the repository

The documents are in doc/: the specification, the interface note (ports,
formats, ring, resets), the design review, the integration notes and the
release notes. The views that the chip reads as text are in handoff/1_1
and, for release 1.0, handoff/1_0. The RTL
is in rtl/, the C reference model in model/, the testbench and its runs in
tb/, the test cases in tests/cases/, constraints by mode in constraints/, the
layout flow in flow/, the project's own checks in scripts/, and the run
records in runs/.

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst
(tools/ holds everything that is specific to them), with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

Every target takes `OUTLINE=1_1` (the default) or `OUTLINE=1_0`, and builds
in `build/OUTLINE`. For example, `make signoff` signs off the 1.1 outline,
and `make signoff OUTLINE=1_0` rebuilds release 1.0.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the model's check, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, the flow through placement, equivalence of the placed netlist, early sign-off on the placed DEF, and the floorplan check of the 1.1 outline, then the flow through placement and the floorplan check of the 1.0 outline |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the whole `signoff run`, and the project's own checks |
| `make checks` | the project's own checks (four-state reset simulation, SLVT share, clock insertion and skew, M7, abutment, Liberty views, scan shift, crossing spread, timing excerpts, LEF abstract, trial chip route, ring hop, flat timing of two instances, the track grid and seams of four copies, and for the 1.1 outline the spare cells) |
| `make checks-selftest` | each own check on a broken input, which it must fail |
| `make handoff` | GDS, LEF abstract, early and late Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of each mode (and flat at each corner), pin-order file, in build/OUTLINE/handoff |
| `make handoff-commit` | copies the LEF, Liberty and pin-order views of a new build into handoff/OUTLINE, which sign-off holds equal to each rebuild |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
