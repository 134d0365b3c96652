Release 1.3 change and its first sign-off
=========================================

Release 1.3 adds the command-queue guard to release 1.2's routed database
as a metal-only change on its spare cells. It was built in the working tree
on four threads a step, first as the change stage alone with ``signoff run
--only`` on chosen checks, then as a whole run of ``make RELEASE=1_3 signoff
SIGNOFF_ARGS=--record`` at commit ``6f0f96e``, with the guard's test patch
and the views of handoff/1_3 committed. The whole run is
the one recorded here and in runs/signoff.csv. It took 26 min 57 s, gave
SIGNOFF PASS with the lock, frozen and goals checks passing, and every own
check passed. Release 1.2's database was not rebuilt for it: build/1_2 held
r15's, and the start check found its netlist, DEF and GDS equal to r15's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Result
   * - 1
     - RTL patch synthesized as the reference netlist; change stage with a
       spare map of 25 spares and six moved pins; ``signoff run --only
       frozen,crossings,structure,slack,electrical,clocks,routing``
     - all passed; 67 nets changed and routed in 7 s with no violation
       left, four neighbouring nets rerouted by the router's repair passes
   * - 2
     - ``signoff run --only equiv,rtl``
     - failed: one register's next state differs (below)
   * - 3
     - ``queue_swap_q[7]``'s set moved to an accepted-swap gate (26 spares,
       seven moved pins); ``signoff run --only equiv,rtl``
     - equiv passed, 7,127 of 7,127 registers proved; 69 nets changed, no
       neighbour rerouted
   * - 4
     - guard tests patch, views built and committed, then the whole run
     - this record

Equivalence finding
-------------------

The first map moved only the three loads of ``push_command`` that step the
write pointer and write the swap bits. Sign-off's equivalence found one
register that still took a dropped swap:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 93 s
           fail registers: 1 of 7127 registers' next states differ from the synthesised netlist: u_sequencer.queue_swap_q[7]
   FAIL  rtl          6 of 7 items passed, 249 s
           fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_sequencer.queue_swap_q[7] in cycle 1111

Synthesis had built slot 7's set term from the decoded swap command itself
(``_023437_`` into the AO21 ``_089626_``), not from ``push_command``, so a
swap dropped while the tail pointed at slot 7 still set that slot's swap
bit. The fix takes the term from a new net, ``eco_accept_swap``, the
decoded swap and not the drop window, on the sequencer cluster's OA21x2.
Both checks then passed, and the map has 26 spares and seven moved pins.

Change
------

The change stage's log:

.. code-block:: text

   ECO move _089571_/A from _023438_ to eco_accept_command
   ECO move _089576_/B from _023438_ to eco_accept_command
   ECO move _089605_/B from _023438_ to eco_accept_command
   ECO move _089626_/A1 from _023437_ to eco_accept_swap
   ECO move u_sequencer.build_done_q$_DFF_P_/D from _024297_ to eco_build_done_next
   ECO move u_sequencer.swap_done_q$_DFF_P_/D from _024290_ to eco_swap_done_next
   ECO move u_ring_node.ring_out_data[8]$_SDFF_PP0_/D from _011056_ to eco_ring_out_data8_next
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO ANT-0002] Found 0 net violations.
   ECO changed nets: 69
   ECO used spares: 26

A comparison of the start DEF with the changed one gives 140,829
components in both with none changed, 69 nets whose connections changed
(23 new nets, the 26 used spares' tie nets, which lost their loads, and 20
nets of release 1.2 that gained or lost a pin), and no other net whose
wires changed. The wires of the changed nets lie on M1 to M6 with the
vias VIA12 to VIA56, so the masks that change are M1 to M6 and V1 to V5.

The spare-cell check on the changed layout:

.. code-block:: text

   TABLE cluster lane0 spares 20 used 0 left 20 flops_left 4 gates_left 16 used_spares -
   TABLE cluster lane1 spares 20 used 0 left 20 flops_left 4 gates_left 16 used_spares -
   TABLE cluster lane2 spares 20 used 1 left 19 flops_left 4 gates_left 15 used_spares spare_lane2_11
   TABLE cluster lane3 spares 20 used 1 left 19 flops_left 4 gates_left 15 used_spares spare_lane3_11
   TABLE cluster sequencer spares 25 used 13 left 12 flops_left 4 gates_left 8 ...
   TABLE cluster bridge spares 34 used 10 left 24 flops_left 8 gates_left 16 ...
   TABLE cluster output spares 25 used 1 left 24 flops_left 5 gates_left 19 used_spares spare_output_13
   FIGURE spare_cells_used 26
   PASS 26 spares (3 flops) are connected as eco/spare_map_1_3.txt lists, on their own ties elsewhere, with 7 moved pins and 23 new nets as listed, and 138 spares in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit

The start check, and its self-test on a DEF with one cell a site east:

.. code-block:: text

   final.v: OK
   final.def: OK
   final.gds: OK
   final.def: FAILED
   check-start-selftest: the check failed as it should

