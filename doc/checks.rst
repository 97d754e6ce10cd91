Project checks of osu_xc
========================

The sign-off command judges function, timing, layout and power of ``osu_xc``. A few targets of the specification lie outside what it measures, and seven short scripts of the project's own hold the design to those. Each one reads the RTL or a database of the flow, prints one ``FIGURE`` line and one ``PASS`` or ``FAIL`` line, writes its result to ``build/checks/NAME.json`` with its log beside it, and exits non-zero on a miss. A miss that is not fixed yet stands in signoff/pending under the make target's name (``check-clocks``, for example), with the figure from the result.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - figure
     - limit
   * - ``check-xprop``
     - scripts/check_xprop.sh
     - ``xprop_unknown_cycles``
     - 0
   * - ``check-slvt``
     - scripts/check_slvt.sh
     - ``slvt_pct``
     - 35
   * - ``check-clocks``
     - scripts/check_clocks.sh
     - ``clock_tree_margin_ps``
     - at least 0
   * - ``check-lane-sheet``
     - scripts/check_lane_sheet.sh
     - ``lane_window_ps``
     - 450
   * - ``check-utilization``
     - scripts/check_utilization.sh
     - ``utilization_floorplan_pct``
     - 45 to 51
   * - ``check-scan``
     - scripts/check_scan.sh
     - ``scan_failed_chains``
     - 0
   * - ``check-ir``
     - scripts/check_ir.sh
     - ``ir_drop_pct``
     - 3

``make check-all`` runs them one after another and fails if any of them fails. Every OpenROAD session and the RTL conversion use two threads.

Running
-------

The database scripts take the newest database of the flow's stage in its build folder (``FLOW_BUILD``, ``build/flow`` by default) unless one is named:

- ``check-slvt`` reads ``final.odb``, or ``CHECKS_SLVT_INPUT`` (a database or a netlist).
- ``check-clocks`` and ``check-lane-sheet`` read the newest database after clock tree synthesis (``*cts*``, ``*route*`` or ``*final*``), or ``CHECKS_CTS_DB``.
- ``check-utilization`` reads ``floorplan.odb`` and the newest placed database, or ``CHECKS_FLOORPLAN_DB`` and ``CHECKS_PLACED_DB``.
- ``check-xprop`` reads the RTL that design.json names, or the design file ``CHECKS_DESIGN``.

At commit 2f1e3cf, ``make eco-check-all`` runs the same checks on the functional ECO (doc/flow.rst): the ECO's build folder (``CHECKS_FLOW_BUILD=build/eco/flow``), its patched RTL (``CHECKS_DESIGN=build/eco/design.json``), the release's floorplan with the ECO's database before fill for utilization, and the power table of the ECO's sign-off run for the drop. Its results go to ``build/checks/eco/`` (``CHECKS_OUT``).

Wire parasitics are estimated from placement with the platform's layer RC and clock nets on M5, as the flow estimates them. A SPEF can be given as the second argument of scripts/check_clocks.sh (both of its sessions read it), and as the second (SS) and third (FF) argument of scripts/check_lane_sheet.sh.

A check never passes when it cannot run. A missing input, a missing library, an unparsed line or value, a tool that stops with an error and a run over its time limit all give ``FAIL`` with the reason in the result. scripts/checks_lib.sh holds the runner that enforces this, and it passes a run only on exit status 0 with exactly one ``FIGURE`` line, a ``PASS`` line and a result that says ``PASS``.

``CHECK_CASE=tests/cases/checks/FILE`` runs a check on a bad case. A Tcl case edits the session's copy of the database after it is read, and a patch case is applied to a copy of the RTL. Results of a case go to ``build/checks/case/`` so that they never replace the real ones.

Unknown control outputs after reset
-----------------------------------

scripts/check_xprop.sh simulates the RTL in Icarus Verilog with four-state values. The testbench (scripts/xprop_bench.sv) runs ``core_clk`` at 1.0 ns, the four forwarded clocks at 1.2798 ns on their own phases and ``scan_clk`` at 10 ns. Every reset is held low for the first 100 ns and then released together. The lanes are idle, credits are held high and ``scan_mode`` and ``scan_enable`` are 0. From the tenth core cycle, by which time the reset has reached the outputs, ``tx_valid0`` to ``tx_valid3``, ``tx_sof0`` to ``tx_sof3`` and ``scan_out`` are sampled in the middle of every core cycle, through the rest of the reset, the 256-cycle clear and 400 cycles more (790 cycles in all). The figure is the number of cycles in which any of them is X or Z. Sampled from the first cycle instead, the outputs are X in that cycle only, before the reset has acted, which shows that the monitor sees the design's unknowns.

