Release 1.7: both parts laid out again
======================================

Release 1.6 missed three of the project's own checks: the 1,000 MHz part's
utilization at the floorplan (54.84% against the band of 53.5% to 54.5%),
and the 900 MHz part's flat timing of the ring hop (21.9 ps slower than
the Liberty views at SS and 14.2 ps at TT, against 10 ps) and its spare
clusters (lanes 1 and 2 at 50.3 and 52.7 um, against 25 um). Release 1.7
keeps release 1.6's RTL and tests and lays out both parts again. This
record is the development runs, in the working tree on four threads a
step, at commits ``c59c4af`` (synthesis) and ``0f735e2`` (stages).

Causes
------

- Utilization. The floorplan check counts the cells of the scan stage,
  spares and taps included. Synthesis at 1.000 ns drew 12,663 um2 for
  release 1.6's RTL at the default effort, 768 cells more than for release
  1.5's. The RTL adds about 15 flops and two clock gates, so most of the
  rise is the synthesis draw.
- Ring hop. Flat timing of two abutted copies put the worst hop on the
  rising edge of ``ring_out_valid`` into the east copy's input clock gate.
  Against the views, about 7 ps of the gap lay in the west copy, whose
  ``ring_out_valid`` was driven by one ``INVx1`` through about a micron of
  wire (43 ps edge at the neighbour's pin), and about 13 ps in the east
  copy, where hold repair had put three hold cells between the pin and its
  input buffer. A view gives each ring input one setup time, measured from
  an ideal edge, so a slow edge into a hold cell at the pin is not in it.
- Spares. Release 1.4's placement stage, which the 900 MHz part ran, lets
  the four alike lanes take any order, and it swapped lanes 1 and 2.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss
     - Change
     - Where
   * - utilization, 1,000 MHz part
     - synthesis at high effort, which also builds at medium and keeps the
       better build by its layout estimate
     - ``tools/tools.mk`` (``SYNTH_EFFORT``), ``tools/synth.tcl``
   * - flat ring hop, 900 MHz part
     - a ``BUFx4f`` beside every ring data and valid pin, before the tree,
       with the buffer and the pin's net ``dont_touch``, so that hold cells
       go behind each input's buffer and every output has a strong driver.
       Both parts take it.
     - ``flow/release_1_7/cts.tcl``
   * - spare clusters, 900 MHz part
     - release 1.5's placement stage, which moves each lane's registers and
       their fan-in onto the lane's spare cluster before global placement
     - ``flow/release_1_5/place.tcl``, named by the Makefile for both
       parts of release 1.7

Synthesis trials on a copy of the script, 1,000 MHz part (the estimate is
the tool's layout estimate of the worst path, the ideal slack is that of
``results.txt``, which counts ideal clocks and fan-out wires before any
repair):

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area, macros included
     - Estimate
     - Ideal slack
   * - default (release 1.6)
     - 59,345
     - 12,663.1 um2
     - +0.6 ps
     - -165.7 ps
   * - goal area
     - 59,345
     - 12,663.1 um2
     - +0.6 ps
     - -165.7 ps
   * - seeds 1, 2, 3
     - 61,893, 59,676, 60,047
     - 12,853.3, 12,670.5, 12,691.3 um2
     - +3.0, +0.2, +5.2 ps
     - -186.1, -195.4, -176.7 ps
   * - high effort (taken)
     - 56,252
     - 12,354.8 um2
     - +3.2 ps
     - -348.3 ps

Release 1.6's record read the ideal slack of the high-effort build as a
loss of 180 ps and did not take it. The layout estimate, which counts the
buffers that the layout adds, is the better of the two, and the layout
below closed with the same setup slack as release 1.6's.

The first tree stage moved an output's inner loads to the buffer's input
by comparing instance handles, which never matched, so it also moved the
buffer's own output: the router's repair stopped on a net with two drivers
(RSZ-9360). The stage now compares names and checks that each ring pin's
net holds its buffer alone, and the layouts below are the second run.

Layouts
-------

Both parts reached the routed database without a violation, with the
abstract and pin order equal to release 1.3's. After placement the lanes
of the 900 MHz part lay at most 14.1 um from their spare clusters, and the
ring ports' buffers took 66 cells in each part.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz, 1.6
     - 1,000 MHz, 1.7
     - 900 MHz, 1.6
     - 900 MHz, 1.7
   * - synthesized cells
     - 59,339
     - 56,246
     - 58,400
     - 58,400
   * - utilization at the floorplan (own check)
     - 54.84%
     - 53.58%
     - 54.19%
     - 54.19%
   * - setup slack at placement
     - +18.4 ps
     - +6.6 ps
     - +10.7 ps
     - +1.8 ps
   * - hold cells of the hold repairs on the tree and on the global route
     - 1,268 + 1,017
     - 1,149 + 779
     - 1,258 + 1,160
     - 1,201 + 908
   * - placed cells (sign-off)
     - 65,581
     - 63,040
     - 64,855
     - 64,420
   * - cell area (sign-off)
     - 9,045.8 um2
     - 8,782.5 um2
     - 8,900.4 um2
     - 8,875.8 um2

Sign-off
--------

``make RELEASE=1_7_1000 signoff SIGNOFF_ARGS=--record`` and ``make
RELEASE=1_7 signoff SIGNOFF_ARGS=--record``, one whole sign-off at a time,
with the views of handoff/1_7_1000 and handoff/1_7 copied from these
builds. Both wrote their rows of runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS trellis_optimizer-1_7_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals      pass power_mw: 24.485 (at most 28)
   rebuilt    pass handoff/1_3/trellis_optimizer.lef: equals build/1_7_1000/handoff/trellis_optimizer.lef
   equiv      pass registers: 7148 of 7148 registers' next states proved equal to the synthesised netlist
   mutants    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   coverage   pass branches: 99.645 % (at least 90), 281 of 282 covered
   ir         pass drop/VDD: 0.64 % (at most 3), 4.03 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)

   SIGNOFF PASS trellis_optimizer-1_7: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals      pass power_mw: 23.291 (at most 28)
   goals      pass placed_cells: 64420 (at most 65500)
   goals      pass cell_area_um2: 8875.8 (at most 8950)
   equiv      pass registers: 7151 of 7151 registers' next states proved equal to the synthesised netlist
   ir         pass drop/VDD: 0.6173 % (at most 3), 3.89 mV at u_group_buffer.u_ram.u_macro (124.34, 179.232)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1,000 MHz, 1.6 (r39)
     - 1,000 MHz, 1.7
     - 900 MHz, 1.6 (r39)
     - 900 MHz, 1.7
   * - setup at SS
     - +25.1 ps
     - +25.4 ps
     - +25.0 ps
     - +26.1 ps
   * - hold at SS / TT / FF
     - +28.3 / +16.6 / +10.1 ps
     - +27.0 / +16.9 / +10.2 ps
     - +23.4 / +18.1 / +9.6 ps
     - +24.3 / +15.6 / +9.2 ps
   * - scan shift, setup at SS
     - +707.7 ps
     - +699.5 ps
     - +820.4 ps
     - +820.1 ps
   * - power on the workload at SS
     - 24.55 mW
     - 24.49 mW
     - 23.23 mW
     - 23.29 mW
   * - mutants, all / control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The mutant draw and its six survivors are release 1.6's, since the RTL
