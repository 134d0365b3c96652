Baseline of release 1.3 for release 1.4
=======================================

Release 1.4 is to recover power and area from release 1.3's block, so we
measured release 1.3 as it was signed off. Release 1.3 is commit
``0297a61``. Its layout in build/1_3/layout was not rebuilt, and its DEF,
netlist and GDS have the SHA-256 of run r19's views:

.. code-block:: text

   26de654ddc019582d53144a06c5fcfdb93e4c1c89830ca0761d9ad49a5d5631e  build/1_3/layout/final.def
   d22db556e8b0b04192f5d534c99f6566df39c93e8cd9c9d0925765386ec6c939  build/1_3/layout/final.v
   2f2a12a568285ae90da0670a9943e176dabacf9fa7ab106666331fa1cbb35863  build/1_3/layout/final.gds

The whole-workload figures come from the sign-off run in
build/1_3/signoff/trellis_optimizer-1_3 (verdict PASS, not a release run),
whose report lists the same final.def among its inputs. The streaming-window
figures come from a second run of the power check alone on the same layout,
in build/1_3/signoff_window, with the settings of
signoff/eco_1_3/streaming.toml. Its report lists the same final.def and
gives the verdict PARTIAL, since only the power check ran, and that check
passed. No sign-off was run for
this record. Two new scripts read the outputs. scripts/cell_kinds.py sorts
the DEF's cells by kind and sums the power table by kind, and
scripts/port_enables.py reads the macro pins' activity.

Power
-----

The power check runs the sustained workload (``test=workload,
case=sustained, groups=240, seed=1``) at clk 1.111 ns and ring_clk 5 ns, in
mode func at corner SS. The window run counts activity from 5799 to 10657
ns, which are the whole run's bench_stream_start_ns and bench_stream_end_ns,
from the first input beat to the last output beat:

.. code-block:: text

   PASS  power        4 of 4 items passed, 265 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 5799 to 10657 ns of the run's 10738.8

.. code-block:: sh

   jq -r '.figures | to_entries[] | select(.key | test("power_mw|workload|stream_(start|end)")) | "\(.key) \(.value)"' \
       build/1_3/signoff/trellis_optimizer-1_3/report.json
   jq -r '.figures | to_entries[] | select(.key | test("power_mw|workload")) | "\(.key) \(.value)"' \
       build/1_3/signoff_window/report.json

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole workload
     - Streaming window
   * - power_mw
     - 34.877
     - 42.133
   * - internal_power_mw
     - 21.496
     - 26.145
   * - switching_power_mw
     - 2.612
     - 5.331
   * - leakage_power_mw
     - 1.769
     - 1.656
   * - clock_power_mw
     - 1.613
     - 2.762
   * - sequential_power_mw
     - 3.023
     - 6.205
   * - combinational_power_mw
     - 3.490
     - 6.383
   * - macro_power_mw
     - 26.751
     - 26.783
   * - pad_power_mw
     - 0
     - 0
   * - workload_ns
     - 10738.815
     - 4858.0
   * - workload_energy_nj
     - 374.532
     - 204.680

The window draws 7.3 mW more than the whole run. Nearly all of it is in
the standard cells (8.126 mW whole, 15.350 mW in the window), because the
macros' power hardly depends on what they do. The check's internal,
switching and leakage figures hold the macros' Liberty power but not the
1.5 mW a macro that sign-off adds, so power_mw is their sum plus 9.0 mW.

The first window run stopped with an error and wrote no power table:

.. code-block:: text

   ERROR power        0 of 1 items passed, 151 s
           error run: power.from_ns must be a time within the run's 10739 ns, or the name of a FIGURE that the run prints

The settings named the report's figures (``bench_stream_start_ns``), while
the workload run prints them as ``FIGURE stream_start_ns 5799`` and
``FIGURE stream_end_ns 10657``. With the run's own names in
signoff/eco_1_3/streaming.toml the check was run again and passed. The
figures above are from that second run.

Leakage
-------

The report's leakage_power_mw includes the six macros' 0.773 mW of Liberty
leakage (128.9 uW each). Without them the standard cells leak 0.995 mW over
the whole workload and 0.883 mW in the window. The two differ because the
library's leakage depends on each cell's input state. In both runs the
power table's rows add up to the report's leakage_power_mw, and to its
power_mw less 9.0 mW.

