Releases 1.1 and 1.0 rebuilt at release 1.4
============================================

``make handoff OUTLINE=1_1`` and ``make handoff OUTLINE=1_0`` ran in fresh
clones of commit ``7e3c186``, release 1.4's commit, each with an empty
build folder, on four threads a step and side by side, beside release
1.4's run r24. Each rebuilt its outline from synthesis to GDS and every
hand-off view, in 10 min 59 s and 11 min 3 s. Neither ran the sign-off
command, since neither release changed. A first 1.1 rebuild from
``d60770f`` was stopped when the release commit moved to ``7e3c186``.

``sha256sum --check`` held every built view to the lists that runs r16 and
r17 recorded, which equal the views of release 1.1's run r12 and release
1.0's run r10:

.. code-block:: text

   1.1: 20 of 20 views OK (GDS, LEF, pin order, six Liberty views, netlist,
        DEF, three SPEF, six SDC)
   1.0: 20 of 20 views OK

So no change of release 1.4 reached the 1.1 or 1.0 layout (K2), and both
releases rebuild exactly from the newest commit. The own checks of those
outlines were not run here. Runs r16 and r17 give them, with the floorplan
check failing on the 1.1 aspect (G4) and the grid check and one-pattern
route on the 1.0 outline (G1).