Icarus does not accept the RTL's arrays of packed arrays, so the RTL is elaborated by slang in Yosys and written back as plain Verilog (scripts/xprop_rtl.tcl) before the simulation. The conversion turns ``if`` statements into multiplexers, which pass an unknown select on where the RTL's ``if`` would take the else branch, and keeps ``case`` statements as ``casez``. The copy is therefore never more optimistic than the RTL. The macros run on the project's models in rtl/macros, and the clock mux and clock gate cells on the kit's behavioural models of the RVT cells.

Limits of the check:

- It covers one reset sequence with idle lanes. Resets of single domains, and resets in mid-traffic, are left to the testbench.
- The data outputs (``tx_data``, ``tx_parity``) have no reset and are not checked.
- ``scan_out`` is tied to 0 in the RTL, so it is known by construction until the chains are stitched.

Seen to fail: tests/cases/checks/xprop_buffer_count_unreset.diff takes the reset off ``buffer_count_q`` in ``egress_port``. The check then reported 440 of 790 cycles with unknown outputs, the first at 361 ns, just after the 256-cycle clear (``tx_valid`` and ``tx_sof`` all X).

SLVT share
----------

scripts/check_slvt.sh counts the standard cells of a database or netlist by the threshold voltage suffix of their master (``_L``, ``_R`` or ``_SL``). Macros, taps, fill and decaps are left out, and a cell without one of the three suffixes stops the check. The figure is the SLVT count as a percentage of all counted cells, against the specification's 35%.

The default input is the final database, since the clock tree, the repairs after placement and the threshold-voltage stage all change the count after placement. The share is of cells, not of area or leakage.

Seen to fail: tests/cases/checks/slvt_rvt_swapped.tcl swaps every RVT cell for its SLVT twin. On the flow's placed database the check reported 67.44% of 57,814 cells, against 9.65% without the case.

Clock trees
-----------

scripts/check_clocks.sh runs two OpenROAD sessions on the same database, each with one corner loaded, the typical macro views and constraints/func.sdc read with the tree marked as built. Both stop unless every clock is propagated.

- The first loads the TT libraries of every flavour (the kit's ``_TT_`` files beside the SS ones) and writes the slew of every register and macro clock pin of ``core_clk`` and ``rx_fclk0`` to ``rx_fclk3``, the worse of rise and fall, to ``clock_pin_slew_TT.csv`` beside the result (scripts/clock_pin_slew.tcl).
- The second loads the SS libraries and judges. For each clock pin it takes the late arrival of the rising edge from the clock's source pin, with the constraints' derates, and it stops when that arrival does not come from the expected clock as a propagated clock. It then reads the TT table, which must hold exactly the register and macro clock pins that it found itself, each with a number.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, over
     - skew, over
     - slew at TT, over
     - limits (ps)
   * - ``core_clk``
     - every register and macro clock pin
     - every register
     - every register clock pin, and every macro clock pin
     - 350, 80, 60 and 60
   * - ``rx_fclkL``
     - every register and macro clock pin of the lane
     - the lane's capture registers
     - every register clock pin of the lane, and every macro clock pin
     - 250, 25, 60 and 60

The slew limit is sign-off's limit for register clock pins at TT. Sign-off counts register pins only, so the macro clock pins are judged here. Register and macro pins are separate items (``register_pin_slew_tt`` and ``macro_pin_slew_tt``), each naming its worst pin, and the result lists every macro clock pin with its arrival at SS and its slew at SS and TT (``macro_pins``).

The capture registers of a lane are the endpoints of the timing paths from its 74 input pins (``rx_dataL``, ``rx_sofL``, ``rx_validL``, ``rx_parityL``). Every pin must reach at least one register, and each of those must be on ``rx_fclkL``. The write clocks of the register file macros are not register clocks in OpenSTA, so macro clock pins are found by the clocks that reach them. The figure is the smallest margin (limit less value) over the twenty items.

Skew here is the spread of arrivals over the set, which is the figure that the tree is built to. It is not OpenSTA's skew between launching and capturing registers. The 5% late derate makes every arrival about 5% above its nominal value, and so the check is a little pessimistic.

On a database with estimated wires the slew figures read low for a macro pin with a long wire from its buffer. On close-2's clock tree database (the flow's estimate) against its extracted final database, the bank macros' pins read up to 1.43 times the estimate at TT (bank 2, 42 um of wire), while pins within 10 um of their buffer read 0.94 to 1.25 times it. The check's own estimate, with the platform's layer RC, read 0.87 to 1.31 times the extracted slew (72.4 ps for bank 2's pin against 63.2 ps). A figure near the limit on a clock tree database is therefore no pass for the routed layout.