.. code-block:: sh

   L=$FLOW_HOME/platforms/asap7/lef
   LEFS="--lef $L/asap7sc7p5t_28_R_1x_220121a.lef --lef $L/asap7sc7p5t_28_L_1x_220121a.lef \
         --lef $L/asap7sc7p5t_28_SL_1x_220121a.lef --lef $L/fakeram_256x64.lef --lef $L/fakeram7_64x256.lef \
         --lef $L/fakeregfile_64x64.lef --lef $L/fakeram7_128x64.lef"
   python3 scripts/cell_kinds.py --def build/1_3/layout/final.def $LEFS \
       --instances build/1_3/signoff/trellis_optimizer-1_3/power/instances.tsv
   python3 scripts/cell_kinds.py --def build/1_3/layout/final.def $LEFS \
       --instances build/1_3/signoff_window/power/instances.tsv

The first three lines are the whole workload's, the last three the
window's:

.. code-block:: text

   FIGURE leakage_all_mw 1.768624
   FIGURE leakage_standard_cells_mw 0.995224
   FIGURE leakage_macros_mw 0.773400

   FIGURE leakage_all_mw 1.656461
   FIGURE leakage_standard_cells_mw 0.883062
   FIGURE leakage_macros_mw 0.773400

Standard-cell leakage by threshold voltage, whole workload:

.. list-table::
   :header-rows: 1

   * - Threshold
     - Cells
     - Area (um2)
     - Leakage (mW)
   * - SLVT
     - 10,295
     - 1,094.8
     - 0.719
   * - LVT
     - 19,373
     - 2,666.6
     - 0.209
   * - RVT
     - 37,139
     - 5,349.9
     - 0.067

Macros
------

Each macro's Liberty gives its clock pins a fixed 1.345 pJ an edge, with no
state condition, and the clock pins toggle every cycle whether or not a
port is enabled. At 1.800 G transitions a second that is 2.421 mW a clock
pin. The register file has two clock pins (rclk, wclk) and the four
single-port memories one each (clk). The clock pins carry 16.948 of the
macros' 16.952 mW of internal power over the whole workload (99.98%), and
16.948 of 16.954 mW in the window (99.97%). Over the whole workload the
macro power of 26.751 mW is 16.952 mW internal, 0.025 mW switching, 0.773 mW
leakage and the 9.000 mW that sign-off adds.

.. code-block:: sh

   for run in build/1_3/signoff/trellis_optimizer-1_3 build/1_3/signoff_window; do
       python3 scripts/port_enables.py --activity $run/activity/activity.tcl \
           --def build/1_3/layout/final.def --lef $L/fakeram_256x64.lef --lef $L/fakeram7_64x256.lef \
           --lef $L/fakeregfile_64x64.lef --lef $L/fakeram7_128x64.lef \
           --liberty $run/power/macro0.lib --liberty $run/power/macro1.lib \
           --liberty $run/power/macro2.lib --liberty $run/power/macro3.lib \
           --instances $run/power/instances.tsv
   done

.. code-block:: text

   TABLE clock_pin u_probability_store.u_ram.u_macro pin clk energy_pj 1.3450 transitions_per_s 1.80011e+09 power_mw 2.421148
   TABLE macro_internal u_probability_store.u_ram.u_macro internal_mw 2.422310 clock_pins_mw 2.421148 share 0.99952
   FIGURE macro_internal_mw 16.952001
   FIGURE macro_clock_pins_mw 16.948036
   FIGURE macro_clock_pins_share 0.99977

