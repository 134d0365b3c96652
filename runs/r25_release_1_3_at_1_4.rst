Release 1.3 signed off at release 1.4
=====================================

``make RELEASE=1_3 signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of
commit ``d60770f`` with the lock beside it and an empty build folder, on
four threads a step, followed by ``make RELEASE=1_3 checks-selftest``. It
rebuilt release 1.2's database, held its netlist, DEF and GDS to r15's
SHA-256, applied the guard's two patches, ran the change and built the
hand-off views, then ran the whole sign-off with the release bars and every
own check. The sign-off target exited 0 after 43 min 23 s.

Release 1.4's commit is ``7e3c186``, one commit later, whose code change
gives release 1.4's self-tests the stitched DEF. It turns the placed DEF of
scripts/checks.mk from a fixed setting into a default, which release 1.3
reads with the same value (build/1_3/layout/place.def), and sets it in
flow/release_1_4.mk, which release 1.3 does not read. The run was
therefore not repeated at ``7e3c186``.

A first attempt beside release 1.4's first release run stopped when the
machine ran out of memory and killed one tile of the routing check:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 425 s
           error rules: openroad exited with -9: SCRIPT FINISHED; see .../routing/tile17.log
   SIGNOFF FAIL trellis_optimizer-1_3 (not signed off): 30 passed; failed: routing

The kernel log names the killed process (``Out of memory: Killed process
22557 (openroad.bin)``). The run was started again with one whole sign-off
beside it at most in its heavy checks.

Start and change
----------------

.. code-block:: text

   final.v: OK
   final.def: OK
   final.gds: OK
   applied eco/guard_rtl.patch
   applied eco/guard_tb.patch
   ECO changed nets: 69
   ECO used spares: 26

Sign-off report
---------------

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_3: 31 passed; not applicable: antenna, levels, faults

lock (3 items), frozen (13), goals (12), record (19) and rebuilt (8)
passed. Worst paths by mode, each as in run r19:

.. code-block:: text

   setup/func/SS: 0.037252 ns, gen_lane[2].u_lane.mult_6[4]$_DFFE_PP_/QN to gen_lane[2].u_lane.u_distortion_high.distortion[20]$_DFF_P_/D
   hold/func/SS: 0.041242 ns, gen_lane[0].u_lane.u_quantizer.error[0]$_DFF_P_/QN to gen_lane[0].u_lane.u_quantizer.step_4[8]$_DFF_P_/SI
   hold/func/TT: 0.028881 ns, spare_lane2_0/QN to gen_lane[2].u_lane.u_rate.level_cost_low_7[7]$_DFF_P_/SI
   hold/func/FF: 0.015832 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]
   setup/shift/SS: 0.77903 ns, u_ring_bridge.u_fifo.gen_entry[4].data_q[9]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[9]$_DFF_P_/D
   hold/shift/FF: 0.015832 ns, u_rate_builder.plane_q[0]$_DFFE_PP_/QN to u_probability_store.u_ram.u_macro/addr_in[6]

Own checks
----------

Every own check passed. The insertion and skew check now adds the register
file's write clock to its sinks, which the register query had missed. It
counts the seven macro clock pins among 6,811 sinks of ``clk``, and its
insertion and skew equal run r19's:

.. code-block:: text

   INFO ss: 7 macro clock pins among the sinks, 0 of them behind a clock gate
   TABLE clk ss sinks 6811 early 191.6 to 214.5 late 227.0 to 249.9 skew 23.0

``make RELEASE=1_3 checks-selftest`` then passed in 13 min 46 s: each own
check failed its broken input after it had measured, 24 broken inputs in
all, one more than in run r19 because the insertion and skew check now also
fails on a copy with one rate table macro's clock pin taken off its net:

.. code-block:: text

   FAIL macro clock pin u_rate_table.u_ram_low.u_macro/clk has no clock arrival
   check-clocks-selftest: the check failed as it should

Built views
-----------

``sha256sum --check`` held the 20 views that the run built to run r19's
list, and all 20 were equal.
