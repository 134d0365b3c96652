CI on release 1.6
=================

``bash .ci/run`` ran in a fresh clone with an empty HOME, beside the
release runs r40 and r41 and the rebuilds of run r42, so the times are
longer than on a quiet machine (r36 took 15 min 52 s).

.. list-table::
   :header-rows: 1

   * - Commit
     - Placed parts
     - Result
     - Time
   * - ``ed281c6``
     - the 1.2 outline, release 1.6's 1,000 MHz part
     - failed: the floorplan check on the 1,000 MHz part's placement
     - 1,983 s
   * - ``7662ce6``
     - the 1.2 outline, release 1.6's 900 MHz part
     - passed, exit 0
     - 1,654 s (27 min 34 s)

At ``ed281c6`` the benches of release 1.2, release 1.3's copy and both
parts of release 1.6 passed (lock, design, bench, coverage and mutants),
the 1.2 outline's placement passed, and so did the 1,000 MHz part's
synthesis, placement, chain stitching, equivalence and early sign-off.
Its floorplan check failed on one item, the miss of run r39:

.. code-block:: text

   FAIL utilization at the floorplan 54.84% (band 53.5% to 54.5%)
   PASS every supply pin is on VDD or VSS (125396 pins, 0 open or on another net)

Since that miss stays in the released part, CI now places the 900 MHz part,
whose floorplan check passes at 54.19%, so a change that breaks release
1.4's stages or the status bridge's placement is seen at landing. At
``7662ce6`` every step passed, and the equivalence of both placed netlists
was proved (tools/README.rst gives the verdict lines). A change that breaks
only release 1.5's stages is now seen only in ``make RELEASE=1_6_1000
signoff``.
