Release 1.4 layout and its first sign-off
=========================================

Release 1.4 is a new layout of release 1.3's function with each macro clock
pin behind its own gate. It was built in the working tree on four threads a
step, stage by stage from synthesis, then signed off as a whole with ``make
RELEASE=1_4 signoff SIGNOFF_ARGS=--record`` with the layout of commit
``5a36944`` and the own checks of commits ``47bb9dc`` and ``5b749b3``, and
the views that it built were committed in handoff/1_4. That run is the one recorded here and in runs/signoff.csv. It
gave SIGNOFF PASS, 29 passed, and every own check passed. The baseline is
run r22, on release 1.3's layout.

Steps
-----

Each step was judged on the flow's own logs at the tree and the global
route, and on sign-off's slack and electrical checks alone where a whole run
was not needed. Cell and area figures are the placed cells of the routed
DEF, counted as sign-off counts them (scripts/cell_kinds.py).

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Result
   * - 1
     - gates patch, shared stages with the late stitching, hold margin
       10 ps
     - 65,386 cells, 9,012 um2, 3,192 hold buffers. The route stage's
       setup repair resized 12,631 cells where no end missed, and the
       hold repair after it added 974 buffers.
   * - 2
     - the kit's hold cells allowed
     - 64,506 cells, 8,880 um2, 2,453 hold cells
   * - 3
     - built abstract compared with release 1.3's
     - 635 lines differ: the floorplan places the north and south pins by
       the netlist, which the gates change. A stage that puts every signal
       pin back at release 1.3's places followed, and the abstract and pin
       order then equalled release 1.3's byte for byte.
   * - 4
     - ``signoff run --only slack,electrical,clocks``
     - slack passed; electrical failed on seven hold cells over the 320 ps
       slew limit (worst 335 ps, weak hold cells into survivor macro pins)
       and on ``scan_out[0]``, whose last flop drives the port with no cell
       between. Repairs then aimed slews at 280 ps, and an even chain ends
       on a buffer.
   * - 5
     - tree-stage hold margin 17 ps, to leave the global route less to do
     - worse: the two repairs inserted 2,760 hold cells against 2,438, so
       it was taken back
   * - 6
     - setup repair on the global route only where an end misses
     - the 12,631 resizes went, the hold cells did not change (64,874
       cells, 8,917 um2)
   * - 7
     - threshold-voltage stage, 10 ps setup floor, whole sign-off
     - SIGNOFF PASS on all but the record and the views not yet committed:
       23.28 mW, 64,868 cells, 8,917.3 um2, leakage 0.5175 mW, but setup
       only +13.5 ps at SS. The floorplan check failed on the scan-stage
       DEF, which has no chains by design, and on 127 scan enables behind
       clock inverters, which it did not follow.
   * - 8
     - setup floor 20 ps; each macro gate's net kept unbuffered, because the
       tree builder had put a buffer between every gate and its pin; the
       floorplan check on the routed DEF for chains and through clock
       inverters
     - this record

Sign-off report
---------------

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=58085 cell_area_um2=8912.8 wire_length_um=3.3911e+05 power_mw=23.281
            setup_slack_ns=0.023868 hold_slack_ns=0.009855

.. code-block:: text

   goals    pass power_mw: 23.281 (at most 28)
            pass placed_cells: 64911 (at most 65500)
            pass cell_area_um2: 8912.8 (at most 8950)
   rebuilt  pass handoff/1_3/trellis_optimizer.lef: equals build/1_4/handoff/trellis_optimizer.lef
            pass handoff/1_3/trellis_optimizer.pins: equals build/1_4/handoff/trellis_optimizer.pins
   equiv    pass registers: 7134 of 7134 registers' next states proved equal to the synthesised netlist
            pass macros: 897 of 897 macro inputs proved equal to the synthesised netlist
   slack    pass min_period/func/SS: 0.954 ns (at least 0), u_group_buffer.u_ram.u_macro/rclk
   clocks   pass slew/func/TT: 43.069 ps (at most 60); 0 of 7139 pins over
   electrical pass slew/func/SS: 0 pins over; worst rebuffer5246/Y 0.2317 ns (at most 0.32)
            pass port_buffers: 0 ports meet logic with no buffer or pad between
   ir       pass drop/VDD: 0.61698 % (at most 3), 3.89 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)
   power    pass total: 23.28 mW on the run test=workload,case=sustained,groups=240,seed=1, mode func, corner SS

Worst paths by mode:

.. code-block:: text

   setup/func/SS: 0.023868 ns, gen_lane[3].u_lane.u_quantizer.step[0]$_DFF_P_/QN to gen_lane[3].u_lane.u_distortion_low.square_high[33]$_DFF_P_/D
   hold/func/SS: 0.024706 ns, gen_lane[3].u_lane.u_distortion_mid.square_high[5]$_DFF_P_/QN to gen_lane[0].u_lane.u_distortion_high.distortion[3]$_DFF_P_/SI
   hold/func/TT: 0.015819 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI
   hold/func/FF: 0.009855 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI
   setup/shift/SS: 0.82661 ns, u_ring_bridge.u_fifo.gen_entry[0].data_q[26]$_DFF_P_/QN to u_ring_bridge.u_fifo.read_data[26]$_DFF_P_/D
   hold/shift/FF: 0.009855 ns, gen_lane[1].u_lane.u_acs.metric_q[29]$_DFF_P_/QN to gen_lane[1].u_lane.u_acs.metric_q[30]$_DFF_P_/SI