The activity file states each pin as ``set "::so::activity(PIN)" {DENSITY
DUTY}``, with the density in transitions a second and the duty as the
fraction of the run that the pin is high. The activity comes from a run
without cell delays, so an enable settles once a cycle and its duty is the
fraction of cycles in which the port is enabled at its clock edge. Every
enable and write enable of the six macros has a stated duty.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Whole workload
     - Streaming window
   * - ``u_group_buffer.u_ram.u_macro`` (fakeregfile_64x64)
     - ``ren_in``
     - 0.447
     - 0.988
   * -
     - ``wen_in``
     - 0.447
     - 0.988
   * - ``u_probability_store.u_ram.u_macro`` (fakeram_256x64)
     - ``ce_in``
     - 0.040
     - 0
   * -
     - ``we_in``
     - 0.020
     - 0
   * - ``u_rate_table.u_ram_high.u_macro`` (fakeram7_64x256)
     - ``ce_in``
     - 0.401
     - 0.878
   * -
     - ``we_in``
     - 0.003
     - 0
   * - ``u_rate_table.u_ram_low.u_macro`` (fakeram7_64x256)
     - ``ce_in``
     - 0.401
     - 0.878
   * -
     - ``we_in``
     - 0.003
     - 0
   * - ``u_survivor_store.gen_bank[0].u_ram.u_macro`` (fakeram7_128x64)
     - ``ce_in``
     - 0.394
     - 0.871
   * -
     - ``we_in``
     - 0.196
     - 0.432
   * - ``u_survivor_store.gen_bank[1].u_ram.u_macro`` (fakeram7_128x64)
     - ``ce_in``
     - 0.393
     - 0.869
   * -
     - ``we_in``
     - 0.195
     - 0.430

The register file's two enables rise once and fall once in the whole run,
and are high for about 4,320 cycles, nearly all of the window. The
probability store is enabled only outside the window, so there its clock
pin's 2.421 mW does no work.

Cells and area
--------------

The DEF holds 140,829 components. Sign-off's placed_cells is matched
exactly by counting every standard cell except taps and end caps (TAPCELL),
fill and decap (FILLER, DECAP), and leaving out the macros. By that rule the
kinds below add up to 66,807 cells and 9,111.30444 um2, the report's
placed_cells and cell_area_um2. The macros' 4,770.824 um2 equals its macro_area_um2. The
leakage and power columns are the whole workload's.

.. list-table::
   :header-rows: 1

   * - Kind
     - Rule
     - Cells
     - Area (um2)
     - Leakage (mW)
     - Power (mW)
   * - logic
     - every other standard cell: synthesis's cells, 7,100 registers, 117 ties and the router's 1,099 rebuilt gates (remap<N>)
     - 58,466
     - 8,399.217
     - 0.812
     - 6.005
   * - hold buffers
     - hold<N>
     - 4,472
     - 370.099
     - 0.007
     - 0.152
   * - other repair buffers
     - buffers and inverters with the router's names (3,007 rebuffer<N>, one load_slew<N>)
     - 3,008
     - 200.446
     - 0.073
     - 0.298
   * - clock tree
     - buffers and inverters between a clock port and a register, clock gate or macro clock pin (all named clkbuf*)
     - 328
     - 69.867
     - 0.103
     - 1.572
   * - clock gates
     - ICG cells
     - 94
     - 24.669
     - 0.000
     - 0.041
   * - spares and ties
     - spare_<unit>_<n> and spare_<unit>_<n>_tie (26 spares used by the 1.3 change)
     - 328
     - 34.059
     - 0.000
     - 0.028
   * - port buffers
     - <port>_port<N>
     - 111
     - 12.947
     - 0.000
     - 0.030
   * - **placed**
     -
     - **66,807**
     - **9,111.304**
     - **0.995**
     - **8.126**
   * - taps and end caps
     - TAPCELL, not placed cells
     - 3,033
     - 88.442
     - 0
     - 0
   * - fill
     - FILLER, DECAP, not placed cells
     - 70,983
     - 9,262.820
     - 0
     - 0
   * - macros
     - CLASS BLOCK
     - 6
     - 4,770.824
     - 0.773
     - 17.751

The clock tree and clock gates together draw the report's clock_power_mw
in both runs (1.613 mW whole, 2.762 mW in the window). The clock trace reached 424 nets, the same
number as the DEF's nets of use CLOCK.

Hold buffers
------------

