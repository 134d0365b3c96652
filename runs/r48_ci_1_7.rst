CI on release 1.7
=================

``bash .ci/run`` ran in a fresh clone of the release commit ``069e0fa``
with an empty HOME, beside the release run r45 and the rebuilds of run
r47, and again at ``e6504af``, whose commits after the release commit
change only documents and records, with no other run on the machine.
Both are over the 20 minutes that CI aims at (r36 took 15 min 52 s, with
fewer benches).

.. list-table::
   :header-rows: 1

   * - Commit
     - Placed parts
     - Result
     - Time
   * - ``069e0fa``
     - the 1.2 outline, release 1.7's 1,000 MHz part
     - passed, exit 0
     - 1,720 s (28 min 40 s)
   * - ``e6504af``
     - the same
     - passed, exit 0
     - 1,574 s (26 min 14 s)

The benches of release 1.2, release 1.3's copy and both parts of release
1.7 passed (lock, design, bench, coverage and mutants). The 1.2 outline and
the 1,000 MHz part were synthesized, placed (the part with its chains
stitched), proved equal to their RTL and passed the early sign-off. Their
floorplan checks passed:

.. code-block:: text

   1.2 outline    PASS utilization at the floorplan 54.35% (band 53.5% to 54.5%)
   1.2 outline    PASS every supply pin is on VDD or VSS (124350 pins, 0 open or on another net)
   1,000 MHz 1.7  PASS utilization at the floorplan 53.58% (band 53.5% to 54.5%)
   1,000 MHz 1.7  PASS every supply pin is on VDD or VSS (119210 pins, 0 open or on another net)

CI places the 1,000 MHz part again, as it did before release 1.6, so a
change that breaks its synthesis at high effort, the lane placement or the
chain stitching is seen at landing. CI stops after stitching, so the tree
stage and the stages after it, and the 900 MHz part's flow, are seen only
in ``make RELEASE=1_7_1000 signoff`` and ``make RELEASE=1_7 signoff``.