Seen to fail: tests/cases/checks/late_capture_clock.tcl clocks the ``rx_sof2`` capture register through eight ``HB4xp67`` delay cells. On a stock clock tree built on the flow's placed database, ``rx_fclk2`` insertion rose from 167.7 to 859.7 ps and its capture skew from 6.1 to 698.1 ps, and both were reported as misses.

tests/cases/checks/macro_clock_buffer_weak.tcl sizes the write clock buffer of lane 0's upper FIFO macro down to a BUFx2. On the clock tree database of run clock-tree-5 that pin's slew at TT rose from 17.6 to 70.3 ps, which was the only miss (``rx_fclk0`` insertion 194.3 ps, under 250 ps), and the figure fell from 13.8 to -10.3 ps. ``make check-cases`` with only this entry printed ``check-clocks failed as expected``. On the same database late_capture_clock.tcl still fails on its own two items (``rx_fclk2`` insertion 824.5 ps, capture skew 689.3 ps). Close-2's final database with its SPEF fails without a case, on bank 2's pin at 63.2 ps (``clock_tree_margin_ps`` -3.2). Every other figure of that run is as the close-2 record gives it, and its worst register clock pin reads 26.1 ps at TT, as in sign-off.

Lane timing sheet
-----------------

scripts/check_lane_sheet.sh times each lane at SS and at FF in two OpenROAD sessions (scripts/lane_timing.tcl), with one corner loaded in each. Both load the typical macro views, which the capture paths do not use. After the functional constraints are read, the input delay of the lane's 74 pins is set to 0 against ``rx_fclkL``. With the clock at its pin as the reference:

- the setup time that a pin needs is the period less its worst setup slack,
- the hold time that it needs is the negative of its worst hold slack,
- the lane's setup and hold times are the worst over its pins, and the window is their sum.

These include the constraints' uncertainty (40 ps setup, 10 ps hold) and derates. A negative setup time means that data may arrive after the clock edge at the pins. scripts/check_lane_sheet.tcl then joins both corners into ``build/checks/lane_sheet.csv`` and ``build/checks/lane_sheet.rst`` (lane, corner, setup, hold and window in ps). The figure is the worst window against the specification's 450 ps on every lane, and the result also names the worst path of each lane.

The window adds the worst setup and the worst hold times, which may come from different pins of the lane, as a sender sees them on the bus.

Seen to fail: the same case as above (tests/cases/checks/late_capture_clock.tcl) on the same database raised the hold time of lane 2 at SS from 153.5 to 844.6 ps, and the check reported a window of 817.8 ps, over 450 ps.

Utilization and outline
-----------------------

scripts/check_utilization.sh reads the floorplan database and a placed database. For each it reports die and core width, height and area, the core's aspect ratio, and the utilization (standard cell and macro area over core area). Standard cells include taps and tie cells, while fill and decaps are left out.

The floorplan figure is judged. The outline is built from whole rows and sites, and each synthesis changes the cell count a little, so the floorplan is held to the specification's starting 48% within 3 points, the same band as the floorplan check in CI. The core must also be about 1.6:1 with the long side east-west, taken as an aspect ratio (width over height) within 0.1 of 1.6. The placed figure is reported only. The check fails when the two databases have different outlines, or when the placed database is older than the floorplan, since they then come from different runs of the flow.

Seen to fail: tests/cases/checks/utilization_half_cells.tcl removes every second standard cell from the floorplan copy, as if the core had been sized for a netlist twice the size. On the flow's databases the floorplan figure fell from 48.00% to 40.63%, and the check failed.

Static IR drop with the specification's macro power
---------------------------------------------------

