Sign-off on route-1
===================

Run so-1 was the first full ``signoff run signoff/osu_xc.toml`` (signoff 1.6d, six cores), on the layout of run route-1 (RTL of commit 416734e, configuration of commit c62cfd1), in a separate checkout with copies of final.odb, final.gds and synth.v. There was no lock beside that checkout, so the lock comparison was not applicable. It decided the power grid and feed points of the next run (runs/power_grid_2.rst) and that the routing, DRC and LVS checks pass on this flow's layout.

The tool's lines, notes left out:

.. code-block:: text

   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  bench        17 of 17 items passed, 101 s
   PASS  design       14 of 14 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    5 of 5 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  lvs          7 of 7 items passed, 592 s
   PASS  placement    4 of 4 items passed, 745 s
   PASS  grid         7 of 7 items passed, 817 s
   PASS  gatesim      18 of 18 items passed, 1001 s
   OPEN  electrical   11 of 13 items passed, 1068 s
           fail slew/func/SS: 23 pins over; worst u_queue_manager.free_slot_q[53]_reg/SI 0.3859 ns (at most 0.32)
           fail slew/shift/SS: 23 pins over; worst u_queue_manager.free_slot_q[53]_reg/SI 0.3859 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1070 s
   PASS  corners      11 of 11 items passed, 1074 s
   OPEN  slack        35 of 39 items passed, 1074 s
           fail setup/func/SS: -0.045965 ns (at least 0), clear_busy_reg/QN to u_label_table.u_ram.u_macro/addr_in[6]; 146 of 28353 endpoints miss
           fail hold/func/FF: -0.002387 ns (at least 0), g_lane[3].u_lane_receiver.capture_data[49]_reg/QN to g_lane[3].u_lane_receiver.u_fifo_ram_hi.u_macro/wdata_in[3]; 4 of 28293 endpoints miss
           fail hold/shift/FF: -0.019076 ns (at least 0), g_lane[0].u_lane_receiver.g_write_pointer_sync[2].u_sync.data_in_reg/QN to g_lane[0].u_lane_receiver.g_write_pointer_sync[2].u_sync.meta_q_reg/D; 28 of 28344 endpoints miss
           fail output_hold/shift/FF: -0.017754 ns (at least 0), g_lane[3].u_lane_receiver.capture_data[38]_reg/QN to scan_out[3]; 2 of 312 endpoints miss
   PASS  power        7 of 7 items passed, 1225 s
   PASS  macros       19 of 19 items passed, 1832 s
   PASS  exceptions   3 of 3 items passed, 1960 s
   PASS  clocks       22 of 22 items passed, 1961 s
   PASS  constrained  19 of 19 items passed, 1961 s
   PASS  sdc          27 of 27 items passed, 1963 s
   FAIL  ir           0 of 2 items passed, 2116 s
           fail drop/VDD: 17.829 % (at most 3), 125 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 109.344)
           fail drop/VSS: 19.339 % (at most 3), 135 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 108.576)
   PASS  rtl          6 of 6 items passed, 2288 s
   PASS  routing      6 of 6 items passed, 2516 s
   PASS  mutants      2 of 2 items passed, 2565 s
   PASS  drc          3 of 3 items passed, 2607 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 129 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for osu_xc: run once with --record, and commit it
   figures: ... synth_cells=63632 die_area_um2=60948 core_area_um2=58765 cell_area_um2=10799 wire_length_um=9.0874e+05 power_mw=167.53 period_ns=1 setup_slack_ns=-0.045965 hold_slack_ns=-0.019076 ...
   SIGNOFF FAIL osu_xc (not signed off): 25 passed; failed: ir, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels

Diagnosis and what followed:

- ir: the drop of 17.8% and 19.3% comes from 168 mW, of which 87 mW is the macros' Liberty power and 44 mW the limits' ``power.macro_mw``, which sign-off adds on top. runs/power_grid_2.rst has the analysis and the grid change.
- slack and electrical: the misses that signoff/pending listed for route-1, with the same figures as the flow's own extraction. The next run adds the ECO stage after detailed routing.
- record: the run was made without ``--record``. ``make signoff`` now records its run in runs/signoff.csv.
