Releases
========

Release 1.4
-----------

Release 1.4 of ``osu_xc`` is the commit tagged ``v1.4``. Its RTL, bench, constraints, flow, sign-off configuration and project checks are those of commit f0a473f, which run close-13 built with ``make signoff THREADS=12`` in a fresh clone with an empty build folder, not moved while it ran (runs/close_13.rst); the commits after f0a473f up to the tag change documents, run records (runs/signoff.csv among them), the figures quoted in the IR row's reason in signoff/pending, the README, the lane timing sheet and the layout picture only. Every figure in this section is from close-13 unless it names another run.

What changed against 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a new implementation of repaired RTL, not an ECO on release 1.3's layout: the change reaches the word-0 decision of all four writers, whose next-state logic covers most of their registers, and adds paths between the lanes (runs/slot_lending_1.rst).

- Slot lending (review rows W7 and W8): a writer that meets word 0 of a data frame with no slot takes, in the same cycle, a slot that another writer holds without a frame, through ``slot_lender``. Each writer offers its spare and its frame slot, also at its own word 0 where its frame leaves one, and a writer that has had no slot since its reset borrows only from a dry free list until it has seen the list dry. The recall of release 1.3 is removed, and the interface note's rule is back: a frame is refused under ``no_slot`` only when every slot holds a frame, apart from the window after a reset.
- Bench: runs ``dropping_lanes``, ``caps_full`` and ``lanes_in_turn`` in the twelfth entry; they fail on release 1.3's RTL at staging depths 6 and 8 and pass on release 1.4 (256 frames accepted and 4 under ``no_slot`` with lanes dropping beside; 64 on port 3 with the other ports full; 6 accepted and 14 under ``no_slot`` for lanes taking turns). The reference model no longer allows four slots held ahead. Fault ``w7_no_slot_recall`` now makes the lender never grant, and every slot run catches it.
- Slot-ownership model: the borrow and its three rules, each with a variant that takes it out; the bounce run of W8 passes.
- Flow: a register with no leaf of its tree within reach gets a leaf buffer of its own in the clock tree stage, and global routing keeps no M6 tracks back.

Verdict
~~~~~~~

Sign-off's last line in close-13 (signoff 1.6d):

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

The open item is the IR row, whose reason starts with 'tool:' (7.54% VDD and 8.97% VSS, tried again with signoff 1.6d). Only SIGNOFF PASS counts as signed off, so release 1.4 is not signed off; every other check passed, ``electrical`` and ``clocks`` at every corner in both modes, and the bench with the three new runs, coverage, mutants and the nine faults. The project's checks that ``make signoff`` runs all passed: ``check-xprop`` (0 unknown cycles of 790, on the RTL), ``check-slvt`` (12.90% of 79,135 cells), ``check-clocks`` (``core_clk`` 338.7 ps against 350, skew 57.7 ps against 80, macro clock pins at most 17.6 ps at TT; lanes 135.7 to 146.7 ps and 3.4 to 8.8 ps), ``check-lane-sheet`` (129.5 ps against 450), ``check-utilization`` (49.24% at the floorplan), ``check-scan`` (16 of 16 chains, 13,984 registers) and ``check-ir`` (1.43% VDD, 1.71% VSS against 3%). On close-13's views, ``make check-views`` and ``make views-compare`` passed (largest difference 0.9 ps for the setup models and 0.0 ps for the hold models, without derates), and ``make views-compare-cases`` saw each of its four bad inputs fail.

CI (``bash .ci/run``) passed on commit f0a473f from a clean clone with an empty HOME (run ci-21, 11.2 minutes), and on 3fc3a26, which adds close-13's records (run ci-22, 10.7 minutes).