The router's hold repair inserted 33 and then 4,062 buffers in release
1.2's clock-tree stage, and 20 and then 357 in its route stage, as the two
stages' logs state. That is 4,472 in all, the number of hold<N> cells in the
DEF, since release 1.3 added no cell. We traced each hold buffer forward through buffers and
inverters, hold buffers among them, to the pins it finally drives. A buffer
is counted once under each kind of pin it reaches, so the kinds add up to
more than the distinct total.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold buffers
     - Their area (um2)
   * - macro input pin
     - 2,445
     - 209.5
   * - scan input (SI of a register, or an SE pin)
     - 2,600
     - 212.8
   * - functional input (any other register or gate pin)
     - 636
     - 53.7
   * - output port
     - 0
     - 0
   * - distinct
     - 4,472
     - 370.1

Of these, 1,209 serve two kinds: 1,132 a macro input and a scan input, 43
a functional and a scan input, and 34 a functional and a macro input. The
rest serve one kind, 1,425 scan inputs, 1,279 macro inputs and 559
functional inputs.

Meaning for release 1.4
-----------------------

.. list-table::
   :header-rows: 1

   * - Target of 1.4
     - Baseline 1.3
     - Gap
   * - power at most 28.0 mW
     - 34.877 mW
     - 6.88 mW (19.7%)
   * - standard-cell leakage at most 60% of baseline
     - 0.995 mW whole, 0.883 mW window
     - at most 0.597 mW whole
   * - streaming-window power below baseline
     - 42.133 mW
     - any saving
   * - placed cells at most 65,500
     - 66,807
     - 1,307 cells
   * - cell area at most 8,950 um2
     - 9,111.3 um2
     - 161.3 um2

The standard cells draw only 8.126 mW of the 34.877 mW, so the power target
cannot be met in them alone. Of the macros' 26.751 mW, 9.0 mW is sign-off's
fixed allowance and 16.948 mW is the clock pins toggling every cycle. If
each macro clock were gated by its own port enables, the clock pins would
toggle only in the enabled fractions above. By the Liberty's fixed energy an
edge, that saves about 10.8 mW over the whole workload (about 24.0 mW left)
and about 3.7 mW in the window (about 38.4 mW left), before the gates' own
power. These two numbers are estimates from the duties, not measurements.

For leakage, the SLVT cells leak 0.719 of the 0.995 mW on 12% of the area.
The target needs at least 0.398 mW less, which is more than half of the
SLVT cells' leakage. The clock tree alone leaks 0.103 mW. For cells and
area, the hold buffers are 4,472 cells and 370.1 um2, more than three times
the cell gap and twice the area gap. Those into macro inputs (2,445) and
scan inputs (2,600) are the largest groups.

Checks of the scripts
---------------------

Both scripts stop with an error, and exit 1, on what they cannot read. We
ran each once on a broken input:

.. code-block:: text

   $ python3 scripts/cell_kinds.py --def /tmp/cell_kinds_bad/unknown_master.def $LEFS
   ERROR /tmp/cell_kinds_bad/unknown_master.def:81211: component _071910_ has master INVx9_ASAP7_75t_R, which no LEF defines
   $ python3 scripts/cell_kinds.py --def build/1_3/layout/final.def $LEFS --instances /tmp/cell_kinds_bad/extra_instance.tsv
   ERROR /tmp/cell_kinds_bad/extra_instance.tsv:140831: instance extra_buffer is not in the DEF
   $ python3 scripts/cell_kinds.py --def build/1_3/layout/final.def --lef $L/asap7sc7p5t_28_R_1x_220121a.lef
   ERROR build/1_3/layout/final.def:1018: component FILLER_0_1231 has master DECAPx6_ASAP7_75t_L, which no LEF defines
   $ python3 scripts/port_enables.py --activity build/1_3/signoff_window/activity/missing.tcl ...
   ERROR build/1_3/signoff_window/activity/missing.tcl: No such file or directory

The first DEF is final.def with one inverter's master changed to a name
that no LEF has. The table is the whole run's instances.tsv with one row
added. The cell script reads the 72 MB DEF in about 5 s.

Not measured
------------

- The window's activity, like the whole run's, has no cell delays, so
  glitch power is left out of both.
- The macros' power is only what their Liberty and sign-off's 1.5 mW a
  macro state, so every macro figure here is an estimate.
- The clock-gating savings above are estimates. No gated netlist was built
  or checked.
- The share of the macros' clock pins was computed from the Liberty energy
  and the activity, and checked against the power table's internal power
  of each macro, not read from the power check itself.
