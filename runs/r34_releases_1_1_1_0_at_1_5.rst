Releases 1.1 and 1.0 rebuilt at release 1.5
============================================

``make handoff OUTLINE=1_1`` and ``make handoff OUTLINE=1_0`` ran in fresh
clones of commit ``1e72da4``, release 1.5's commit, each with an empty
build folder, on four threads a step, one after the other beside runs r30
and r31. Each rebuilt its outline from synthesis to GDS and every hand-off
view, in 14 min 21 s and 15 min 56 s. Neither ran the sign-off command,
since neither release changed.

``sha256sum --check`` held every built view to the lists of releases 1.1
and 1.0, which equal the views of release 1.1's run r12 and release 1.0's
run r10:

.. code-block:: text

   1.1: 20 of 20 views OK (GDS, LEF, pin order, six Liberty views, netlist,
        DEF, three SPEF, six SDC)
   1.0: 20 of 20 views OK

So no change of release 1.5 reached the 1.1 or 1.0 layout, whose stages and
constraints release 1.5 leaves as they were, and both releases rebuild
exactly from the newest commit. The own checks of those outlines were not
run here. Runs r16 and r17 give them, with the floorplan check failing on
the 1.1 aspect (G4) and the grid check and one-pattern route on the 1.0
outline (G1).
