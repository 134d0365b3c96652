Release 1.0 rebuilt at release 1.2
==================================

``make signoff OUTLINE=1_0 SIGNOFF_ARGS=-v`` ran in the fresh clone of
commit ``2e142eb`` that runs r15 and r16 used, side by side with r15 and
from an empty build folder. It rebuilt the 1.0 outline from synthesis to
GDS and the hand-off views, ran the whole sign-off and then every own
check, and took 40 min 19 s on four threads a step. Its first attempt,
started together with r15 and r16, was stopped by the kernel's
out-of-memory killer in its sign-off step, as the record of r15 describes,
and this is the second attempt.

Sign-off gave SIGNOFF PASS. The lock check found the four locked files
equal, the goals held the 1.0 die area (25,973 um2), the record check held
every main figure within 2% of the 1.0 rows, and the rebuilt check found
every committed view in handoff/1_0 equal to the one just built. Every view
that the run built has the SHA-256 of release 1.0's run r10, so no change of
releases 1.1 and 1.2 reached this outline.

The own checks passed but the grid check and the one-pattern trial route,
which fail on this outline as finding G1 states (pins of copies 1 to 3 off
the M5 tracks, M8 straps short of the side edges, M9 straps off the die's
tracks and not repeating across the seams, and detailed routing stopped on
pins without access). ``make signoff OUTLINE=1_0`` therefore exits non-zero
after SIGNOFF PASS. The floorplan check passed on this outline (aspect
1.4998, 0.027 um off 1.5 times the width, 54.06% at the floorplan).

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: trellis_optimizer-1_0 (block, asap7); logs in build/1_0/signoff/trellis_optimizer-1_0
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  crossings    10 of 10 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  macros       19 of 19 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 178 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 227 s
   PASS  routing      6 of 6 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 418 s
   PASS  drc          3 of 3 items passed, 462 s
   PASS  constrained  19 of 19 items passed, 472 s
   PASS  clocks       16 of 16 items passed, 472 s
   PASS  sdc          21 of 21 items passed, 472 s
   PASS  exceptions   3 of 3 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 503 s
   PASS  power        4 of 4 items passed, 511 s
   PASS  rtl          7 of 7 items passed, 541 s
   PASS  ir           2 of 2 items passed, 581 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
           pass bench_lane_block_cycles: 18 (at most 18)
           pass bench_group_latency_cycles: 49 (at most 53)
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer-1_0: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

Verdicts and main figures, from the run's log:

.. code-block:: text

   == check-xprop
   == check-slvt
   FIGURE slvt_share_pct 13.1
   == check-clocks
   FIGURE clock_insertion_ps_clk_ss 249.7
   == check-m7
   == check-abutment
   == check-views
   FIGURE views_port_difference_ps_ss 6.6
   FIGURE views_port_difference_ps_tt 5.1
   FIGURE views_port_difference_ps_ff 4.5
   == check-scan
   FIGURE scan_flops_shifted 7100
   == check-spread
   == check-timing-excerpts
   == check-abstract
   FIGURE m7_tracks_free 1836
   == array-route
   FIGURE array_routed_nets 0
   FAIL detailed routing stopped: DRT-0073
   == ring-hop
   FIGURE ring_hop_hold_slack_ps_ff 75.7
   == flat-array
   FIGURE ring_hop_hold_slack_ps_ff 75.7
   == check-floorplan
   == check-grid
   FIGURE grid_pins_checked 884
   FIGURE grid_pins_off_grid 465
   FIGURE grid_m9_straps_off_track 22
   FAIL copy 1: 155 M5 pins 0.030 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12], qz_data[13], ...
   FAIL copy 2: 155 M5 pins 0.012 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12], qz_data[13], ...
   FAIL copy 3: 155 M5 pins 0.042 um off the M5 tracks (x = 0.012 + k x 0.048 um from the array's origin): clk, qz_data[0], qz_data[10], qz_data[11], qz_data[12], qz_data[13], ...
   FAIL 34 M8 straps short of a side edge: VDD y 10.000-11.600 x 2.160-129.438, VDD y 21.520-23.120 x 2.160-129.438, VDD y 33.040-34.640 x 2.160-129.438, VDD y 44.560-46.160 x 2.160-129.438, VDD y 56.080
   FAIL seam 1, copy 0 to copy 1: 34 M8 straps without a strap of the same net and span across it
   FAIL seam 2, copy 1 to copy 2: 34 M8 straps without a strap of the same net and span across it
   FAIL seam 3, copy 2 to copy 3: 34 M8 straps without a strap of the same net and span across it
   FAIL VDD M9 straps do not repeat across the seams: 11.520 um inside a copy, 16.398 um from the last strap of a copy to the first of the next (131.598 um is not a whole number of 11.520 um)
   FAIL VSS M9 straps do not repeat across the seams: 11.520 um inside a copy, 16.398 um from the last strap of a copy to the first of the next (131.598 um is not a whole number of 11.520 um)
   FAIL 11 VDD M9 straps 0.044 um off the M9 tracks (x = 0.116 + k x 0.080 um from the die's origin): centres at x 10.800, 22.320, 33.840, 45.360, 56.880, 68.400, ...
   FAIL 11 VSS M9 straps 0.044 um off the M9 tracks (x = 0.116 + k x 0.080 um from the die's origin): centres at x 5.040, 16.560, 28.080, 39.600, 51.120, 62.640, ...
   FAIL M7 landings of copy 1 sit 0.014 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   FAIL M7 landings of copy 2 sit 0.028 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   FAIL M7 landings of copy 3 sit 0.042 um further along the M7 tracks than those of copy 0 (pitch 0.064 um)
   checks failed: array-route check-grid

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run, each equal
to run r10's:

.. code-block:: text

   8804b0f3288d0246cb00cfcf20b9cacf27f90bb0d2b84389675606de8d86cde4  trellis_optimizer.gds
   d0e5e7f4f7179cbe13c93cdacc9c85614e2272f866f915238ab179f6626d9809  trellis_optimizer.lef
   eb59b82f6e571adff5ddf921a0982820a2327e3e560fc50581917b8e50c323d4  trellis_optimizer.pins
   1062208ad19fa46b629668d295ec9e6ad8ebe45c64fb65a27787518a89394c20  trellis_optimizer_ff.lib
   c3a2a2390c8ad18beafde253c2a404f3da0e9225a263f9079395dad598e7390e  trellis_optimizer_ff_early.lib
   56a9ad17158e0aa3d9710170ff02221b191aa9094c5c74c13d3f3455dd7e6fb6  trellis_optimizer_ss.lib
   8e00f6441ed4b93310aff8a1642c47aa571b9d788c3a6b2b73f5b32541f40e43  trellis_optimizer_ss_early.lib
   0464e0fe94fa4fe7d0f7b08b303df9cf3797aac894da0c1fb5b009b5b5f55093  trellis_optimizer_tt.lib
   9eff230bd3eb93ea0b8ccced42be8466a832cc9ace665b498b67d6cf30ae379f  trellis_optimizer_tt_early.lib
   2ed6deb7e2c9e78c49014801f8e8c3ad5ca63b696a1956442eacdf12230ea713  trellis_optimizer.v
   1d3e7eeee0640f58db56a590ec59b806abd9bffa98b5776fdc19076b1d5b1ebf  trellis_optimizer.def
   05419dac46bc8efa347ae34c1977bab2919317409ad614cf8e19eb4427aaa886  trellis_optimizer_ff.spef
   c68bd50fc2b6c4a1dea7efe747f42fb21849b15d8795f5f27d65fbda81dd4e73  trellis_optimizer_ss.spef
   bdc695ac7aac354a57b84d461b4cfb129ae2814445e6cc6405f2ffa0973ea2dd  trellis_optimizer_tt.spef
   51fc219de488d9b7f9d6a48f08c32ad5b806c82db5390eef01748c03d04bb25c  trellis_optimizer_func_ff.sdc
   dd847c7f476c04a480a30280c415275330d90aae13a6d4fecc973cb3dfa20889  trellis_optimizer_func_ss.sdc
   57e63aeacc76ccbde4273a6f4392d17102b81c8d67658f209a490d0491159ed7  trellis_optimizer_func_tt.sdc
   4a27fe0abe263795a232bcbb3137aab60b2233d7bf33d6b9ae55108b97c55c4d  trellis_optimizer_shift_ff.sdc
   9fed1eb397b7fe0eee653873e35eaeb41a4345118cbe2a633ac9672a5fb7ff7d  trellis_optimizer_shift_ss.sdc
   512a19e34f5df1761c0b5e8b5834885894d5b24f4b544208d3d3288f4296b759  trellis_optimizer_shift_tt.sdc

Not checked
-----------

- The self-tests of the own checks were not run on this build.
- As in every run, the macros are timed from typical-only views, and the
  DRC deck ran on a draw of the die's windows.
