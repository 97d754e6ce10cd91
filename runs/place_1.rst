First placement
===============

Run place-1 took the RTL of commit fec5ba2 with the flow of commit ac15818 through synthesis, floorplan, scan swap, global placement and detailed placement with repair (``make place THREADS=8``, 15 minutes in all). It decided that the RTL needs no further timing change before the clock tree.

Figures
-------

From build/flow/place.rpt and flow/report_paths.tcl on place.odb, at SS in ``func``, ideal clocks, wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - worst setup slack
     - -16.5 ps
     - +10.3 ps
   * - total negative slack
     - -455.7 ps
     - 0
   * - standard cells (taps aside)
     - 56,886 with taps
     - 57,767
   * - utilization
     - \-
     - 50.0%
   * - LVT, RVT, SLVT
     - \-
     - 32.8%, 57.7%, 9.5%
   * - slew, capacitance, fanout violations
     - \-
     - 0, 0, 0

``signoff run --early`` passed on both databases (lock, placement, constrained, sdc, exceptions; 28,991 timed endpoints, 8 exceptions covering 172 endpoints).

Worst paths
-----------

::

  max_delay/setup group core_clk
  Endpoint                                                        Required  Actual   Slack
  g_lane[3].u_frame_writer.head_bank_q[0]_reg/D (SDFHx1)             940.41  930.10   10.31 (MET)
  g_lane[3].u_frame_writer.head_bank_q[2]_reg/D (SDFHx1)             940.84  929.92   10.92 (MET)
  g_lane[3].u_frame_writer.head_bank_q[3]_reg/D (SDFHx1)             941.09  929.71   11.38 (MET)
  g_lane[0].u_frame_writer.head_bank_q[3]_reg/D (SDFHx1)             942.16  929.61   12.55 (MET)
  u_frame_memory.g_bank[1].u_bank.u_ram.u_macro/wd_in[127]           920.00  895.98   24.02 (MET)
  g_lane[1].u_frame_writer.head_slot_q[3]_reg/D (SDFHx1)             931.99  907.55   24.44 (MET)

The bank grant loop is the critical path. It starts at a writer's head registers (the bank that its next word needs), passes the bank decode, the reader-first arbiter and the writer choice of one bank, and returns as a grant to another writer, which then advances its head registers in the same cycle.

::

  Startpoint: g_lane[0].u_frame_writer.head_bank_q[3]_reg
  Endpoint: g_lane[3].u_frame_writer.head_bank_q[0]_reg
   113.2  113.2 ^ g_lane[0].u_frame_writer.head_bank_q[3]_reg/QN (SDFHx1_ASAP7_75t_L)
   ...    (16 cells: bank decode, arbiter, grant, head update)
    26.4  925.9 ^ place13993/Y (BUFx6f_ASAP7_75t_L)
     4.2  930.1 ^ g_lane[3].u_frame_writer.head_bank_q[0]_reg/D (SDFHx1_ASAP7_75t_L)
   -30.0  970.0   clock uncertainty
   -29.6  940.4   library setup time
          10.3    slack (MET)

The bank read path is not critical. It runs from a bank macro's read data, through the read crossbar, to the egress buffer's write register.

::

  Startpoint: u_frame_memory.g_bank[6].u_bank.u_ram.u_macro
  Endpoint: g_port[2].u_egress_port.buffer_write_data[15]_reg
   239.8  239.8 v u_frame_memory.g_bank[6].u_bank.u_ram.u_macro/rd_out[15] (fakeram_256x128)
   169.1  455.7 v _56954_/Y (AO222x2_ASAP7_75t_R)
    27.2  692.1 v g_port[2].u_egress_port.buffer_write_data[15]_reg/D (SDFHx1_ASAP7_75t_L)
          250.3   slack (MET)

The macro's clock-to-output comes from its typical-only Liberty with the 10% derate, so the read path's figure is an estimate.

Not judged here
---------------

Clock trees, hold, the fast corner and mode ``shift`` are not in this run. With the tree, the grant loop also gets the clock skew between writers and banks, which the tree's 80 ps skew target must allow for.
