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

Every figure comes from the whole sign-off run r09: `make signoff` from a
clean checkout of commit `2ec3a47` with the locked limits in place, recorded
with the report lines behind each figure in runs/r09_closure_signoff.rst.
"Sign-off" marks a figure of the sign-off command, "own check" one of the
project's checks in the same run. SS is 0.63 V and 100 C, with 5% OCV.

| Target | Limit | Measured (r09) |
|---|---|---|
| core clock, setup at SS (func) | 900 MHz, 1.111 ns | +39.0 ps, TNS 0 (sign-off) |
| ring clock, setup at SS (func) | 200 MHz | met (sign-off slack check) |
| hold (func), SS / TT / FF | 8 ps uncertainty | +36.3 / +23.6 / +13.5 ps (sign-off) |
| scan shift at 100 MHz | setup at SS, hold at FF | +823.6 ps, +13.5 ps (sign-off) |
| `scan_en` in shift mode | 5 ns of the 10 ns scan period | setup +3.16 ns, hold +86 ps at SS; +3.93 ns, +32 ps at FF (own check on sign-off's reports) |
| port budgets | 445 ps in, 555 ps out, 2.25 ns ring | met (sign-off sdc and slack checks) |
| crossing bounds | Gray bits and toggles 555 ps | met at every corner; arrival spread at most 95.0 ps (own check) |
| clock insertion, SS | at most 350 ps | clk 249.7 ps, ring_clk 213.8 ps at the latest sink (own check); mean 219.4 ps (sign-off) |
| clock skew, SS | at most 80 ps | clk 22.2 ps, ring_clk 4.8 ps (own check) |
| SLVT share | at most 35% of cells | 13.1% (own check) |
| outline | 1.5 tall as wide, 54% at start, fixed at freeze | 131.598 x 197.370 um, 25,973 um2 (sign-off goal), 56.7% routed |
| signal layers | M1 to M6, M7 clear | no signal above M6 (sign-off); 1,836 of 2,056 M7 tracks free in the abstract (own check) |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 1.83% VSS, 1.49% VDD (sign-off) |
| full scan | every flop on a chain | 8 chains, 7,100 flops shifted (own check) |
| lane rate | one block per lane every 18 cycles | 18 cycles (sign-off goal, bench) |
| group latency | at most 53 cycles, equal for every group | 49 cycles for every group (sign-off goal, bench) |
| results | bit-exact to the C model | 12 bench runs pass (sign-off) |
| coverage | 90% lines and branches | 100% lines, 99.6% branches, 276 of 277 (sign-off) |
| mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 17 of 20 (85%), 5 survivors (sign-off) |
| cells | 100,000 in the limits | 58,816 synthesized, 66,388 placed (sign-off) |
| Liberty views at SS, TT, FF | port timing within 10 ps of the block | 6.6 / 5.1 / 4.5 ps (own check) |
| ring hop between abutted instances | | hold +75.7 ps, setup +4.65 ns at FF; flat timing within 6.4 ps (own check) |
| power (workload, SS libraries) | | 34.6 mW (sign-off) |

## Status

- Release 1.0 is commit `40a6307`, signed off by run r10: `make signoff`
  with the release bars (`signoff run --release`) from a clean checkout with
  the locked limits in place gave SIGNOFF PASS, with the lock, goals,
  record and rebuilt checks passing, and every own check passed
  (runs/r10_release_signoff.rst, doc/release_notes.rst). r10 repeated r09's
  layout exactly, so the figures above hold for the release.
- Closed: every target of the specification and every check of sign-off.
  There is no pending list, since nothing is open in sign-off.
- The RTL is frozen at commit `1f690a5`, and the outline at commit
  `506f968` (runs/r06_rtl_freeze.rst), which the locked limits now hold.
- The macros are timed from their typical-only views with a 10% derate, so
  every figure that passes through a macro is an estimate.
- Hold at FF is +13.5 ps in sign-off, and flat timing of two abutted
  instances loses nothing against the block alone.
- The sign-off DRC deck checks a draw of the die's windows each run. The kit
  has no antenna rules.
- The block is 131.598 um wide, not a whole number of M5 pitches, so abutted
  copies need a track pattern each (doc/integration.rst).
- Open or weak: the points above and the mutant survivors that no test at
  the ports can see, and other weaknesses of the bench, among them the limit
  of eight waiting builds and swaps, listed in tb/README.rst.

## Using the repository

The documents are in doc/: the specification, the interface note (ports,
formats, ring, resets), the design review, the integration notes and the
release notes. The views that the chip reads as text are in handoff/. The RTL
is in rtl/, the C reference model in model/, the testbench and its runs in
tb/, the test cases in tests/cases/, constraints by mode in constraints/, the
layout flow in flow/, the project's own checks in scripts/, and the run
records in runs/.

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst
(tools/ holds everything that is specific to them), with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the model's check, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, the flow through placement, equivalence of the placed netlist, early sign-off on the placed DEF, and the floorplan check |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the whole `signoff run`, and the project's own checks |
| `make checks` | the project's own checks (four-state reset simulation, SLVT share, clock insertion and skew, M7, abutment, Liberty views, scan shift, crossing spread, timing excerpts, LEF abstract, trial chip route, ring hop, flat timing of two instances) |
| `make handoff` | GDS, LEF abstract, early and late Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of each mode (and flat at each corner), pin-order file, in build/handoff |
| `make handoff-commit` | copies the LEF, Liberty and pin-order views of a new build into handoff/, which sign-off holds equal to each rebuild |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