Sign-off's IR check adds the limits' ``power.macro_mw`` to the power that each macro's Liberty states. The kit's fakeram and fakeregfile views carry placeholder power (4.9 mW for each 32x46 lane FIFO, 2.8 mW for each 256x128 bank in run so-1), so sign-off counts each macro at its Liberty power plus the specification's estimate, where the specification gives the estimate alone for this analysis. scripts/check_ir.sh stands in for that figure and is no copy of sign-off's check: it reads the routed database, takes each standard cell's power from sign-off's power table of the workload (``power/instances.tsv`` of the ``make signoff`` run, or a table named as the second argument), gives each macro the specification's estimate alone (3.0, 0.6, 0.8 and 0.7 mW), feeds each rail at the points of ``power.sources`` in signoff/osu_xc.toml (squares of 1.6 um on M9), and solves the static drop of VDD and VSS with OpenROAD's analyze_power_grid at 0.70 V. Layers and vias take the platform's resistances (setRC.tcl); M8 and M9, which the platform leaves without one, take M7's sheet resistance. The figure is the worse rail's drop in percent of the supply. A power table without sign-off's header, an unreadable line, a cell without a line, a missing source list or a layer without resistance stops the check.

Seen to fail: on run route-1's layout with the feed points of that time (one point a bump), the check read 5.17% for VDD and 5.06% for VSS and failed. tests/cases/checks/ir_one_feed_point.tcl keeps only the first feed point of each rail.

Bad inputs
----------

``make check-cases`` runs each check on its bad case (``check-scan-case`` among them) and passes only when each one fails with its own figure, not through a crash or a missing input.

What has been run
-----------------

Until the flow had placed the design, the scripts were tried on a scratch database (real lane receivers and FIFO macros, a thin core of port registers, 1,958 cells, placed and clock tree built by a scratch script), which is not kept. After that they ran on copies of a floorplan and a placed database from one run of the flow. The flow has no clock tree stage yet, so the clock and lane checks ran on a stock clock tree built on the placed copy. Their figures show that the scripts work on the full design and say nothing yet about the project's own tree.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - ``check-xprop``
     - RTL
     - PASS, 0 of 790 cycles
   * - ``check-slvt``
     - flow, placed
     - PASS, 9.65% of 57,814 cells
   * - ``check-slvt``
     - flow, synthesized netlist
     - PASS, 15.86% of 56,918 cells
   * - ``check-utilization``
     - flow, floorplan and placed
     - PASS, 48.00% (placed 50.08%), core 304.290 x 187.110 um, aspect 1.626
   * - ``check-clocks``
     - stock tree on the flow's placed database
     - FAIL, ``core_clk`` insertion 592.9 ps and skew 147.3 ps, lanes 167.2 to 211.3 ps and 1.4 to 9.2 ps
   * - ``check-lane-sheet``
     - stock tree on the flow's placed database
     - PASS, worst window 126.6 ps (lane 2 at SS)
   * - ``check-clocks``
     - the flow's own tree, cts.odb of run route-1
     - FAIL, ``core_clk`` insertion 359.7 ps (limit 350) and skew 44.4 ps; lanes 133.2 to 137.5 ps and 1.7 to 9.0 ps
   * - ``check-lane-sheet``
     - the flow's own tree, cts.odb of run route-1
     - PASS, worst window 123.9 ps (lane 3 at SS)
   * - ``check-xprop``
     - RTL at staging depth 6, commit 416734e
     - PASS, 0 of 790 cycles
   * - ``check-scan``
     - the flow's placed netlist with the 16 chains stitched (a copy of place.v and scan_chains.txt)
     - PASS, 11,874 registers in chains of 93 (lanes) and 958 or 959 (core), 0 failed chains, 5.7 minutes
   * - ``check-scan``
     - final.v of run route-1 (routed, resized clock gate ICGx4)
     - PASS, 13,018 registers in 16 chains, 0 failed chains
   * - ``check-scan-case``
     - the same netlist with every SE tied to 0
     - FAIL as intended, 16 of 16 chains wrong
   * - ``check-clocks`` with the slew items
     - final.odb and final.spef of run close-2
     - FAIL, bank 2's clock pin 63.2 ps at TT (limit 60); ``core_clk`` 345.9 ps and 59.0 ps, lanes 139.6 to 143.9 ps and 5.8 to 10.1 ps, worst register clock pin 26.1 ps at TT
   * - ``check-clocks`` with the slew items
     - cts.odb of run clock-tree-5 (macro buffers at the pin)
     - PASS, margin 13.8 ps; macro clock pins at most 17.6 ps at TT, ``core_clk`` 313.4 ps and 41.9 ps

Scan shift
----------