Changed nets
------------

Length and worst slew at SS of every changed net that carries a signal,
from the change stage's extraction (the tie nets have no wire left). The
bit's way to the east edge is the first row and the three ``eco_ring_*``
nets.

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - Slew at SS (ps)
   * - ``spare_bridge_5_QN`` (copy on ``ring_clk`` to lane 2)
     - 93.5
     - 202.3
   * - ``_023436_`` (decoded build)
     - 67.8
     - 179.8
   * - ``net4104`` (``!core_side_rst``)
     - 25.9
     - 179.4
   * - ``net3500`` (reply select)
     - 170.7
     - 175.9
   * - ``_011026_`` to ``_011029_`` (pointer bit compares)
     - 66.0 to 68.1
     - 152.1 to 163.2
   * - ``spare_sequencer_0_QN`` (``command_overflow``)
     - 61.9
     - 161.9
   * - ``_024290_``, ``_024274_``, ``eco_swap_done_next``
     - 61.5 to 65.8
     - 148.0 to 157.0
   * - ``eco_ring_out_data8_next`` (output cluster to the register)
     - 67.3
     - 145.7
   * - ``eco_build_done_next``, ``net1327``
     - 16.5 to 57.5
     - 124.4 to 133.8
   * - ``eco_ring_overflow_lane2`` (lane 2 to lane 3)
     - 78.4
     - 105.7
   * - ``eco_ring_overflow_lane3`` (lane 3 to the output cluster)
     - 52.0
     - 76.1
   * - the other 28
     - 0.6 to 74.7
     - 20.7 to 92.0

The library's limit is 320 ps. The worst setup at SS through a used spare is
+62.3 ps, on the drop window into the write pointer (``spare_sequencer_7``,
``_10`` and ``_11``), and the worst hold at FF +33.4 ps, from
``spare_bridge_0``'s output into the next flop of its scan chain. These are
the change stage's own figures.

Sign-off report
---------------

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 173 s
   PASS  goals        12 of 12 items passed, 0 s
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
           note: nets_rerouted = 69, with no bound
   PASS  equiv        6 of 6 items passed, 171 s
           pass registers: 7127 of 7127 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 554 s
   PASS  crossings    11 of 11 items passed, 107 s
           pass qualified/spare_bridge_0: 1 crossings
   PASS  electrical   13 of 13 items passed, 170 s
           pass slew/func/SS: 0 pins over; worst _082213_/C2 0.2314 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 176 s
           pass setup/func/SS: 0.037252 ns (at least 0), gen_lane[2].u_lane.mult_6[4]$_DFFE_PP_/QN to gen_lane[2].u_lane.u_distortion_high.distortion[20]$_DFF_P_/D
           pass hold/func/SS: 0.041242 ns (at least 0), ...
   PASS  bench        16 of 16 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 191 s
           pass lines: 100 % (at least 90), 713 of 713 covered
           pass branches: 99.643 % (at least 90), 279 of 280 covered; not .../eco/rtl/lane.sv:54 (else)
   PASS  mutants      2 of 2 items passed, 337 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 435 s
   PASS  ir           2 of 2 items passed, 533 s
           pass drop/VDD: 1.0519 % (at most 3), 6.63 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
           pass drop/VSS: 0.73238 % (at most 3), 4.61 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
   PASS  power        4 of 4 items passed, 466 s
           pass total: 34.88 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS
   SIGNOFF PASS trellis_optimizer-1_3: 30 passed; not applicable: antenna, levels, faults, record

Hold is +41.2 / +28.9 / +15.8 ps at SS / TT / FF. The ``rtl`` check proved
6,248 of 7,123 registers and rests on its random runs for the rest, as in
release 1.2. Gate simulation runs the four guard steps on the changed
netlist too.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release 1.2)
     - r18 (release 1.3)
   * - setup at SS
     - +37.3 ps
     - +37.3 ps
   * - hold at FF
     - +15.8 ps
     - +15.8 ps
   * - worst slew at SS
     - 231.4 ps
     - 231.4 ps
   * - drop VDD / VSS
     - 1.05% / 0.73%
     - 1.05% / 0.73%
   * - power
     - 34.9 mW
     - 34.9 mW
   * - wire length
     - 348,822 um
     - 350,287 um
   * - clk insertion and skew at SS (own check)
     - 249.8, 23.1 ps
     - 249.9, 23.0 ps
   * - Liberty views against the block, SS / TT / FF
     - 5.6 / 4.9 / 5.8 ps
     - 5.6 / 4.9 / 5.8 ps
   * - ring hop hold at FF
     - 79.7 ps
     - 79.6 ps
   * - spares used / left
     - 0 / 164
     - 26 / 138

Not checked
-----------

- The macros are timed from typical-only views with a 10% derate, so paths
  through them are estimates, as in release 1.2.
- The DRC deck ran on a draw of the die's windows, and the kit has no
  antenna rules.
- The guard tests cannot time a ninth command against a build that
  finishes, only against a swap that leaves (tb/README.rst).
