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

Figures come from the whole sign-off run r08 (`make signoff` from a clean
checkout of commit `da66101`), recorded in runs/r08_clean_signoff.rst,
unless a row names another source. SS is 0.63 V and 100 C, with 5% OCV.

| Target | Limit | Measured |
|---|---|---|
| core clock, setup at SS (func) | 900 MHz, 1.111 ns | +39.4 ps, TNS 0 |
| ring clock, setup at SS (func) | 200 MHz | met (sign-off slack check) |
| hold (func), SS / TT / FF | 8 ps uncertainty | +26.0 / +16.1 / +9.5 ps |
| scan shift mode at 100 MHz | setup at SS, hold at FF | +824.6 ps, +9.5 ps |
| port budgets | 445 ps in, 555 ps out, 2.25 ns ring | met (sign-off sdc and slack checks) |
| clock insertion, SS | at most 350 ps | clk 166.9 ps, ring_clk 145.0 ps (own check); 217 ps (sign-off figure) |
| clock skew, SS | at most 80 ps | clk 26.6 ps, ring_clk 15.5 ps (own check) |
| SLVT share | at most 35% of cells | 14.9% |
| outline | 1.5 tall as wide, 54% at start | 131.598 x 197.370 um (1.4998), 53.9% at the floorplan, 56.3% routed |
| signal layers | M1 to M6, M7 clear | no signal on M7 or above (own check and sign-off) |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 1.83% |
| full scan | every flop on a chain | 8 chains, 7,100 flops shifted (own check) |
| lane rate | one block per lane every 18 cycles | 18 cycles (bench) |
| group latency | at most 53 cycles, equal for every group | 49 cycles for every group (bench) |
| results | bit-exact to the C model | 12 bench runs pass, 962 groups of test cases |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 99.6% branches; 93% and 85% caught |
| cells | about 50,000 planned at 100,000 in the limits | 58,508 synthesized, 65,141 placed |
| Liberty views at SS, TT, FF | port timing within 10 ps of the block | 5.1 / 3.2 / 2.2 ps (own check, early and late view a corner) |
| power (workload, SS libraries) | | 34.7 mW |

## Status

- Signed off: `make signoff` from a clean checkout gives SIGNOFF PASS on
  the whole block, and every one of the project's own checks passes (r08).
  signoff/pending is empty. The lock check passed in the work tree (r07).
- The RTL is frozen at commit `1f690a5`, and the outline at commit
  `506f968` (runs/r06_rtl_freeze.rst).
- The block is one level, so flat timing across a hierarchy does not apply.
- The macros are timed from their typical-only views with a 10% derate, so
  every figure that passes through a macro is an estimate.
- Hold at FF is +9.5 ps, thin against what a flat chip-level run may lose.
- The sign-off DRC deck checks a draw of 56 of the die's 280 windows a run
  (two draws passed). The kit has no antenna rules.
- Mutant survivors that no test at the ports can see, and other weaknesses
  of the bench, are listed in tb/README.rst.

## Using the repository

The documents are in doc/: the specification, the interface note (ports,
formats, ring, resets), the design review and the integration notes. The RTL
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
| `make checks` | the project's own checks (four-state reset simulation, SLVT share, clock insertion and skew, M7, abutment, Liberty views, scan shift) |
| `make handoff` | GDS, LEF abstract, early and late Liberty at SS, TT and FF, netlist, DEF, SPEF, SDC of each mode (and flat at each corner), pin-order file |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
