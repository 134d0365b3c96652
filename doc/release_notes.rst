Release notes
=============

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

The views that the chip reads as text are committed in handoff/, and the
rebuilt check of r10 found each equal to the one that the run built:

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

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in r10
   * - core clock, setup at SS
     - 900 MHz
     - +39.0 ps
   * - hold, SS / TT / FF
     - 8 ps uncertainty
     - +36.3 / +23.6 / +13.5 ps
   * - scan shift at 100 MHz, setup / hold
     - 
     - +823.6 / +13.5 ps
   * - ``scan_en`` in shift mode, setup / hold at FF
     - 5 ns budget
     - +3.93 ns / +32 ps
   * - clock insertion and skew at SS
     - 350 ps, 80 ps
     - clk 249.7 and 22.2 ps, ring_clk 213.8 and 4.8 ps
   * - SLVT share
     - 35%
     - 13.1%
   * - die area
     - 25,973 to 25,974 um2
     - 25,973 um2
   * - M7 over the block
     - clear for the chip
     - 1,836 of 2,056 tracks free
   * - static IR drop
     - 3% a rail
     - 1.83% VSS, 1.49% VDD
   * - lane rate, group latency
     - 18 cycles, 53 cycles
     - 18, 49 cycles
   * - coverage
     - 90% lines and branches
     - 100%, 99.6%
   * - mutants
     - 85% of 30, 70% of 20
     - 93.3%, 85%
   * - Liberty views against the block, SS / TT / FF
     - 10 ps
     - 6.6 / 5.1 / 4.5 ps
   * - ring hop hold at FF, views / flat
     - 
     - 75.7 / 76.8 ps
   * - power, workload at SS
     - 
     - 34.6 mW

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
  needs its own M5 track pattern in the chip's router.
- Setup at SS has 39.0 ps of margin, bound by the lanes' quantizer and
  distortion stages, and hold at FF 13.5 ps, bound by scan-in ports and
  scan hops.
- In the simulator's random two-state start, the RTL's lockstep assertions
  can fire before the first reset. Verilator, which sign-off uses, is clean.
- The reset inputs' Liberty arcs carry the synchronizers' clock latency, so
  the chip must bound them with latency counted.