and tests are the same (tb/README.rst).

Own checks
----------

``make signoff`` ran the own checks after the 900 MHz part's sign-off, and
``make RELEASE=1_7_1000 checks`` after the 1,000 MHz part's, whose first
run of them was stopped in the flat timing check together with a second
make of the 900 MHz part's checks. Every check passed for both parts
(``checks passed``). The three that release 1.6 missed:

.. code-block:: text

   1,000 MHz  PASS utilization at the floorplan 53.58% (band 53.5% to 54.5%)
   900 MHz    FIGURE flat_hop_setup_difference_ps_ss 0.8
   900 MHz    FIGURE flat_hop_setup_difference_ps_tt 2.3
   900 MHz    FIGURE flat_hop_setup_difference_ps_ff 3.0
   900 MHz    FIGURE spare_unit_distance_um_max 14.076
   900 MHz    PASS 36 spare flops and 128 spare gates in 7 clusters are fixed where listed, tied, unused and on their clocks and chains, each cluster within 25 um of its unit

.. list-table::
   :header-rows: 1

   * - Own check
     - 1,000 MHz, 1.6
     - 1,000 MHz, 1.7
     - 900 MHz, 1.6
     - 900 MHz, 1.7
   * - ring hop, flat against the views, setup at SS / TT / FF
     - 6.3 / 1.5 / 0.5 ps
     - 2.3 / 0.2 / 1.5 ps
     - 21.9 / 14.2 / 9.0 ps
     - 0.8 / 2.3 / 3.0 ps
   * - ring hop's hold slack at FF, from the views
     - 76.8 ps
     - 75.4 ps
     - 71.5 ps
     - 79.4 ps
   * - farthest spare cluster
     - 19.9 um
     - 4.1 um
     - 52.7 um
     - 14.1 um
   * - Liberty views against the block, SS / TT / FF
     - 6.9 / 5.7 / 5.8 ps
     - 7.8 / 6.0 / 6.1 ps
     - 6.5 / 5.4 / 5.2 ps
     - 6.4 / 7.5 / 8.8 ps
   * - ``clk`` insertion and skew at SS
     - 251.0, 27.3 ps
     - 250.1, 26.3 ps
     - 253.9, 26.1 ps
     - 243.4, 27.2 ps
   * - ``ring_clk`` insertion and skew at SS
     - 200.3, 9.6 ps
     - 212.9, 10.9 ps
     - 218.2, 12.5 ps
     - 204.5, 14.2 ps
   * - SLVT share
     - 9.8%
     - 9.3%
     - 4.3%
     - 4.8%
   * - crossing spread, worst
     - 98.9 ps
     - 96.3 ps
     - 101.9 ps
     - 91.7 ps
   * - ``scan_en`` hold at FF, shift mode
     - +51.8 ps
     - +23.1 ps
     - +57.6 ps
     - +60.1 ps
   * - standard-cell leakage, window power (recovery check)
     -
     -
     - 0.538 mW, 37.45 mW
     - 0.553 mW, 37.55 mW

The 900 MHz part's views moved from 5.2 to 8.8 ps of the block at FF,
against the check's 10 ps. The worst port is ``scan_out[6]``, whose output
setup time is 242.2 ps in the block and 251.0 ps in the view, so the view
is the more pessimistic. No ring port is among the five worst. The
1,000 MHz part's floorplan lies 0.08 points above the band's floor.

Not run here: the release bars, the self-tests, and the 1,000 MHz part's
streaming-window power, which the release runs take.
