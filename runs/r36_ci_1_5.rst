CI on release 1.5
=================

CI now takes release 1.5 through synthesis at 1.000 ns, the flow through
placement and chain stitching, equivalence of the stitched netlist to 1.5's
patched copy, the early sign-off and the floorplan check (``make
RELEASE=1_5 ci-place``), in place of the 1.0 outline's placement. Release
1.2's placement stays in CI by the same target. ``make signoff OUTLINE=1_0``
still rebuilds the 1.0 outline (run r38).

Stitched placement
------------------

Releases 1.4 and 1.5 stitch their chains on the placement, so their placed
DEF has scan flops with open scan inputs. The first try took release 1.5's
placed DEF as release 1.2's CI does, and equivalence rejected it on the
first open scan input (tools/README.rst has the verdict). The early
sign-off would also leave every input that drives nothing unjudged. Both
now take the stitched placement, which is one short step further, and the
floorplan check's placed stage reads the same DEF. On release 1.5 at commit
``374cc07`` all four passed. Equivalence held with ``scan_en`` at 0 from
reset, and the early sign-off and floorplan check gave:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 6 s
   PASS  constrained  19 of 19 items passed, 104 s
   PASS  sdc          21 of 21 items passed, 104 s
   PASS  exceptions   3 of 3 items passed, 104 s
   SIGNOFF PARTIAL trellis_optimizer-1_5 (not signed off): 5 passed; ...
   check_floorplan: all checks passed

Broken inputs
-------------

Each input below was broken in a clean checkout of its own, and ``make
RELEASE=1_5 ci-place`` (or ``RELEASE=1_2``) ran from an empty build folder.
These checkouts had no lock beside them, so the lock check reads N/A there.

.. list-table::
   :header-rows: 1

   * - Broken input
     - Commit
     - Result
   * - a ``set_max_delay`` from cells that do not exist, added to 1.5's
       functional constraints
     - ``7b29f7e``
     - failed in 170 s: the early sign-off's sdc check (``instance
       'u_ring_bridge.u_fifo.stale_gray_q*' not found``) and exceptions
       check (``1 of 13 exceptions match no path in any mode``)
   * - the south outputs' ``set_output_delay`` lines removed from 1.5's
       common constraints
     - ``7b29f7e``
     - failed in 166 s: the early sign-off's constrained check (``67
       outputs have no set_output_delay``, ``67 endpoints are
       unconstrained`` in both modes)
   * - the second survivor macro placed 20 um west of its place
     - ``7b29f7e``
     - failed in 32 s: the placement stage's legality check failed on the
       cells' padding and stopped the stage
   * - the ground's global connection matching no pin (every cell and
       macro VSS pin left open)
     - ``7b29f7e``
     - **passed** in 190 s on release 1.5, and in 190 s on release 1.2
   * - the same
     - ``5057b02``
     - failed in 182 s on release 1.5 and in 187 s on release 1.2: the
       floorplan check (``every supply pin is on VDD or VSS (123860 pins,
       61930 open or on another net)``, 124,350 and 62,175 on 1.2)

The open ground passed CI's placement of both releases until this job. The
grid stage only warns when a global connection joins no pin, the early
sign-off judges constraints and taps but no supply, and the floorplan check
held the grid's layers but not the pins on it. Sign-off's LVS would catch
it only at the end of a whole run. The floorplan check now holds every
supply pin of a cell or macro on the floorplan to VDD or VSS, and its
self-test fails a copy of the floorplan without its ground connections.

The check runs on the floorplan and not on the placed DEF. Release 1.5's
stitch stage adds eight scan-out buffers whose supply pins stay open until
the finish stage connects them (16 pins on the stitched DEF, none on the
final one), so the placed DEF would fail it. This is listed as weak in the
README. Sign-off's LVS holds the final layout.

CI
--

``bash .ci/run`` ran in a fresh clone of commit ``489000d``, whose build
inputs equal the code commit ``15e81ed``, with an empty HOME and an empty
build folder, beside one rebuild run (r38). It passed in 952 s (15 min
52 s), against 14 min 26 s for the CI of release 1.5 with the 1.0 outline's
placement in place of release 1.5's. Release 1.5's part gave:

.. code-block:: text

   make --no-print-directory RELEASE=1_5 ci-place
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 8 s
   PASS  constrained  19 of 19 items passed, 126 s
   PASS  exceptions   3 of 3 items passed, 126 s
   PASS  sdc          21 of 21 items passed, 126 s
   SIGNOFF PARTIAL trellis_optimizer-1_5 (not signed off): 5 passed; ...
   check_floorplan: all checks passed
   check_floorplan: all checks passed

Equivalence of release 1.5's stitched netlist to the patched copy passed
in the same run. CI does not take release 1.5 through the clock tree,
routing or the whole sign-off, which ``make RELEASE=1_5 signoff`` runs.
