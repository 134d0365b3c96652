Release sign-off of 1.6
=======================

Each part of release 1.6 was signed off in a fresh clone of commit
``ed281c6`` with the lock beside it and an empty build folder, on four
threads a step: ``make RELEASE=1_6_1000 signoff SIGNOFF_ARGS=--release``
and ``make RELEASE=1_6 signoff SIGNOFF_ARGS=--release``, each followed by
``make checks-selftest`` for its release. The runs went side by side with
the rebuilds of run r42 and the CI runs of r43, and their whole sign-offs
ran one after the other. The record is one file for the two runs, run
r40 for the 1,000 MHz part and run r41 for the 900 MHz part.

Each run applied the guard's, the gates' and the status bridge's patches
and the test patches to a copy of the RTL and testbench, synthesized it,
laid it out with its release's stages and built the hand-off views. Every
view of both runs has the SHA-256 of the development runs' build (run
r39), 20 of 20 for each part, so the layouts repeated exactly from a clean
checkout.

Sign-off reports
----------------

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_6_1000: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS trellis_optimizer-1_6: 30 passed; not applicable: frozen, antenna, levels, faults

The items behind the release's figures, from each report.json:

.. code-block:: text

   1,000 MHz part (r40)
   lock       pass files: 0 of 81 locked files are missing or changed
   goals      pass power_mw: 24.555 (at most 28)
   rebuilt    pass handoff/1_3/trellis_optimizer.lef: equals build/1_6_1000/handoff/trellis_optimizer.lef
   rebuilt    pass handoff/1_3/trellis_optimizer.pins: equals build/1_6_1000/handoff/trellis_optimizer.pins
   record     pass hold_slack_ns: 0.010071, recorded as 0.010071 (within 0.02)
   record     pass power_mw: 24.555, recorded as 24.555 (within 0.491)
   record     pass setup_slack_ns: 0.025133, recorded as 0.025133 (within 0.02)
   equiv      pass registers: 7149 of 7149 registers' next states proved equal to the synthesised netlist
   mutants    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants    pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   coverage   pass branches: 99.645 % (at least 90), 281 of 282 covered

   900 MHz part (r41)
   goals      pass power_mw: 23.225 (at most 28)
   goals      pass placed_cells: 64855 (at most 65500)
   goals      pass cell_area_um2: 8900.4 (at most 8950)
   rebuilt    pass handoff/1_3/trellis_optimizer.lef: equals build/1_6/handoff/trellis_optimizer.lef
   record     pass hold_slack_ns: 0.009633, recorded as 0.009633 (within 0.0222)
   record     pass power_mw: 23.225, recorded as 23.225 (within 0.465)
   record     pass setup_slack_ns: 0.025049, recorded as 0.025049 (within 0.0222)

Own checks and self-tests
-------------------------

``make signoff`` exited non-zero for both parts, since three own checks
failed, each as in run r39 or found here:

.. code-block:: text

   1,000 MHz  FAIL utilization at the floorplan 54.84% (band 53.5% to 54.5%)
   900 MHz    FAIL ss: the hop's setup slack is 4361.2 ps flat and 4383.1 ps from the views
   900 MHz    FAIL tt: the hop's setup slack is 4520.8 ps flat and 4535.0 ps from the views
   900 MHz    FAIL unit lane1: its spare cluster is 50.274 um from the register centroid, more than 25 um
   900 MHz    FAIL unit lane2: its spare cluster is 52.698 um from the register centroid, more than 25 um

The spare check's table for the 900 MHz part shows lanes 1 and 2 in each
other's places, the fault that release 1.5's own placement stage was made
for in run r29. Release 1.4's placement stage, which this part runs, has
no such hold, and release 1.4's layout happened to place the lanes in
order. A later 900 MHz layout can take release 1.5's placement stage.

.. code-block:: text

   TABLE unit lane1 registers 1189 at 74.273 119.272 spares 20 at 52.146 74.129 distance 50.274 um
   TABLE unit lane2 registers 1189 at 53.610 73.229 spares 20 at 75.148 121.325 distance 52.698 um

Every other own check passed, with run r39's figures: SLVT share, clock
insertion and skew, M7, abutment, views within 10 ps, scan shift of 7,152
flops in 8 chains, crossing spread, timing excerpts, abstract, trial chip
route (879 nets, no violation), ring hop, the floorplan check's other items
with the supply pins, the track grid (884 of 884 pins) and, for the
900 MHz part, the recovery check. On the 1,000 MHz part each lane lies
within 19.9 um of its spare cluster, and the flat timing of the ring hop
is within 6.3 ps of the views. ``make checks-selftest`` exited 0 for the
1,000 MHz part after 1,122 s, every own check failing its broken input.
For the 900 MHz part it exited 0 after 1,156 s, the recovery check's
self-test among them.

Streaming-window power
----------------------

The 900 MHz part's recovery check ran the window run of
signoff/release_1_6/streaming.toml:

.. code-block:: text

   PASS standard-cell leakage 0.5381 mW of 138292 instances, at most 0.5971 mW; streaming-window power 37.454 mW, below 42.133 mW

For the 1,000 MHz part, ``make RELEASE=1_6_1000 signoff-window`` ran in
the release clone after its self-tests:

.. code-block:: text

   FIGURE power_mw 41.15525368011137
   FIGURE macro_power_mw 24.566129295621067
   FIGURE leakage_standard_cells_mw 0.673088
   FIGURE macro_clock_pins_mw 14.724845

That is 41.16 mW, against 41.23 mW for release 1.5 (run r37), with
16.59 mW in the standard cells, 14.72 mW in the macro clock pins and the
9.0 mW that sign-off adds for the macros. The standard cells leak
0.673 mW, against 0.809 mW in release 1.5. The macro figures rest on their
typical-only views.

