Releases 1.5 to 1.0 rebuilt at release 1.6
==========================================

Release 1.6 changed the Makefile, the patch list of eco/eco.mk, the window
run's include and the sign-off configurations of every release (the status
handshake's crossing entry moved out of the common file). So every earlier
release was rebuilt in a clean checkout with an empty build folder, on four
threads a step, beside the release runs r40 and r41, and its hand-off views
were held to its release run's SHA-256 lists, as their records give them.
The floorplan check ran on each rebuilt release. No sign-off ran here,
since every view is equal.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
     - Time
     - Views held to
     - Result
   * - 1.5
     - ``ed281c6``
     - ``make RELEASE=1_5 handoff``
     - 1,881 s
     - run r29
     - 20 of 20 equal
   * - 1.4
     - ``ed281c6``
     - ``make RELEASE=1_4 handoff``
     - 1,922 s
     - run r23
     - 20 of 20 equal
   * - 1.3
     - ``eb03dc2``
     - ``make RELEASE=1_3 handoff``, after release 1.2's database was held
       to eco/release_1_2.sha256
     - 1,257 s
     - run r19
     - 20 of 20 equal
   * - 1.2
     - ``eb03dc2``
     - ``make handoff``
     - 1,479 s
     - run r15
     - 20 of 20 equal
   * - 1.1
     - ``ed281c6``
     - ``make handoff OUTLINE=1_1``
     - 1,540 s
     - run r12
     - 20 of 20 equal
   * - 1.0
     - ``7662ce6``
     - ``make handoff OUTLINE=1_0``
     - 1,148 s
     - run r10
     - 20 of 20 equal

The times are long because up to four runs shared the machine. Releases
1.2 and 1.3 were rebuilt at ``eb03dc2``, before the release commit
``ed281c6``. The commits between the two add release 1.6's views, its
sign-off record and documents, none of which a build of 1.2 or 1.3 reads.
Release 1.0 was rebuilt at ``7662ce6``, the commit after the release
commit, which changes only the part that CI places.

The floorplan check passed on releases 1.5, 1.4, 1.3, 1.2 and 1.0, with its
supply item. On the 1.1 outline it failed only on the aspect, as in every
run since release 1.1 (the project's own row in signoff/pending):

.. code-block:: text

   FAIL die 129.600 x 200.340 um, aspect 1.5458, height +5.940 um off 1.5 x width (within a row, 0.27 um)
   PASS every supply pin is on VDD or VSS (124274 pins, 0 open or on another net)
