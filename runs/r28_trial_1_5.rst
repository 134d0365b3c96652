Release 1.5 trial at 1.000 ns
=============================

Release 1.4's function (the guard's and the gates' patches, no RTL change)
was synthesized to release 1.5's constraints, with ``clk`` at 1.000 ns and
30 ps of setup uncertainty, and laid out with release 1.4's stages through
the tree and the global route, on four threads a step, with
``make RELEASE=1_5 groute`` at commit ``5c09a31``. Synthesis may use SLVT
up to 35% of the cells. Slack is at SS with the derates and uncertainty of
the constraints, on the flow's estimate of the global route's wires. The
class table and the SLVT cones come from scripts/path_classes.tcl, which the
global route stage runs.

The plan expected the quantizer and distortion stages to start 70 to 78 ps
short, from release 1.4's slack at 900 MHz. That holds for release 1.4's
netlist, which was synthesized to 1.111 ns. Synthesized to 1.000 ns, the same
RTL misses only by synthesis's own estimate of the layout, and the layout's
repairs close it before routing.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - TNS
     - Note
   * - synthesis
     - 70 ps short
     -
     - by synthesis's estimate of the layout (wires, tree, port buffers);
       58,577 cells, 15,342 SLVT (26.2%); latest path from a lane's
       ``mult_6`` register into ``u_distortion_low.distortion``
   * - placement
     - -8.4 ps
     - -8.4 ps
     - one end, ideal clocks, 62,624 cells, 13,795 SLVT (22.0%)
   * - tree
     - +28.2 ps
     - 0
     - after the tree, 50 ends missed. Setup repair resized 27,719 cells
       (4,339 up, 978 down, 22,402 threshold swaps) and added 1,852 buffers.
       Hold repair added 1,125 cells.
   * - global route, before repair
     - +13.8 ps
     - 0
     - hold +4.7 ps at FF. 23.7% of the tracks used, no overflow left.
   * - global route, after repair
     - +13.8 ps
     - 0
     - setup repair not needed. Hold repair added 808 cells, and hold is
       +10.1 ps at FF. 65,530 cells.

Worst setup slack by class on the global route, after repair (ps, worst path
to each end):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Failing
     - Worst
   * - lane quantizer
     - 1,112
     - 0
     - 30.2
   * - distortion, low
     - 512
     - 0
     - 23.1
   * - distortion, mid
     - 512
     - 0
     - 13.8
   * - distortion, high
     - 448
     - 0
     - 22.0
   * - ACS recursion
     - 1,236
     - 0
     - 17.3
   * - other lane registers
     - 5,700
     - 0
     - 28.3
   * - rate row
     - 469
     - 0
     - 333.5
   * - macro read data
     - 668
     - 0
     - 660.2
   * - macro gates' enables
     - 5
     - 0
     - 263.3
   * - north inputs
     - 69
     - 0
     - 256.9
   * - south outputs
     - 67
     - 0
     - 175.1

An end counts every timed pin of a register (data, scan input and scan
enable), so the counts are larger than the register counts. The class of
the macro gates' enables holds five of the seven. The pattern of
scripts/path_classes.tcl as it stood in this run matched a gate under
``u_ram`` but not the rate table's two under ``u_ram_high`` and
``u_ram_low``, so those two counted among the other registers. An earlier
version of this record said that they had no timed path within 2 ns, which
was wrong. The pattern now takes all seven.

Every enable has a timed path from a register on ``clk``. The report of
scripts/gate_enables.tcl (``make RELEASE=1_5 gate-enables``, which routes
the database again with the global route stage's adjustments) on this
trial's global route, rebuilt with ``make RELEASE=1_5 groute`` at commit
``5c09a31`` in a clean checkout (its class table equals the one above),
gives the worst setup path at SS into each:

.. code-block:: text

   Enable u_group_buffer.u_ram.u_read_clock_gate.u_icg/ENA: start u_stream_input.beat_first_q$_DFF_P_/QN (clk), setup slack 263.3 ps
   Enable u_group_buffer.u_ram.u_write_clock_gate.u_icg/ENA: start u_stream_input.beat_first_q$_DFF_P_/QN (clk), setup slack 426.8 ps
   Enable u_probability_store.u_ram.u_clock_gate.u_icg/ENA: start u_rst_core_sync.sync_q$_DFF_P_/QN (clk), setup slack 262.7 ps
   Enable u_rate_table.u_ram_high.u_clock_gate.u_icg/ENA: start u_sequencer.rate_valid_q[3]$_DFF_P_/QN (clk), setup slack 480.5 ps
   Enable u_rate_table.u_ram_low.u_clock_gate.u_icg/ENA: start u_sequencer.rate_valid_q[3]$_DFF_P_/QN (clk), setup slack 377.3 ps
   Enable u_survivor_store.gen_bank\[0\].u_ram.u_clock_gate.u_icg/ENA: start gen_lane[0].u_lane.u_acs.surv_valid$_DFF_P_/QN (clk), setup slack 464.6 ps
   Enable u_survivor_store.gen_bank\[1\].u_ram.u_clock_gate.u_icg/ENA: start gen_lane[0].u_lane.u_acs.result_valid$_DFF_P_/QN (clk), setup slack 429.9 ps

The worst, 263.3 ps, equals the class table's. The rate table's two
enables have 480.5 and 377.3 ps, both well inside 2 ns, and both start at
the sequencer's ``rate_valid_q[3]``.

SLVT cells on the global route are 19,096 of 65,530 (29.1%), under the cap of
22,935 (35%). By fan-in cone of each class's registers (a cell that feeds
several classes counts in each):

.. list-table::
   :header-rows: 1

   * - Cone
     - Registers
     - Cells
     - SLVT
   * - distortion, low
     - 256
     - 8,824
     - 5,140
   * - distortion, mid
     - 256
     - 8,384
     - 4,129
   * - distortion, high
     - 224
     - 7,127
     - 3,669
   * - ACS recursion
     - 618
     - 10,896
     - 2,549
   * - quantizer
     - 556
     - 4,611
     - 1,515
   * - other lane registers
     - 2,848
     - 13,786
     - 3,299
   * - rate row
     - 468
     - 2
     - 0
   * - other
     - 1,913
     - 3,135
     - 97

Decision
--------

No class fails on the global route, and SLVT stays 5.9 points under its cap,
so release 1.5 needs no RTL change and no retiming patch. The specification's
latency table is corrected for the traceback pad all the same (M5). The
multiplier and distortion cones hold most of the SLVT cells, where synthesis
and the tree's repair put them.

Not run here: detailed routing, extraction and sign-off, which the
development run takes.
