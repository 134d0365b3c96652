Release sign-off of 1.7
=======================

Each part of release 1.7 was signed off in a fresh clone of commit
``069e0fa`` with the lock beside it and an empty build folder, on four
threads a step: ``make RELEASE=1_7_1000 signoff SIGNOFF_ARGS=--release``
and ``make RELEASE=1_7 signoff SIGNOFF_ARGS=--release``, each followed by
``make checks-selftest`` for its release. The 900 MHz part's clone built
its views first and started its whole sign-off only once the 1,000 MHz
part's had ended, so that the two never ran together. The runs went side
by side with the rebuilds of run r47 and the CI run r48. The record is one
file for the two runs, run r45 for the 1,000 MHz part and run r46 for the
900 MHz part.

Each run applied the guard's, the gates' and the status bridge's patches
and the test patches to a copy of the RTL and testbench, synthesized it,
laid it out with its part's stages and built the hand-off views. Every
view of both runs has the SHA-256 of the development runs' build (run
r44), 20 of 20 for each part, so the layouts repeated exactly from a clean
checkout.

Sign-off reports
----------------

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_7_1000: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS trellis_optimizer-1_7: 30 passed; not applicable: frozen, antenna, levels, faults

The items behind the release's figures, from each report.json:

.. code-block:: text

   1,000 MHz part (r45)
   lock       pass files: 0 of 81 locked files are missing or changed
   goals      pass power_mw: 24.485 (at most 28)
   rebuilt    pass handoff/1_3/trellis_optimizer.lef: equals build/1_7_1000/handoff/trellis_optimizer.lef
   rebuilt    pass handoff/1_3/trellis_optimizer.pins: equals build/1_7_1000/handoff/trellis_optimizer.pins
   record     pass hold_slack_ns: 0.010153, recorded as 0.010153 (within 0.02)
   record     pass power_mw: 24.485, recorded as 24.485 (within 0.49)
   record     pass setup_slack_ns: 0.025373, recorded as 0.025373 (within 0.02)
   equiv      pass registers: 7148 of 7148 registers' next states proved equal to the synthesised netlist
   mutants    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants    pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   coverage   pass branches: 99.645 % (at least 90), 281 of 282 covered
   ir         pass drop/VDD: 0.64 % (at most 3), 4.03 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)

   900 MHz part (r46)
   goals      pass power_mw: 23.291 (at most 28)
   goals      pass placed_cells: 64420 (at most 65500)
   goals      pass cell_area_um2: 8875.8 (at most 8950)
   rebuilt    pass handoff/1_3/trellis_optimizer.lef: equals build/1_7/handoff/trellis_optimizer.lef
   record     pass hold_slack_ns: 0.00915, recorded as 0.00915 (within 0.0222)
   record     pass power_mw: 23.291, recorded as 23.291 (within 0.466)
   record     pass setup_slack_ns: 0.026103, recorded as 0.026103 (within 0.0222)
   equiv      pass registers: 7151 of 7151 registers' next states proved equal to the synthesised netlist
   ir         pass drop/VDD: 0.6173 % (at most 3), 3.89 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)

Own checks and self-tests
-------------------------

``make signoff`` exited 0 for both parts: the sign-off command passed and
every own check passed (``checks passed``). Each own check's figures, 145
lines for the 1,000 MHz part and 150 for the 900 MHz part, equal those of
run r44 line for line, among them:

.. code-block:: text

   1,000 MHz  PASS utilization at the floorplan 53.58% (band 53.5% to 54.5%)
   1,000 MHz  FIGURE flat_hop_setup_difference_ps_ss -2.3
   1,000 MHz  FIGURE spare_unit_distance_um_max 4.092
   900 MHz    FIGURE flat_hop_setup_difference_ps_ss 0.8
   900 MHz    FIGURE flat_hop_setup_difference_ps_ff 3.0
   900 MHz    FIGURE spare_unit_distance_um_max 14.076
   900 MHz    PASS standard-cell leakage 0.5529 mW of 138564 instances, at most 0.5971 mW; streaming-window power 37.552 mW, below 42.133 mW

``make checks-selftest`` exited 0 for both parts (1,126 s for the
1,000 MHz part, 1,100 s for the 900 MHz part), so each own check failed
its broken input.

Streaming-window power
----------------------

The 900 MHz part's recovery check ran the window run of
signoff/release_1_7/streaming.toml (above). For the 1,000 MHz part, ``make
RELEASE=1_7_1000 signoff-window`` ran in the clone of run r45 after its
self-tests, on the same views:

.. code-block:: text

   FIGURE power_mw 41.011506465191346
   FIGURE power_macros_mw 15.567747
   FIGURE macro_clock_pins_mw 14.724845
   FIGURE macro_power_mw 24.56774746859446
   FIGURE leakage_standard_cells_mw 0.646322

That is 16.44 mW in the standard cells, 14.72 mW in the macro clock pins
of the 15.57 mW that the macros' views give, and 9.0 mW that sign-off adds
for the macros, against 41.16 mW for release 1.6's part (run r40).

Not run here: the flat timing of more than two instances, and a chip's
own clock tree in front of the ``ring_clk`` pins.