scripts/check_scan.sh simulates the stitched netlist in Icarus Verilog in mode ``shift`` and shifts a random stream through all 16 chains at once. It reads the newest netlist of the flow (``final.v``, ``route.v``, ``cts.v`` or ``place.v``, or ``CHECKS_SCAN_NETLIST``) and the chain list that the stitching writes (``scan_chains.txt``, or ``CHECKS_SCAN_CHAINS``). The chain list must name chains 0 to 15, each with as many registers as its stated length, or the check stops. Cell models come from the kit's slow-corner Liberty through Yosys's read_liberty, the integrated clock gates (``ICGx1`` and the flow's resized ``ICGx4``) from scripts/scan_cells.v (Liberty gives them no function), the macros from rtl/macros, and cells without pins (taps, fill) get empty modules. A cell with pins and no model stops the check.

The testbench (scripts/scan_shift_bench.sv) holds ``scan_mode`` and ``scan_enable`` at 1, the functional clocks at 0 and the resets high, and runs ``scan_clk`` at 10 ns. It drives a new random word on ``scan_in`` at every falling edge for the longest chain's length plus 64 cycles. After each rising edge it compares every scan output whose chain has filled with the bit that entered that chain ``length - 1`` edges before, inverted if the chain's inversion count is odd (``SDFHx1`` has only QN). An unknown output counts as wrong. The figure is the number of chains with any wrong or unknown bit, or with fewer than 64 bits compared.

Limits of the check:

- It proves each chain's connectivity, length and inversion from scan input to scan output. It does not test capture in functional mode or the chains' timing.
- The memories and the reset synchronizer flops are outside the chains and are not exercised.

Seen to fail: tests/cases/scan/scan_enable_cut.sed ties every scan flop's SE to 0 in a copy of the netlist (``make check-scan-case``).

Hand-off views
--------------

scripts/check_views.py judges the LEF abstract that ``make views`` writes, and ``make check-views`` runs it on the views of the build folder with the netlist and GDS beside them. It is not one of the seven checks above: it prints its problems and one ``PASS`` or ``FAIL`` line, writes no result to build/checks, and ``make check-all`` does not run it. It fails when:

- the LEF's size is not the frozen die, 318.384 x 191.43 um,
- a pin of ``rx_*`` is not on the west edge, a pin of ``tx_*`` not on the east edge, or ``core_clk``, ``core_rst_n`` or a scan pin not on the south edge (a shape must reach the edge),
- a pin is on another layer than M4 or M6 (west and east) or M5 or M7 (south), or VDD or VSS has a shape off M9 or another use than power or ground,
- a layer from M1 to M7 has no obstruction, or its obstructions leave part of the die open (tested at points every 2 um and on the die's edges and corners),
- a port of the netlist has no pin in the LEF, or a pin is no port,
- the GDS has another top cell than ``osu_xc``, another outline than the die, an empty cell other than the four SRAM macros, which the kit ships without a layout, or no instance of one of them.

A file that cannot be read, and a LEF shape that the script does not read (a polygon or a via), fail too. The GDS part lists the cells that the top cell holds and the count of each macro.

Seen to fail: ``make check-views-cases`` edits a copy of the LEF with each sed script of tests/cases/views and passes only when the check fails with the message on the script's ``# expect:`` line. On the views of run route-3 the first four failed as intended, each with its one problem, and on those of close-2 all five did:

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - the check's message
   * - pin_moved_north.sed
     - ``rx_data0[5]`` moved to the north edge, still on M4
     - pin rx_data0[5] is on the north edge, not the west edge (at 100.032 191.346)
   * - clock_pin_on_m3.sed
     - ``core_clk`` on M3
     - pin core_clk is on M3, not on M5 or M7 of the south edge
   * - m5_unblocked.sed
     - the M5 obstruction removed
     - routed layer M5 has no obstruction
   * - die_shorter.sed
     - the die 1 um lower
     - size 318.384 x 190.43 um, not the frozen die 318.384 x 191.43 um
   * - m6_short_of_top.sed (added after close-1)
     - the M6 obstruction ending at y = 191.057 um, where the abstract writer ends every layer
     - obstruction on M6 leaves 161 points of the die open, the first at 0.00 191.43

The same run's views passed: 643 pins, obstructions on M1 to M9 (and the implant layers), and a GDS whose only empty cells are the 24 macro instances of the four masters.

Limits of the check:

- It tests the edge and layer of each pin, not its order along the edge or its distance from its neighbours.
- Up to run close-1 the obstructions covered the bounding box of the block's shapes, which ended at y = 190.949 um in route-3 and 191.057 um in close-1, so a strip along the die's top edge was open on every layer, and the check, which covered the core only, did not see it. The views stage now sets every obstruction rectangle to the die (flow/views.tcl), and the check covers the die. On close-1's LEF the new check fails on M1 to M9 with 161 open points each, and on the same LEF with the rectangles set to the die it passes.
