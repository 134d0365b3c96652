Release 1.5 trial rebuilt for the gates' enables
================================================

The trial r28 was rebuilt with ``make RELEASE=1_5 groute`` at its own
commit ``5c09a31``, in a clean checkout with an empty build folder, on four
threads a step. It took 80 s from the patched copy to the global route. Its
class table after the repair equals r28's, line for line:

.. code-block:: text

   Path classes on the global route after repair (setup, ends within 2000 ps)
   class                   ends failing     tns_ps  worst_ps
   acs                     1236       0        0.0      17.3
   macro_gate_enables         5       0        0.0     263.3
   other                   3765       0        0.0     118.7
   SLVT on the global route: 19096 of 65530 cells (29.1%), cap 35% is 22935

On that database, ``make RELEASE=1_5 gate-enables`` (scripts/gate_enables.tcl
as of this job, with ``LAYOUT_DIR`` pointing at the rebuilt trial) routed it
again with the global route stage's adjustments and reported the worst setup
path at SS into each of the seven macro clock gates' enables. The lines are
in runs/r28_trial_1_5.rst. Every enable starts at a register on ``clk``,
and the slack runs from 262.7 ps to 480.5 ps. The worst, 263.3 ps into the
group buffer's read gate, equals the class table's, so the report and the
stage time the same paths. The two enables that r28's table left out are the
rate table's (480.5 ps and 377.3 ps). The class pattern matched only gates
under ``u_ram``, which is now widened to ``u_ram_high`` and ``u_ram_low``.

The same report on release 1.5's global route (the build that run r37
rebuilt) gives 300.7 ps to 456.6 ps:

.. code-block:: text

   Enable u_group_buffer.u_ram.u_read_clock_gate.u_icg/ENA: start u_stream_input.open_q$_DFFE_PP_/QN (clk), setup slack 329.3 ps
   Enable u_group_buffer.u_ram.u_write_clock_gate.u_icg/ENA: start u_stream_input.beat_first_q$_DFF_P_/QN (clk), setup slack 407.5 ps
   Enable u_probability_store.u_ram.u_clock_gate.u_icg/ENA: start u_rst_core_sync.sync_q$_DFF_P_/QN (clk), setup slack 300.7 ps
   Enable u_rate_table.u_ram_high.u_clock_gate.u_icg/ENA: start u_rate_builder.state_q[2]$_DFFE_PP_/QN (clk), setup slack 456.6 ps
   Enable u_rate_table.u_ram_low.u_clock_gate.u_icg/ENA: start u_rate_builder.state_q[2]$_DFFE_PP_/QN (clk), setup slack 453.7 ps
   Enable u_survivor_store.gen_bank\[0\].u_ram.u_clock_gate.u_icg/ENA: start gen_lane[0].u_lane.u_acs.surv_valid$_DFF_P_/QN (clk), setup slack 436.5 ps
   Enable u_survivor_store.gen_bank\[1\].u_ram.u_clock_gate.u_icg/ENA: start gen_lane[0].u_lane.u_acs.surv_valid$_DFF_P_/QN (clk), setup slack 410.0 ps

These are the flow's estimates on typical-only macro views. Sign-off times
the enables in its slack check's gating items on the routed layout.
