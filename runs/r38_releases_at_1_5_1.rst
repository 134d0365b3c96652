Releases 1.4 to 1.0 rebuilt at release 1.5.1
============================================

This job changed the Makefile, a make include that releases 1.4 and 1.5
read (the window run moved out of the recovery check's), the floorplan
check and its self-test, the path class report that release 1.5's global
route stage runs, and the macro port report. So every release was rebuilt
from the code commit ``15e81ed``, each in a clean checkout with an empty
build folder, on four threads a step, at most two runs at a time. Release
1.5's rebuild is run r37, which held its 20 views to run r29's SHA-256
before it measured the window. No sign-off ran here, since every view is
equal.

.. list-table::
   :header-rows: 1

   * - Release
     - Command
     - Time
     - Views held to
     - Result
   * - 1.4
     - ``make RELEASE=1_4 handoff``
     - 852 s
     - run r23
     - 20 of 20 equal
   * - 1.2
     - ``make handoff``
     - 777 s
     - run r15
     - 20 of 20 equal
   * - 1.3
     - ``make RELEASE=1_3 handoff``, after release 1.2's database was held
       to eco/release_1_2.sha256 (3 of 3 equal)
     - 673 s
     - run r19
     - 20 of 20 equal
   * - 1.1
     - ``make handoff OUTLINE=1_1``
     - 694 s
     - run r12
     - 20 of 20 equal
   * - 1.0
     - ``make handoff OUTLINE=1_0``
     - 649 s
     - run r10
     - 20 of 20 equal

The lists are ``sha256sum`` over each release run's hand-off folder, as
their records give them. The floorplan check, now with its supply item, ran
on each rebuilt release:

.. code-block:: text

   1.4  PASS every supply pin is on VDD or VSS (122888 pins, 0 open or on another net)
   1.2  PASS every supply pin is on VDD or VSS (124350 pins, 0 open or on another net)
   1.3  PASS every supply pin is on VDD or VSS (124350 pins, 0 open or on another net)
   1.1  PASS every supply pin is on VDD or VSS (124274 pins, 0 open or on another net)
   1.0  PASS every supply pin is on VDD or VSS (123732 pins, 0 open or on another net)

It passed whole on releases 1.4, 1.3, 1.2 and 1.0. On the 1.1 outline it
failed only on the aspect, as in every run since release 1.1 (the
project's own row in signoff/pending):

.. code-block:: text

   FAIL die 129.600 x 200.340 um, aspect 1.5458, height +5.940 um off 1.5 x width (within a row, 0.27 um)

Release 1.4's window run, which moved to the new include, ran again in the
1.4 checkout (``make RELEASE=1_4 signoff-window``) and gave 37.478 mW, run
r23's figure. Release 1.4's recovery check reads that report. It was not
run here, since it also needs a whole sign-off's instance table.
