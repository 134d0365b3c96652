Releases 1.6 to 1.0 rebuilt at release 1.7
===========================================

Release 1.7 changed the synthesis script and its make include, the
Makefile, the patch list of eco/eco.mk and the tree stage's rule in the
stage makefiles of releases 1.4 and 1.5. Every earlier release was
therefore rebuilt in a clean checkout of commit ``0f735e2`` with an empty
build folder, on four threads a step, and its hand-off views were held to
its release run's SHA-256 lists. The commits after ``0f735e2`` add release
1.7's views, run records and documents, which no build of an earlier
release reads. The floorplan check ran on each rebuilt release. No
sign-off ran here, since every view is equal.

.. list-table::
   :header-rows: 1

   * - Release
     - Command
     - Time
     - Views held to
     - Result
   * - 1.6, 1,000 MHz
     - ``make RELEASE=1_6_1000 handoff``
     - 1,461 s
     - run r39
     - 20 of 20 equal
   * - 1.6, 900 MHz
     - ``make RELEASE=1_6 handoff``
     - 1,423 s
     - run r39
     - 20 of 20 equal
   * - 1.5
     - ``make RELEASE=1_5 handoff``
     - 1,492 s
     - run r29
     - 20 of 20 equal
   * - 1.4
     - ``make RELEASE=1_4 handoff``
     - 1,495 s
     - run r23
     - 20 of 20 equal
   * - 1.3
     - ``make RELEASE=1_3 handoff``
     - 1,468 s
     - run r19
     - 20 of 20 equal
   * - 1.2
     - ``make handoff``
     - 1,651 s
     - run r15
     - 20 of 20 equal
   * - 1.1
     - ``make handoff OUTLINE=1_1``
     - 1,559 s
     - run r12
     - 20 of 20 equal
   * - 1.0
     - ``make handoff OUTLINE=1_0``
     - 1,569 s
     - run r10
     - 20 of 20 equal

The times are long because up to five runs shared the machine.

The floorplan check passed, with its supply item, on release 1.6's 900 MHz
part and on releases 1.5, 1.4, 1.3, 1.2 and 1.0. As in their release runs,
it failed on release 1.6's 1,000 MHz part, on its utilization, and on the
1.1 outline, on its aspect (the project's own row in signoff/pending):

.. code-block:: text

   1.6, 1,000 MHz  FAIL utilization at the floorplan 54.84% (band 53.5% to 54.5%)
   1.1             FAIL die 129.600 x 200.340 um, aspect 1.5458, height +5.940 um off 1.5 x width (within a row, 0.27 um)
