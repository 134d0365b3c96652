Release 1.1 rebuilt at release 1.2
==================================

``make signoff OUTLINE=1_1 SIGNOFF_ARGS=-v`` ran in a fresh clone of commit
``2e142eb``, release 1.2's commit, with the locked limits beside it and an
empty build folder. It rebuilt the 1.1 outline from synthesis to GDS and
the hand-off views, ran the whole sign-off and then every own check, and
took 45 min 19 s on four threads a step.

It started side by side with the first attempts of runs r15 and r17 in the
same checkout. Three whole runs at once needed more than the machine's
47 GB, and the kernel's out-of-memory killer stopped the sign-off processes
of the 1.2 and 1.0 runs. This run was not touched and is complete. Runs r15
and r17 were then started again from empty build folders, two at a time.

Sign-off gave SIGNOFF PASS. The lock check found the four locked files
equal, the goals held the 1.1 die area (25,964 um2), the record check held
every main figure within 2% of the rows that r11 recorded, and the rebuilt
check found every committed view in handoff/1_1 equal to the one just
built. Every view that the run built has the SHA-256 of release 1.1's run
r12, so the changes of release 1.2 to the shared floorplan and power
scripts did not reach this outline.

Every own check passed but the floorplan check, which fails on the
outline's aspect, as finding G4 states of the 1.1 outline. ``make signoff``
therefore exits non-zero after SIGNOFF PASS. The floorplan check's
placement stage did not run, since its rule stops after the failing
floorplan stage.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: trellis_optimizer-1_1 (block, asap7); logs in build/1_1/signoff/trellis_optimizer-1_1
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  crossings    10 of 10 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  macros       19 of 19 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  electrical   13 of 13 items passed, 521 s
   PASS  parasitics   3 of 3 items passed, 526 s
   PASS  corners      11 of 11 items passed, 528 s
   PASS  slack        36 of 36 items passed, 529 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  gatesim      24 of 24 items passed, 733 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  power        4 of 4 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 813 s
   PASS  constrained  19 of 19 items passed, 859 s
   PASS  clocks       16 of 16 items passed, 859 s
   PASS  exceptions   3 of 3 items passed, 859 s
   PASS  sdc          21 of 21 items passed, 859 s
   PASS  ir           2 of 2 items passed, 861 s
   PASS  rtl          7 of 7 items passed, 900 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
           pass bench_lane_block_cycles: 18 (at most 18)
           pass bench_group_latency_cycles: 49 (at most 53)
           pass die_area_um2/min: 25964 (at least 25964)
           pass die_area_um2/max: 25964 (at most 25964)
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_optimizer-1_1: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

Verdicts and main figures, from the run's log:

.. code-block:: text

   == check-xprop
   == check-slvt
   FIGURE slvt_share_pct 21.1
   == check-clocks
   FIGURE clock_insertion_ps_clk_ss 243.1
   FIGURE clock_skew_ps_clk_ss 18.5
   == check-m7
   == check-abutment
   == check-views
   FIGURE views_port_difference_ps_ss 5.7
   FIGURE views_port_difference_ps_tt 5.3
   FIGURE views_port_difference_ps_ff 6.2
   == check-scan
   FIGURE scan_flops_shifted 7136
   == check-spread
   == check-timing-excerpts
   == check-abstract
   FIGURE m7_tracks_free 1805
   == array-route
   FIGURE array_m7_free_tracks_copy1 1805 of 2025
   == ring-hop
   FIGURE ring_hop_hold_slack_ps_ff 69.2
   == flat-array
   FIGURE ring_hop_hold_slack_ps_ff 69.2
   == check-floorplan
   FAIL die 129.600 x 200.340 um, aspect 1.5458, height +5.940 um off 1.5 x width (within a row, 0.27 um)
   == check-grid
   FIGURE grid_pins_checked 884
   FIGURE grid_pins_off_grid 0
   FIGURE grid_m9_straps_off_track 0
   FIGURE grid_m7_landings_off_track 0
   == check-spares
   FIGURE spare_unit_distance_um_max 3.886
   checks failed: check-floorplan

Built views
-----------

SHA-256 of every view that ``make handoff`` built in this run, each equal
to run r12's:

.. code-block:: text

   c80e3d3f4467da475827680de1ff46b5a15265f61bf08d28fca77f135fb6d042  trellis_optimizer.gds
   7c45ddbe92e2c9831dfe9c73d4932e6f3c88c436ccd84271ccf29ef4b74afc4e  trellis_optimizer.lef
   3afd39d5c66b4971a18d561ccf217db9030d385419cbecd73f47ab5571523850  trellis_optimizer.pins
   785ece3232c12e0134adb17fac2834f3186d17767b582d72a7a9a880e64a9105  trellis_optimizer_ff.lib
   32d8335d45b4af4531532ccb763b9bbdf00d054dd366ef5366e05556646ae9db  trellis_optimizer_ff_early.lib
   e71a9c9eb83a5eed9d6c7636891deabcf6864c992521144c60f08a0346e16742  trellis_optimizer_ss.lib
   496bd16df9b03d39ad60344d6da6467edcd24978d81f83364d47c556ff1f617b  trellis_optimizer_ss_early.lib
   4de154fb052f6a5482dfb6eb1a4be9e7836f88f1e9786ab6d4146958057ab88a  trellis_optimizer_tt.lib
   73eb4516c95d17af01a9d52475a9363d8c09b077ab0bc9594c40634d0112520b  trellis_optimizer_tt_early.lib
   3ddae7a93bdef7d566e64ea42e8d25796e4589221cbee7b2ad9328dde8f06b67  trellis_optimizer.v
   f33dc5eb78c9a48656fbc18f44bcf2b7bfc03a6e22c683d42903b17afa3684a7  trellis_optimizer.def
   1c232e8776ef2689c4363f0729802cd56afc68153269471a7201f2111f34a513  trellis_optimizer_ff.spef
   519fc69569d1c913dc2d088edf2ddadde585b78b9a16c778db176399eb8a146e  trellis_optimizer_ss.spef
   17869fee140e4e343a2900bb021184b065f44752b931b16daa0ab610974d9961  trellis_optimizer_tt.spef
   5b0427bd3f3d87245d5f2f55eb02e15622cb1a8cfae15ae9677c86e11565fe3a  trellis_optimizer_func_ff.sdc
   cccf6dd2950281651ea3acfbff79bb3181154e2ec879f45e821566ab744d66ea  trellis_optimizer_func_ss.sdc
   c1a26440f00e2398a486fb1e326059f68714486cbc6636ac521fef0cbc80d682  trellis_optimizer_func_tt.sdc
   b1f3a35fbb8cd5997a02d8dee098dba0cad0a82e38130dc62d2efad5056bac40  trellis_optimizer_shift_ff.sdc
   db606034aab0d215a25a49a767403ab973ecdb5f80e82ffe6fee8b99a82dcc86  trellis_optimizer_shift_ss.sdc
   310d340e246ddc60806188519f493e0998f98c02b51abfe66f6ab8df32d86069  trellis_optimizer_shift_tt.sdc

Not checked
-----------

- The self-tests of the own checks were not run on this build.
- As in every run, the macros are timed from typical-only views, and the
  DRC deck ran on a draw of the die's windows.
