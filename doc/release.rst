Release 1.0
===========

Release 1.0 of ``osu_xc`` is the commit tagged ``v1.0``. Its RTL, bench, constraints, flow, sign-off configuration and project checks are those of commit 47f9756, which run close-1 built with ``make signoff`` from a clean clone (runs/close_1.rst); the commits after 47f9756 up to the tag change documents, run records and the README only. Every figure below is from close-1.

Verdict
-------

The block is not signed off. Sign-off's last line in close-1:

.. code-block:: text

   SIGNOFF FAIL osu_xc (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Of the project's checks that ``make signoff`` runs, ``check-xprop``, ``check-slvt``, ``check-lane-sheet`` (129.4 ps against 450), ``check-utilization``, ``check-scan`` (16 of 16 chains) and ``check-ir`` (1.50% against 3%) passed, and ``check-clocks`` failed (``core_clk`` 393.1 ps against 350, skew 86.6 ps against 80). On close-1's views, ``make check-views`` and ``make views-compare`` passed (largest difference between the models and the block 0.9 ps without derates), and ``make check-views-cases`` saw each bad LEF input fail.

Views and documents
-------------------

``make views`` builds every view from the final database of the build folder, into views/ under it; no view is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS; the kit ships no layout for the four SRAM macro masters, which stand as empty cells
     - osu_xc.gds
   * - netlist without fill and tap cells, and with them
     - osu_xc.v, osu_xc_physical.v
   * - parasitics of the final layout
     - osu_xc.spef
   * - constraints of ``func`` and ``shift``, standing alone
     - osu_xc_func.sdc, osu_xc_shift.sdc
   * - abstract
     - osu_xc.lef
   * - timing models at SS and FF, one session a corner
     - osu_xc_ss.lib, osu_xc_ff.lib
   * - clock arrivals at the registers
     - osu_xc_clocks.rpt

Documents: doc/integration.rst (pins, clocks, port budgets, resets and the mapper's duty on ``core_rst_n``, feed points, macros, views and models), doc/lane_timing.rst (the lane timing sheet, generated from close-1), doc/interface.rst, doc/plan.rst, doc/design_review.rst, doc/verification.rst, doc/flow.rst, doc/checks.rst and runs/runs.rst.

Open items
----------

- Clock-pin slew at TT: 75.9 ps against 60 at one register (``g_port[0].u_egress_port.read_data[82]_reg``), on a leaf net with 113.6 um of wire. First seen in close-1.
- ``core_clk`` insertion 393.1 ps against 350 (bank 3's clock pin) and skew 86.6 ps against 80 (``check-clocks``).
- Setup at SS: -15.1 ps at two endpoints, the write data of banks 10 and 11 from lane 0's writer; hold buffers of the ECO stage sit on those paths.
- Slew: 72 pins at SS over 320 ps (20 at TT, 19 at FF), select pins of the bank write-data muxes.
- IR drop: sign-off reads 7.5% (VDD) and 9.0% (VSS) because it counts each macro's placeholder Liberty power and the specification's estimate together ('tool:' row); ``check-ir``, with the estimates alone, stands in.
- The bench run ``unmapped_runts`` fails: the design counts short runts with unmapped labels under ``runt`` against the interface note's cause order. It is outside sign-off's list.

Known weaknesses
----------------

- Surviving mutants: 2 of sign-off's 30 and 1 of its 20 in control logic (late-start rounding of the departure scheduler, writer urgency, ``load_start`` of lane 0); doc/verification.rst gives why no test from the interface note can catch them.
- The first stages of the 60 synchronizers stay outside the scan chains, so scan does not test them.
- The SRAM macros have typical-only timing and power from the kit, derated by 10% at both corners; every macro path and the macros' 131.3 mW of the workload's 169.2 mW are estimates.
- Cell count: 64,931 cells after synthesis and 73,615 routed against the plan's 48,000 (staging depth 6; depth 4 lost frames).
- The Liberty models carry one clock-to-output arc each, from the late arrival, so they are not safe for hold at the egress pins; the chip must use the ``func`` SDC's minimum output delay there (doc/integration.rst).
- The LEF's obstructions stop 0.48 um below the die's top edge, and ``make check-views`` looks only at the core.
- The ECO stage's hold repair can put buffers on setup paths, and repairs neither slew nor clock nets.