The gates' enables are timed by the slack check's gating items in both
modes at every corner, and none is among the worst paths.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r22)
     - Release 1.4 (r23)
   * - power, whole workload at SS
     - 34.88 mW
     - 23.28 mW
   * - macro power (with 9.0 mW that sign-off adds)
     - 26.75 mW
     - 15.91 mW
   * - macro internal power (the clock pins' share)
     - 16.95 mW
     - 6.11 mW
   * - standard-cell leakage, macros left out
     - 0.995 mW
     - 0.536 mW (53.9%)
   * - power in the streaming window
     - 42.13 mW
     - 37.48 mW
   * - placed cells
     - 66,807
     - 64,911
   * - cell area
     - 9,111.3 um2
     - 8,912.8 um2
   * - hold buffers: macro input, scan input, functional input, distinct
     - 2,445, 2,600, 636, 4,472
     - 848, 994, 307, 2,140
   * - SLVT cells
     - 15.4%
     - 4.5%
   * - setup at SS
     - +37.3 ps
     - +23.9 ps
   * - hold at SS, TT, FF
     - +41.2, +28.9, +15.8 ps
     - +24.7, +15.8, +9.9 ps
   * - clock insertion and skew of clk at SS (own check)
     - 249.9 ps, 23.0 ps
     - 252.2 ps, 22.5 ps
   * - static drop on VDD
     - 1.05%
     - 0.62%
   * - signal wire
     - 350,287 um
     - 339,108 um

Step by step, from the stage logs of this run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (r15)
     - Release 1.4 (r23)
   * - synthesis
     - 58,816 cells
     - 58,085 cells, 7 of them macro gates (ICGx4)
   * - chains
     - stitched on the trial placement
     - 7 core chains of 972 or 973 flops and the ring chain of 333,
       14,724 um of hops
   * - hold buffers behind the tree
     - 4,095
     - 1,224
   * - hold buffers on the global route
     - 377
     - 919
   * - threshold-voltage stage
     - none
     - 17,881 cells moved (SLVT to LVT 6,311, LVT to RVT 8,845, SLVT to
       RVT 2,725): 175 flops, 10,542 logic cells, 7,164 buffers, no hold
       buffer and no clock-network cell; setup 30.0 to 20.0 ps at SS,
       hold at FF 9.94 to 9.87 ps, standard-cell leakage by the stage's own
       estimate 801.6 to 395.3 uW

The scan class fell from 2,600 to 994 hold buffers but did not vanish.
Neighbouring flops in a chain now have almost no wire between them, so a
hop between two leaves of the tree needs the SI pin's hold and the skew
between those leaves from the cells alone. The route stage's repair is also
costly: it adds about 20 hold cells for each end that it takes, against
about one behind the tree.

Hold margin
-----------

The hold margin of release 1.4's repairs comes from release 1.2's figures:
its global-route repair left 20.00 ps at FF (build/1_2/layout/route.log)
where sign-off read 15.83 ps (r15), a gap of 4.2 ps, and flat timing of
abutted instances loses 4 to 6 ps more inside a block, so the margin is
10 ps. In this run the global-route repair left 10.08 ps at FF and sign-off
read 9.86 ps, a gap of 0.2 ps. The flat timing check read 9.9 ps for the
worst hold of two abutted instances at FF (8.8 ps at step 7's 10 ps setup
floor).

Macro clock pins
----------------

At SS, with the extraction of the insertion check:

.. code-block:: text

   MACROPIN u_group_buffer.u_ram.u_macro/rclk slew 75.7 ps arrival 230.2 ps gate_clk_arrival 156.1
   MACROPIN u_group_buffer.u_ram.u_macro/wclk slew 76.9 ps arrival 231.0 ps gate_clk_arrival 156.1
   MACROPIN u_probability_store.u_ram.u_macro/clk slew 75.7 ps arrival 237.1 ps gate_clk_arrival 160.2
   MACROPIN u_rate_table.u_ram_high.u_macro/clk slew 75.8 ps arrival 231.0 ps gate_clk_arrival 156.8
   MACROPIN u_rate_table.u_ram_low.u_macro/clk slew 76.7 ps arrival 235.2 ps gate_clk_arrival 159.0
   MACROPIN u_survivor_store.gen_bank[0].u_ram.u_macro/clk slew 76.5 ps arrival 235.0 ps gate_clk_arrival 160.0
   MACROPIN u_survivor_store.gen_bank[1].u_ram.u_macro/clk slew 76.5 ps arrival 236.0 ps gate_clk_arrival 160.8

Each gate stands 1.8 to 2.1 um from its pin (stitch stage log) and drives
it alone. The pins arrive within the flops' 229.7 to 252.2 ps, and the
insertion check counts them among its 6,813 sinks of ``clk``:

.. code-block:: text

   INFO ss: 7 macro clock pins among the sinks, 7 of them behind a clock gate
   TABLE clk ss sinks 6813 early 191.6 to 209.5 late 229.7 to 252.2 skew 22.5

Own checks
----------

Every own check passed, among them:

.. code-block:: text

   PASS SLVT cells are 4.5% of 64911 standard cells in build/1_4/layout/final.def
   PASS clock insertion and skew at ss
   PASS 36 spare flops and 128 spare gates in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit
   PASS standard-cell leakage 0.5364 mW of 138439 instances, at most 0.5971 mW; streaming-window power 37.478 mW, below 42.133 mW

The recovery check first passed on a window report left from an earlier
layout of step 7, which read 37.517 mW. The window run is now redone when
the layout changes, and the check fails a window report whose layout is not
the whole run's. On that stale report it failed, and on the renewed one
(37.478 mW) it passed. Its self-test fails on doubled leakage and on the
baseline's window power.

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run, in
build/1_4/handoff:

.. code-block:: text

   a7dc32ee81695e78592d3fbf557e0f85d1140b048e410cecef2731a5487a997e  trellis_optimizer.def
   48dff6a0d8b71981dc39c862f299cdc8e00348fb10abe37c4a51bbda1e5f14d1  trellis_optimizer.gds
   d821cb99928e231f38b8a23ed4a755dab0752e4505c4e707b2d0b67c82264502  trellis_optimizer.lef
   794282ffcc9f2e9aaa5ae88ac78af44636768d52f7e66d8afaebd763e5b68926  trellis_optimizer.pins
   1cd2e21b400d19c3fb42ea26ca4b2d2939ac602d9432d2df02802e87a95616bc  trellis_optimizer.v
   c2ca9cf50a0b1104329667aaa51d5e88ea7b1d57b609067d637e9cb37c787b08  trellis_optimizer_ff.lib
   010de04bc871c78ae80116ea45b3d6f263fc4c4356fbe78b7f91a5d4ba709c9e  trellis_optimizer_ff.spef
   81661b41bddc11d6434d4d32a2296f73c8ea0258f9808d15dbf1d6942a2f5d7e  trellis_optimizer_ff_early.lib
   3830367675ac28f992f92dc4632e564c99f7614c18c4b0b9f0e2b4320ac45c3b  trellis_optimizer_func_ff.sdc
   901f6c4bbced5a0746c940d8b5cff31ddaa49c347f97f291a0075319e761f36b  trellis_optimizer_func_ss.sdc
   7539a9fb5a2faa46944b49b11d55b56d3cac119784343cfadc0d5f2a0557b03c  trellis_optimizer_func_tt.sdc
   8a3c4a36c7c500a31523b2d4595b396a311d3620f0e1f3bed24914881c2fc055  trellis_optimizer_shift_ff.sdc
   61987167908757483dafa8ae5d1fd715564ae9ff452a3009d76fb684f7f5b53f  trellis_optimizer_shift_ss.sdc
   583318469c496966c9ab385a45b33d01d0c6768ab9633987e7fac4509a3df55d  trellis_optimizer_shift_tt.sdc
   eaaf95e51fbf3979354b808304e5cc32144680eb0e1f778a46c28cea111ce678  trellis_optimizer_ss.lib
   8cd9c751c017a7509fc72d24c3505c6c5d25cfe3292f16104d1e11548ae969c3  trellis_optimizer_ss.spef
   ccac3b38572bf8631bb193cc97dba10fed0c90d293ec45264c82a545e8b67145  trellis_optimizer_ss_early.lib
   5b92e84788ac90654a165e29fe02a22bb1c9aca26f7a62b17690164b38df807f  trellis_optimizer_tt.lib
   23c6f854164ae3de62b06c3ec85253c06217d206b43ee57f522219b2f43280d3  trellis_optimizer_tt.spef
   4b84626430cd1b48efd2f5c17be18485cbd40de4bccdf02c3117f2f4ac1d184d  trellis_optimizer_tt_early.lib

Sizing down before routing
--------------------------

The tree stage's own power recovery (repair with all spare slack given to
power and area, thresholds left out) was taken back by the repair itself on
each layout of this record, with no area saved and setup at 30.4 ps. The
setup repair just before it already sizes every cell for slack and area
together, and sized 884 cells down in this run, among 21,156 resized (the
router's log lines are in tools/README.rst, section Release 1.4's stages).
So the sizing down before routing is that of the setup repair, and the
separate recovery step adds nothing here. It stays in the stage.

Not checked
-----------

- The macros have typical-only views, so the macro figures at SS and FF,
  the gates' enables among them, are estimates.
- The power of the gates' enables counts no glitch, since the activity
  comes from a run without cell delays.
- The flow's rule that bars gate cells from repair was left as it is. The
  macro gates are ICGx4 cells instantiated by the RTL, which repair neither
  adds nor resizes.
