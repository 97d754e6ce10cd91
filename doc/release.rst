Releases
========

Release 1.1
-----------

Release 1.1 of ``osu_xc`` is the commit tagged ``v1.1``. Its RTL, bench, constraints, flow, sign-off configuration and project checks are those of commit 28092be, which run close-2 built with ``make signoff`` from a clean clone (runs/close_2.rst); the commits after 28092be up to the tag change documents, run records, the README and the text of the slew row in signoff/pending only. Every figure in this section is from close-2.

Against release 1.0 the RTL, bench and constraints are unchanged. The flow changed in the clock tree stage (far registers move to a nearer leaf; macro clock buffers choose their parent by arrival and distance), the global-route stage (slew repaired to a 30% margin, twice), the ECO stage (incremental route allows congestion; a retry when the router finds a pin without an access point), a new threshold-voltage stage after it (SL swaps for setup and for slew drivers, wires kept), and the views stage (LEF obstructions over the whole die).

Verdict
~~~~~~~

The block is not signed off. Sign-off's last line in close-2:

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Of the project's checks that ``make signoff`` runs: ``check-xprop`` (0 unknown cycles of 790), ``check-slvt`` (9.39%), ``check-clocks`` (``core_clk`` 345.9 ps against 350, skew 59.0 ps against 80; lanes 139.6 to 143.9 ps and 5.8 to 10.1 ps), ``check-lane-sheet`` (128.3 ps against 450), ``check-utilization`` (48.26% at the floorplan), ``check-scan`` (16 of 16 chains, 13,167 registers) and ``check-ir`` (1.42% VDD, 1.56% VSS against 3%) all passed, and ``make signoff`` ended with status 0. On close-2's views, ``make check-views`` and ``make views-compare`` passed (largest difference between the models and the block 0.8 ps without derates), and ``make check-views-cases`` saw each of its five bad LEF inputs fail.

Views and documents
~~~~~~~~~~~~~~~~~~~

As for release 1.0 below; the LEF's obstructions now cover the whole die. doc/integration.rst and doc/lane_timing.rst are from close-2.

Open items
~~~~~~~~~~

- Slew: 8 pins at SS over 320 ps (worst 322.8 ps), select pins of the bank write-data muxes; none at TT or FF. Missed after three recorded attempts (pending row).
- IR drop: sign-off reads 7.5% (VDD) and 9.0% (VSS) because it counts each macro's placeholder Liberty power and the specification's estimate together ('tool:' row); ``check-ir``, with the estimates alone, stands in.
- The bench run ``unmapped_runts`` fails: short runts with unmapped labels are counted under ``runt`` against the interface note's cause order. It is outside sign-off's list.

Known weaknesses
~~~~~~~~~~~~~~~~

- Surviving mutants: 2 of sign-off's 30 and 1 of its 20 in control logic, as in release 1.0 (doc/verification.rst).
- The first stages of the 60 synchronizers stay outside the scan chains.
- The SRAM macros have typical-only timing and power from the kit, derated by 10% at both corners; every macro path and the macros' share of the workload's 169.2 mW are estimates.
- Cell count: 64,931 cells after synthesis and 73,456 routed against the plan's 48,000.
- The Liberty models carry one clock-to-output arc each, from the late arrival, so they are not safe for hold at the egress pins (doc/integration.rst).
- Thin margins: setup +1.3 ps at SS, ``core_clk`` insertion 345.9 ps against 350, hold +2.8 ps at FF; the global-route estimate of setup was 25 ps optimistic against extraction.
- The bank macros' clock pins see up to 63.2 ps of slew at TT (bank 2); sign-off judges register clock pins only.
- The ECO stage repairs no slew and no clock net, and its router needed three attempts in close-2 (pins without an access point on the scan enable tree).

Release 1.0
-----------

Release 1.0 of ``osu_xc`` is the commit tagged ``v1.0``. Its RTL, bench, constraints, flow, sign-off configuration and project checks are those of commit 47f9756, which run close-1 built with ``make signoff`` from a clean clone (runs/close_1.rst); the commits after 47f9756 up to the tag change documents, run records and the README only. Every figure in this section is from close-1.

Verdict
~~~~~~~

The block is not signed off. Sign-off's last line in close-1:

.. code-block:: text

   SIGNOFF FAIL osu_xc (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Of the project's checks that ``make signoff`` runs, ``check-xprop``, ``check-slvt``, ``check-lane-sheet`` (129.4 ps against 450), ``check-utilization``, ``check-scan`` (16 of 16 chains) and ``check-ir`` (1.50% against 3%) passed, and ``check-clocks`` failed (``core_clk`` 393.1 ps against 350, skew 86.6 ps against 80). On close-1's views, ``make check-views`` and ``make views-compare`` passed (largest difference between the models and the block 0.9 ps without derates), and ``make check-views-cases`` saw each bad LEF input fail.

Views and documents
~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

- Clock-pin slew at TT: 75.9 ps against 60 at one register (``g_port[0].u_egress_port.read_data[82]_reg``), on a leaf net with 113.6 um of wire. First seen in close-1.
- ``core_clk`` insertion 393.1 ps against 350 (bank 3's clock pin) and skew 86.6 ps against 80 (``check-clocks``).
- Setup at SS: -15.1 ps at two endpoints, the write data of banks 10 and 11 from lane 0's writer; hold buffers of the ECO stage sit on those paths.
- Slew: 72 pins at SS over 320 ps (20 at TT, 19 at FF), select pins of the bank write-data muxes.
- IR drop: sign-off reads 7.5% (VDD) and 9.0% (VSS) because it counts each macro's placeholder Liberty power and the specification's estimate together ('tool:' row); ``check-ir``, with the estimates alone, stands in.
- The bench run ``unmapped_runts`` fails: the design counts short runts with unmapped labels under ``runt`` against the interface note's cause order. It is outside sign-off's list.

Known weaknesses
~~~~~~~~~~~~~~~~

- Surviving mutants: 2 of sign-off's 30 and 1 of its 20 in control logic (late-start rounding of the departure scheduler, writer urgency, ``load_start`` of lane 0); doc/verification.rst gives why no test from the interface note can catch them.
- The first stages of the 60 synchronizers stay outside the scan chains, so scan does not test them.
- The SRAM macros have typical-only timing and power from the kit, derated by 10% at both corners; every macro path and the macros' 131.3 mW of the workload's 169.2 mW are estimates.
- Cell count: 64,931 cells after synthesis and 73,615 routed against the plan's 48,000 (staging depth 6; depth 4 lost frames).
- The Liberty models carry one clock-to-output arc each, from the late arrival, so they are not safe for hold at the egress pins; the chip must use the ``func`` SDC's minimum output delay there (doc/integration.rst).
- The LEF's obstructions stop 0.48 um below the die's top edge, and ``make check-views`` looks only at the core.
- The ECO stage's hold repair can put buffers on setup paths, and repairs neither slew nor clock nets.