Figures: setup +0.270 ps at SS, +169.5 ps at TT, +204.8 ps at FF; hold +17.8, +11.0 and +5.0 ps at SS, TT and FF in both modes; worst slew 308 ps at SS against 320; register clock-pin slew 23.0 ps at TT; 0 router markers, 963,451 um of signal wire and 1,005,374 vias; workload power 171.5 mW at TT; 69,464 cells after synthesis (62,623 without buffers and ties, against the size check's 72,000) and 79,135 routed.

Views and documents
~~~~~~~~~~~~~~~~~~~

As for release 1.2. doc/integration.rst and doc/lane_timing.rst give close-13's clock arrivals, model comparison and lane sheet.

Open items
~~~~~~~~~~

- IR drop: sign-off reads 7.54% (VDD) and 8.97% (VSS) because it adds the specification's estimate of each macro to the kit's placeholder Liberty power ('tool:' row); ``check-ir``, with the estimates alone, stands in at 1.43% and 1.71%.
- Slot model: its two runs with late grants (``late_grant``, ``dry_after_reset``) fail on a lender that meets word 0 beside a slot that another writer's refused frame has just freed, which the interface note leaves free and the model cannot tell apart; they are listed misses, so the model does not show the rule for a lane released onto a full memory (doc/models.rst), and no bench run aims at it.

Known weaknesses
~~~~~~~~~~~~~~~~

- Thin margins: setup +0.27 ps at SS, hold +5.0 ps at FF. The global route stage's repair read +20.0 ps on its estimate and -115.3 ps once the write-data nets to banks 9 to 11 that it changed were routed again round the banks; extracted, they read -106.1 ps, and the ECO stage's slew repair and sizing and 24 threshold-voltage swaps closed them. That stage's repair was not mended.
- Surviving mutants: 2 of sign-off's 30 (doc/verification.rst).
- Frames after a lane reset may be counted under ``no_slot`` even with free slots, in the window that the interface note gives (Resets).
- The first stages of the 60 synchronizers stay outside the scan chains.
- The SRAM macros have typical-only timing and power from the kit, derated by 10% at both corners; every macro path and the macros' share of the workload's 171.5 mW are estimates.
- Cell count: 69,464 cells after synthesis and 79,135 routed against the plan's 48,000.
- Sign-off's drc sees a sample of 128 of the die's 640 windows; with seeds 3 and 5 (``signoff run signoff/osu_xc.toml --only drc --seed N -j 6``, each with its own ``--out``) drc also passed on close-13's GDS, and the windows outside these samples have not been read by the deck.
- Staging depth 8 was run only from a scratch copy of the RTL, not through sign-off.

Release 1.3
-----------

Release 1.3 of ``osu_xc`` is the commit tagged ``v1.3``. Its RTL, bench, constraints, flow, sign-off configuration and project checks are those of commit 0ef431c, which run close-7 built with ``make signoff THREADS=12`` in a fresh clone with an empty build folder, not moved while it ran (runs/close_7.rst); the commits after 0ef431c up to the tag change documents, run records (runs/signoff.csv among them), the README, the lane timing sheet and the layout picture only. Every figure in this section is from close-7 unless it names another run.

What changed against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a new implementation of repaired RTL, not an ECO on release 1.2's layout: the repairs add about 800 registers, which need clock tree leaves of their own (doc/flow.rst, Functional ECO).

- Drop causes of short runts (review rows W4 and W6): the label table keeps every entry's valid flag and port in 768 flops, and a frame dropped before its lookup takes its cause from that copy, read at its word 0, and from its port's at-cap flag. Every runt of a burst is counted under its first cause, on one lane or on all four at once (runs ``unmapped_runts`` and ``runt_bursts``).
- Slots held by idle lanes (W7): when no slot is free and a writer that has used its slot asks, the queue manager recalls the slots held ahead by lanes that have started no frame for 255 cycles, so 256 frames fit whichever lanes bring them (run ``slot_fill``). Lanes that take turns with frames more than 255 cycles apart can still pass the last slot between them (W8, open).
- The final stage narrows the ``core_clk`` pin to M5's minimum width on the track of its via (W5, rule M5.W.3).
- Bench: the three runs share sign-off's twelfth list entry; the parity flip of the bench's frame builder always flips a bit.
- Faults ``w6_runts_without_copy`` and ``w7_no_slot_recall``.

Verdict
~~~~~~~

Sign-off's last line in close-7 (signoff 1.6d):

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

The open item is the IR row, whose reason starts with 'tool:' (7.53% VDD and 8.97% VSS, tried again with signoff 1.6d). Only SIGNOFF PASS counts as signed off, so release 1.3 is not signed off; every other check passed, ``electrical`` and ``clocks`` at every corner in both modes, and the bench with the three new runs, coverage, mutants and the nine faults. The project's checks that ``make signoff`` runs all passed: ``check-xprop`` (0 unknown cycles of 790, on the RTL), ``check-slvt`` (11.76% of 77,651 cells), ``check-clocks`` (``core_clk`` 336.3 ps against 350, skew 75.7 ps against 80, macro clock pins at most 17.4 ps at TT; lanes 133.9 to 140.7 ps and 3.7 to 14.1 ps), ``check-lane-sheet`` (125.6 ps against 450), ``check-utilization`` (49.22% at the floorplan), ``check-scan`` (16 of 16 chains, 14,025 registers) and ``check-ir`` (1.51% VDD, 1.80% VSS against 3%). On close-7's views, ``make check-views`` and ``make views-compare`` passed (largest difference 1.0 ps for the setup models and 0.0 ps for the hold models, without derates), and ``make views-compare-cases`` saw each of its four bad inputs fail.

CI (``bash .ci/run``) passed on commit 0ef431c from a clean clone with an empty HOME (run ci-17, 12.7 minutes).

Figures: setup +0.102 ps at SS, +77.6 ps at TT, +116.6 ps at FF; hold +22.0, +11.8 and +5.0 ps at SS, TT and FF in both modes; worst slew 311 ps at SS against 320; register clock-pin slew 26.7 ps at TT; 0 router markers, 936,749 um of signal wire and 997,160 vias; workload power 171.3 mW at TT; 69,125 cells after synthesis (62,276 without buffers and ties, against the size check's 72,000) and 77,651 routed.

Views and documents
~~~~~~~~~~~~~~~~~~~

As for release 1.2. doc/integration.rst and doc/lane_timing.rst give close-7's clock arrivals, model comparison and lane sheet.

Open items
~~~~~~~~~~

- IR drop: sign-off reads 7.53% (VDD) and 8.97% (VSS) because it adds the specification's estimate of each macro to the kit's placeholder Liberty power ('tool:' row); ``check-ir``, with the estimates alone, stands in at 1.51% and 1.80%.
- Review row W8: lanes that take turns to bring frames more than 255 cycles apart into a full memory from which nothing leaves can pass the last free slot between them unused (255 frames fit). Found by the slot-ownership model; no bench run covers it.

Known weaknesses
~~~~~~~~~~~~~~~~

- Thin margins: setup +0.1 ps at SS, hold +5.0 ps at FF, ``core_clk`` skew 75.7 ps against 80 (close-4: 54.8 ps). The extraction before the ECO stage read setup 34.2 ps below the global-route estimate (-33.5 against +0.7 ps), and the ECO stage's sizing and 33 threshold-voltage swaps closed it.
- Surviving mutants: 2 of sign-off's 30 and 1 of its 20 in control logic (doc/verification.rst).
- Frames after a lane reset may be counted under ``no_slot`` even with free slots, since the writers fetch their slots one at a time after the release (interface note, Resets).
- The first stages of the 60 synchronizers stay outside the scan chains.
- The SRAM macros have typical-only timing and power from the kit, derated by 10% at both corners; every macro path and the macros' share of the workload's 171.3 mW are estimates.
- Cell count: 69,125 cells after synthesis and 77,651 routed against the plan's 48,000.
- Sign-off's drc sees a sample of the die's windows. With seeds 3 and 5, whose samples found rule M5.W.3 at the ``core_clk`` pin in release 1.2, drc passed on close-7's GDS, so the narrowed pin mends it (W5); the windows outside these samples have not been read by the deck.
- Staging depth 8 was run only from a scratch copy of the RTL, not through sign-off.

Release 1.2
-----------

Release 1.2 of ``osu_xc`` is the commit tagged ``v1.2``. Its RTL, bench, constraints, flow, sign-off configuration and project checks are those of commit 673fff2, which run close-4 built with ``make signoff THREADS=12`` in a fresh clone with an empty build folder, not moved while it ran (runs/close_4.rst); the commits after 673fff2 up to the tag change documents, run records, the README, the lane timing sheet and the layout picture only. Every figure in this section is from close-4 unless it names another run.

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, bench and constraints are unchanged. The flow changed at the cause of each of release 1.1's open electrical items:

- Slew: at global route, each net with a load more than 100 um from its driver whose estimated slew exceeds 200 ps gets a repeater before repair (98 in close-4), so the extracted slew keeps to the estimate (runs/slew_eco_1.rst). In the ECO stage, an electrical round repairs slew, capacitance and hold misses that the extraction still shows at SS, TT or FF in either mode (a stronger driver first, else a repeater; a delay buffer before each data pin short of hold), routes the changed nets, extracts and checks again, up to two rounds; a failed round restores the database (runs/slew_eco_1.rst, runs/close_3.rst). Close-4's extraction had no slew or capacitance miss before the ECO stage, and one round took a lane 3 FIFO input from -0.9 to +5.0 ps of hold at FF.
- Macro clock pins: each macro's clock buffer stands 3 um outside its clock pin, and the clock tree above its leaves is routed on M5 to M7 (runs/clock_tree_5.rst, runs/clock_tree_6.rst). ``check-clocks`` judges the macro clock pins against 60 ps at TT and fails on a bad case (tests/cases/checks/macro_clock_buffer_weak.tcl).
- Router markers at the macro pins: while the router runs, a strip of M5 0.096 um wide in front of each macro's pin edge is closed to routing (runs/close_4.rst). The detailed route converged to 0 markers, where close-3 left 2 at lane 0's upper FIFO and its ECO route 8.
- Views: a Liberty model for hold at SS and at FF (osu_xc_ss_min.lib, osu_xc_ff_min.lib), whose output arcs come from the earliest arrival, one session a corner (runs/views_hold_1.rst); ``views-compare`` judges both kinds within 3 ps and fails on four bad cases.
- ``check-slvt`` reads the final database.

Verdict
~~~~~~~

Sign-off's last line in close-4 (signoff 1.6d):

.. code-block:: text

   SIGNOFF OPEN osu_xc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, record

The open item is the IR row, whose reason starts with 'tool:'. Only SIGNOFF PASS counts as signed off, so release 1.2 is not signed off; every other check passed, ``electrical`` and ``clocks`` at every corner in both modes. The project's checks that ``make signoff`` runs all passed: ``check-xprop`` (0 unknown cycles of 790), ``check-slvt`` (13.48% of 73,446 cells), ``check-clocks`` (``core_clk`` 337.3 ps against 350, skew 54.8 ps against 80, macro clock pins at most 18.1 ps at TT; lanes 139.0 to 141.1 ps and 5.8 to 10.5 ps), ``check-lane-sheet`` (126.6 ps against 450), ``check-utilization`` (48.26% at the floorplan), ``check-scan`` (16 of 16 chains, 13,167 registers) and ``check-ir`` (1.42% VDD, 1.44% VSS against 3%). On close-4's views, ``make check-views`` and ``make views-compare`` passed (largest difference 1.1 ps for the setup models and 0.0 ps for the hold models, without derates), and ``make views-compare-cases`` saw each of its four bad inputs fail.

CI (``bash .ci/run``) passed on commit 26eddd6, whose code equals 673fff2, with an empty HOME (run ci-9, 13.5 minutes).

Figures: setup +0.098 ps at SS, +86.6 ps at TT, +134.6 ps at FF; hold +18.8, +11.9 and +5.0 ps at SS, TT and FF in both modes; worst slew 292 ps at SS against 320; register clock-pin slew 25.1 ps at TT; 0 router markers; workload power 169.1 mW at TT; 64,931 cells after synthesis and 73,446 routed.

DRC beyond sign-off's sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drc reads 128 of the die's 640 windows. Six more runs on close-4's GDS, ``signoff run signoff/osu_xc.toml --only drc --seed N -j 4`` for N = 1 to 6, each with its own ``--out`` (28 minutes each), and sign-off's own sample covered 338 distinct windows, 53% of the die, counted by matching each window's clipped layout by its centre across the runs. Seeds 1, 2, 4 and 6 passed. Seeds 3 and 5 failed on the same two markers:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1697 s
         fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
         at (159.17, 0.00) in osu_xc, (159.17, 0.40) in osu_xc; stock blocks have none

The markers are the ``core_clk`` pin, which the floorplan places on M5 as a rectangle 0.048 um wide (``place_pin -pin_size {0.048 0.4}``), twice M5's minimum width of 0.024 um. The pin has had that size since the first flow commit, so releases 1.0 and 1.1 carry the same violation; their sign-off samples did not include that window. The router reaches the pin with an M5 wire 0.024 um wide at x = 159.168 to 159.192 um. The release's GDS therefore breaks M5.W.3 at the clock pin (open item below). The fix is a pin of M5's width on the wire's track. Release 1.2's scripts stay as they are so that make rebuilds its database, so the fix is a metal-only change of the pin on release 1.2's routed database in the next ECO, and the floorplan's pin size for any new implementation.

Views and documents
~~~~~~~~~~~~~~~~~~~

As for release 1.0 below, with the hold models added: GDS, LEF abstract (obstructions over the whole die), Liberty models for setup (osu_xc_ss.lib, osu_xc_ff.lib) and for hold (osu_xc_ss_min.lib, osu_xc_ff_min.lib), logical and physical netlists, SPEF, the SDC of both modes and the clock report, all built by ``make views`` from close-4's final database. doc/integration.rst (clock arrivals, the model comparison) and doc/lane_timing.rst are from close-4.

Open items
~~~~~~~~~~

- IR drop: sign-off reads 7.54% (VDD) and 8.96% (VSS) because it adds the specification's estimate of each macro to the kit's placeholder Liberty power ('tool:' row, tried again with signoff 1.6d in close-4); ``check-ir``, with the estimates alone, stands in at 1.42% and 1.44%.
- The bench run ``unmapped_runts`` fails: short runts with unmapped labels are counted under ``runt`` against the interface note's cause order. It is outside sign-off's list.
- DRC: the ``core_clk`` pin breaks rule M5.W.3 (an M5 width of twice the minimum), found by drc runs with seeds 3 and 5 and outside sign-off's own sample (above).

Known weaknesses
~~~~~~~~~~~~~~~~

- Thin margins: setup +0.1 ps at SS, hold +5.0 ps at FF (flat timing of a top can lose 4 to 6 ps of hold inside a block, doc/integration.rst). The extraction before the ECO stage read setup 17.6 ps below the global-route estimate (-8.8 against +8.8 ps), and the ECO stage's sizing closed it.
- The ECO stage needed two attempts of its shift session (a scan-enable net without a pin access point, as in close-2) and one electrical round for a hold buffer that its first session had timed as an ideal wire.
- Surviving mutants: 2 of sign-off's 30 and 1 of its 20 in control logic, as in release 1.0 (doc/verification.rst).
- The first stages of the 60 synchronizers stay outside the scan chains.
- The SRAM macros have typical-only timing and power from the kit, derated by 10% at both corners; every macro path and the macros' share of the workload's 169.1 mW are estimates.
- Cell count: 64,931 cells after synthesis and 73,446 routed against the plan's 48,000.
- Sign-off's drc sees a sample of the die's windows. With six more seeds, 338 of the 640 windows were read (53%); the rest of the die has not been read by the deck.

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
