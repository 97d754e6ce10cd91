Integration of osu_xc
=====================

``osu_xc`` is handed to chip integration as a hard block with its GDS, LEF abstract, Liberty timing views for setup and for hold at the slow and fast corners, netlist, SPEF and the constraints of both modes. This note gives what the chip must provide and what it can rely on. Ports and protocols are in the interface note of osu_xc, and the internal plan in the plan of osu_xc.

Outline and pins
----------------

The die is 318.384 x 191.43 um and the core 314.064 x 187.11 um, with the core 2.16 um inside the die on every side. Signals are routed on M1 to M7 inside the block, and M8 and M9 carry only the power grid, so the chip may route over the block on layers above M9 only.

The floorplan allows M4 and M6 for the pins of the west and east edges and M5 and M7 for those of the south edge. Each lane and each egress port keeps to its quarter of the die height, with lane 0 and port 0 at the north, and the south pins stay within 40 um of ``core_clk`` at the middle of the edge. They stand as follows (pin centres, on a pitch of 0.096 um on the west and east edges and 0.128 um on the south edge). The spans were read from the block terminals of run route-3's database, and again from close-1's final database and close-2's floorplan, with the same figures:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins in order
     - span (um)
   * - west
     - M4
     - for lane L from north to south: ``rx_dataL[0]`` to ``rx_dataL[31]``, ``rx_rst_nL``, ``rx_fclkL``, ``rx_dataL[32]`` to ``rx_dataL[63]``, ``rx_sofL``, ``rx_validL``, ``rx_parityL[0]`` to ``rx_parityL[7]``
     - y = 145.02 to 152.22 (lane 0), 97.88 to 105.08 (lane 1), 88.48 to 95.68 (lane 2), 40.57 to 47.77 (lane 3)
   * - east
     - M4
     - for port P from north to south: ``tx_creditP``, ``tx_parityP[7]`` to ``tx_parityP[0]``, ``tx_validP``, ``tx_sofP``, ``tx_dataP[63]`` to ``tx_dataP[0]``
     - y = 143.58 to 150.68 (port 0), 95.77 to 102.88 (port 1), 86.27 to 93.37 (port 2), 40.48 to 47.58 (port 3)
   * - south
     - M7
     - from west to east: ``scan_out[15]`` to ``scan_out[0]``, ``scan_clk``, ``scan_mode``, ``scan_enable``, ``core_rst_n``, ``scan_in[0]`` to ``scan_in[15]``
     - x = 158.67 to 163.15
   * - south
     - M5
     - ``core_clk``
     - x = 159.17
   * - core
     - M9
     - ``VDD`` and ``VSS`` straps (see Power)
     -

Power
-----

The block has one supply, VDD, and ground, VSS. Both are brought out as north-south M9 straps, 1.6 um wide and 7.2 um apart for each net, across the full height of the core. The block assumes that the chip feeds it from its bump array, with the bumps of each rail 50 um apart, VDD and VSS alternating east-west (VDD at x = 25 + 50k um and VSS at x = 50 + 50k um, k = 0 to 5, die coordinates), in four rows at y = 20, 70, 120 and 170 um. Each bump is a 16 um pad that joins every M9 strap of its net under it: two or three straps. The feed points given to sign-off's IR-drop analysis are points every 3.6 um along those straps under each pad, written by flow/feed_points.tcl from the floorplan (256 a rail). A chip that feeds the block more sparsely, or with smaller pads, must repeat that analysis with its own points, since the block's limit of 3% a rail assumes these.

Sign-off's power analysis of run close-13 (release 1.4) gives 171.5 mW for the bench's workload (close-7, release 1.3: 171.3 mW; close-1 and close-2: 169.2 mW; the breakdown below is close-1's) (15,043 ns in mode ``func``, typical corner):

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - standard cells: clock tree 19.4, registers 15.1, other logic 3.4
     - 37.9
   * - the 24 macros at their Liberty power (estimate; 131.3 in all less the specification's 43.9)
     - 87.4
   * - the 24 macros at the specification's estimates, added by sign-off (estimate)
     - 43.9
   * - total
     - 169.2

The macro figures are estimates. The kit's fakeram and fakeregfile views carry placeholder power, and sign-off adds the specification's estimate of each macro on top of it, so the total counts the macros twice. With the estimates alone the block draws about 82 mW. The activity comes from a simulation without cell delays, so glitch power is left out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - insertion inside the block
     - note
   * - ``core_clk``
     - south edge, middle
     - at most 350 ps, to match the neighbouring blocks
     - the chip's tree must balance its own egress-side registers against the block's mean clock arrival
   * - ``rx_fclkL``
     - west edge, in lane L's pins
     - at most 250 ps from the pin
     - forwarded with the lane's data, which is timed against it at the pins
   * - ``scan_clk``
     - south edge
     - not balanced against ``core_clk``
     - 100 MHz tester clock, used only with ``scan_mode`` high

The chip's trees balance against the arrivals of the rising edge at the block's sinks, counted from the edge at the block's clock pin. The figures below are from the extracted layout of run close-13, the build of release 1.4 (run resume-12 built the same DEF and netlist, byte for byte), with the functional constraints (derates of 5%, ``BUFx4_ASAP7_75t_R`` driving each clock pin), written by ``make views`` to osu_xc_clocks.rpt. The earliest and latest arrivals are OpenSTA's network latency over all sinks, macro clock pins included (the latest ``core_clk`` sink at SS and at FF is lane 0's frame writer register ``stage_data[685]_reg``), and the mean is the mean over the registers of the point midway between early and late, from which the egress budgets count. The ``core_clk`` figures at SS were 225.3, 281.0 and 336.3 ps in run close-7 (release 1.3), 245.1, 284.8 and 337.3 ps in close-4 (release 1.2), 248.5, 290.3 and 345.9 ps in close-2 (release 1.1) and 248.7, 288.4 and 393.1 ps in close-1.

.. list-table:: Clock arrivals, run close-13 (ps)
   :header-rows: 1

   * - clock
     - SS earliest
     - SS mean
     - SS latest
     - FF earliest
     - FF mean
     - FF latest
   * - ``core_clk``
     - 243.4
     - 281.6
     - 338.7
     - 164.4
     - 191.9
     - 235.7
   * - ``rx_fclk0``
     - 102.4
     - 120.1
     - 138.2
     - 57.5
     - 70.2
     - 82.1
   * - ``rx_fclk1``
     - 99.7
     - 112.6
     - 125.4
     - 57.3
     - 65.2
     - 72.7
   * - ``rx_fclk2``
     - 101.6
     - 118.9
     - 135.6
     - 57.8
     - 70.5
     - 82.2
   * - ``rx_fclk3``
     - 107.6
     - 124.4
     - 141.9
     - 60.3
     - 71.6
     - 83.7

The chip's tree to the mapper registers of the egress ports must therefore reach them 281.6 ps (SS) and 191.9 ps (FF) after the edge at the block's ``core_clk`` pin (run close-13). The latest ``core_clk`` arrival at SS, 338.7 ps, is within the 350 ps target. The lanes are timed against the forwarded clock at the pins, so their insertion needs no match on the chip and is given for reference.

Port budgets
------------

The ingress data of each lane changes 300 ps (minimum) to 560 ps (maximum) after the rising edge of its forwarded clock at the pins. The block captures it within that window, and the lane timing sheet of osu_xc gives the setup and hold it needs at the pins at both corners.

The egress data has 650 ps of output delay, and the credits 650 ps of input delay, of the 1,000 ps period. Both are counted from the mean arrival of ``core_clk`` at the block's registers, so the block's port paths use the remaining 350 ps. The chip must balance its tree to the mapper against the block's tree, so that both sides see the same clock edge.

The constraints of both modes set these budgets as follows. In the SDC views each budget that counts from a mean arrival names a register near that mean as its reference pin (``-reference_pin``), and every input has a ``BUFx4_ASAP7_75t_R`` as its driving cell and every output a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock and reference
     - delay, maximum and minimum (ps)
   * - ``func``
     - ``rx_dataL``, ``rx_sofL``, ``rx_validL``, ``rx_parityL``
     - ``rx_fclkL`` at its pin
     - input 560 and 300
   * - ``func``
     - ``tx_dataP``, ``tx_sofP``, ``tx_validP``, ``tx_parityP``
     - ``core_clk`` at the registers' mean arrival
     - output 650 and 0
   * - ``func``
     - ``tx_creditP``
     - ``core_clk`` at the registers' mean arrival
     - input 650 and 0
   * - ``func``
     - ``scan_in[c]``, ``scan_out[c]``
     - the chain's clock (``rx_fclkc`` for chains 0 to 3, ``core_clk`` for 4 to 15) at its mean arrival
     - 30% of the period (383.9 for lanes, 300 for the core) and 0
   * - ``func``
     - ``core_rst_n``, ``rx_rst_nL``
     - none, asynchronous
     - at most 1,000 from the pin to the reset synchronizers, no hold check
   * - ``func``
     - ``scan_mode``, ``scan_enable``
     - held at 0
     -
   * - ``shift``
     - every input but ``scan_clk``, ``core_clk`` and the resets among them
     - ``scan_clk`` at the registers' mean arrival
     - input 3,000 and 0
   * - ``shift``
     - every output
     - ``scan_clk`` at the registers' mean arrival
     - output 3,000 and 0
   * - ``shift``
     - ``scan_mode``, ``scan_enable``
     - held at 1
     -

Resets
------

``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are asynchronous and active low. Each must stay low for at least 16 ns, with the clocks that it clears running, except that a lane may be reset with its forwarded clock stopped. A lane accepts a frame whose word 0 reaches the pins 40 ns or more after that lane's reset rises, with its forwarded clock running. After the core reset, frames are accepted from 300 ns after the release, and no port sends before 256 cycles after it. The egress ports stop sending within 5 core cycles after ``core_rst_n`` falls.

The line-side mapper of each port must empty its buffer on ``core_rst_n``, return no credit for the words that it discards, and deliver a credit that is in flight at the reset to the pins while ``tx_creditP`` is still ignored (the interface note of osu_xc, Credits). A mapper that kept its words, or returned credits for them, would be sent more than its eight words after the clear.

Test
----

``scan_mode`` and ``scan_enable`` are 0 in functional operation. In ``shift`` mode both are 1 and every register runs on ``scan_clk`` through the block's clock muxes. The block has 16 scan chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 3 hold the ``rx_fclk`` registers of lanes 0 to 3, and chains 4 to 15 the ``core_clk`` registers. The scan flops have only an inverting output, so a chain's output is the input inverted once for each flop that it passes. The reset synchronizer flops, and the flop in each lane that marks its FIFO write side out of reset, are not in any chain, since they have asynchronous resets.

Views
-----

``make views`` writes the hand-off views from the final stage's database (final.odb, final.spef, final.gds) into the folder views/ of the flow's build folder (``FLOW_BUILD``, build/flow by default). No view is committed. A build folder that holds only the final stage's files makes its views with ``make views FLOW_BUILD=DIR -o DIR/final.odb``, which keeps make from rebuilding the stages before it. The other targets below read those views or the final database.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - where it lands
     - made by
   * - layout
     - ``make views``
     - views/osu_xc.gds
     - the final stage's GDS (KLayout, from final.def and the kit's cell layouts), copied
   * - abstract
     - ``make views``
     - views/osu_xc.lef
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist without fill and taps
     - ``make views``
     - views/osu_xc.v
     - ``write_verilog -remove_cells`` with the fill and tap masters
   * - netlist with fill, taps and supply connections
     - ``make views``
     - views/osu_xc_physical.v
     - ``write_verilog -include_pwr_gnd``
   * - parasitics
     - ``make views``
     - views/osu_xc.spef
     - the final stage's OpenRCX extraction, copied
   * - constraints of ``func`` and ``shift``
     - ``make views``
     - views/osu_xc_func.sdc, views/osu_xc_shift.sdc
     - ``write_sdc`` after the mode's constraints are read on the extracted layout with both corners
   * - setup timing models at SS and FF
     - ``make views``
     - views/osu_xc_ss.lib, views/osu_xc_ff.lib
     - ``write_timing_model``, one session a corner
   * - hold timing models at SS and FF
     - ``make views``
     - views/osu_xc_ss_min.lib, views/osu_xc_ff_min.lib
     - the corner's setup model with its output arcs from the earliest arrival (flow/views_min.tcl), one more session a corner
   * - clock arrivals
     - ``make views``
     - views/osu_xc_clocks.rpt
     - OpenSTA in the ``func`` session, both corners
   * - the LEF, netlist and GDS judged
     - ``make check-views``, ``make check-views-cases``
     - the console
     - scripts/check_views.py (see the project checks of osu_xc)
   * - models against the block
     - ``make views-compare``, ``make views-compare-cases``
     - views_compare/compare.rst and compare.csv
     - scripts/compare_timing_model.tcl and .py
   * - lane timing sheet
     - ``make lane-sheet-doc RUN_NAME=run``
     - the lane timing sheet of osu_xc (committed)
     - scripts/lane_timing.tcl, check_lane_sheet.tcl and lane_sheet_doc.py

The SDC views hold SDC commands alone. The rule stops when a line of either file starts with anything but an SDC command (``create_clock``, ``create_generated_clock``, ``current_design``, ``group_path`` or a ``set_`` command), or holds a path from the root of a file system, so neither the procedures that constraints/ sources nor a path of this machine reach the chip. Times are in ps and loads in fF, the units of the kit's libraries.

Read back alone on the final database of run close-2, with both corners and the extraction, each SDC view loaded without a warning. The ``func`` view gave the final stage's worst slacks, +1.3 ps setup at SS and +4.6 ps hold at FF (+17.3 ps at SS). The ``shift`` view gave +3.4 ps hold at FF and +24.0 ps at SS. (Route-3's views read -13.9 ps setup and +5.0 ps hold in ``func``.) Each session that reads constraints/ picks the reference registers of the port budgets anew, so slack at the ports can differ by a few ps between the views, the flow's reports and sign-off.

Layout and macros
~~~~~~~~~~~~~~~~~

The kit ships no layout for any of the four SRAM macros, so the GDS holds each of them as an empty cell of the macro's name at its place, and the chip must put the memories' layouts there. The macros have a typical timing and power view only. Every timing figure through a macro pin is an estimate, with a 10% derate on the macros in the constraints, and so is every power figure of a macro. No port arc of the models passes through a macro.

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - use
     - in the GDS
   * - ``fakeram_256x128``
     - 12
     - frame memory banks
     - empty cell
   * - ``fakeregfile_32x46``
     - 8
     - lane FIFOs, two a lane
     - empty cell
   * - ``fakeram7_256x32``
     - 3
     - label table, descriptors, calendars
     - empty cell
   * - ``fakeregfile_64x64``
     - 1
     - next pointers
     - empty cell

In the GDS of runs route-3, close-1, close-2, close-7 and close-13 the top cell ``osu_xc`` spans the die exactly, and its only empty cells are these four masters (``make check-views``; 24 macros placed).

The LEF has every pin on the edge and layer that the floorplan gives and obstructions on M1 to M9 over the whole die. The abstract writer makes them cover the bounding box of the block's shapes, which ended at y = 191.057 um in close-1 and left a strip along the top edge open; the views stage sets them to the die (close-7, ``make check-views`` passed on the whole die).

Timing models
~~~~~~~~~~~~~

Each corner (SS at 0.63 V and 100 C, FF at 0.77 V and 0 C) has two Liberty models of the cell ``osu_xc``, with the same pins and arcs:

.. list-table::
   :header-rows: 1

   * - file
     - the chip uses it for
     - clock to output
     - input setup and hold
   * - osu_xc_ss.lib, osu_xc_ff.lib
     - setup, as the corner's maximum library
     - from the latest arrival
     - as ``write_timing_model`` writes them
   * - osu_xc_ss_min.lib, osu_xc_ff_min.lib
     - hold, as the corner's minimum library
     - from the earliest arrival
     - copied from the setup model

In OpenSTA the two files of a corner are read as ``read_liberty -max osu_xc_ff.lib`` and ``read_liberty -min osu_xc_ff_min.lib`` (with ``-corner`` where the chip defines several).

The setup model is written by OpenSTA's ``write_timing_model`` in a session that loads only its own corner, because with both corners loaded the fast model takes the slow delays. The session reads final.odb, final.spef and the ``func`` constraints with three changes:

- no ``set_driving_cell``, since the tool counts the driving cell of the clock pins into every arc,
- no ``set_load`` on the outputs, since the tool counts that load into the arrival at an output and then adds the load of its table on top (the outputs of run route-3 came out about 15 ps late at 10 fF at SS before this change),
- the resets cut by ``set_false_path``, since their bound is a maximum delay from the pins, which a model can only state as a setup time to one clock.

Each data input has setup and hold against the rising edge of its clock at the block's pin, each output a delay from the rising edge of its clock as a table over the load, and each clock its earliest and latest insertion. Each output has one arc, with a rise and a fall table, and both come from the late arrival. The tool writes no arc for the early one. Each input's hold constraint is the late arrival of the capture clock plus the register's hold time less the early data arrival, and its setup constraint takes the late data and the early clock. For ``rx_data0[0]`` falling at SS, for example, the capture clock arrives at 110.16 ps, the register holds for 4.01 ps and the data takes 27.15 ps, which gives the model's 87.02 ps. The input arcs are therefore right for hold as they are, and only the outputs need a second model (run views-hold-1).

The hold model is written in a second session of the same corner (flow/views_min.tcl), after the setup model. It reads the setup model's constraints, takes the derates off as ``write_timing_model`` does, and times the earliest rising and falling arrival at every output at each load of the tables. The port load is the table's load less the pin's own capacitance, because a tool that reads the model adds that capacitance to the chip's load. OpenSTA drops a port net's extracted parasitics when the port load changes after timing, so the session reads the extraction again at each load. Only the output delay and slew tables are replaced, and the rest is copied from the setup model.

The models leave out:

- mode ``shift``. The chip times scan shifting with the ``shift`` SDC, the netlist and the SPEF.
- the asynchronous resets, which have no arcs. The block bounds them itself, and the chip must meet the rules under Resets.
- the crossings between ``rx_fclkL`` and ``core_clk``, bounded by a maximum delay of 1 ns between the block's own registers. They are no paths at the pins.
- ``scan_mode`` and ``scan_enable``, which have no arcs in ``func``. The chip must tie them to 0.
- the constraints' derates and clock uncertainty, which ``write_timing_model`` ignores. The arcs are nominal delays at their corner, and the chip must add its own uncertainty and on-chip variation at these pins.

``make views-compare`` times each port group on final.odb with final.spef in OpenSTA, one session a corner, with the ``func`` constraints without driving cells and with the 10 fF load of the outputs. It sets the group's worst figure against the setup model's, and the input hold and earliest output also against the hold model's (each output table read at 10 fF plus the pin's own capacitance). Both count from the clock edge at the block's pin. In the first two tables the block's figures include the constraints' uncertainty and derates, and the model's do not. On the views of run close-13, the build of release 1.4, it gave (``PASS compare: 48 figures``; run views-hold-1, the views of close-2's final database made again with the hold models, was within 0.8 ps):

.. list-table:: Setup and hold at the pins, model / block (ps)
   :header-rows: 1

   * - port group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``rx0``
     - -40.1 / 6.4
     - 94.7 / 111.8
     - -27.7 / 16.1
     - 64.0 / 78.3
   * - ``rx1``
     - -34.3 / 12.3
     - 88.6 / 105.4
     - -25.3 / 18.7
     - 57.2 / 71.1
   * - ``rx2``
     - -35.1 / 12.1
     - 90.0 / 106.9
     - -28.4 / 15.5
     - 60.4 / 74.9
   * - ``rx3``
     - -34.0 / 12.5
     - 96.7 / 113.8
     - -25.3 / 18.6
     - 66.0 / 80.3
   * - ``tx_credit0``
     - -115.4 / -66.4
     - 153.3 / 182.8
     - -108.1 / -66.2
     - 134.2 / 156.4
   * - ``tx_credit1``
     - -98.3 / -47.8
     - 138.9 / 169.1
     - -102.4 / -59.8
     - 128.7 / 151.7
   * - ``tx_credit2``
     - -100.0 / -49.4
     - 140.7 / 171.0
     - -104.3 / -61.6
     - 130.8 / 153.9
   * - ``tx_credit3``
     - -115.0 / -66.3
     - 152.6 / 181.8
     - -105.3 / -63.6
     - 130.7 / 152.7

.. list-table:: Clock to output, model / block (ps)
   :header-rows: 1

   * - port group
     - SS latest
     - SS earliest
     - FF latest
     - FF earliest
   * - ``tx0``
     - 443.5 / 466.3
     - 394.3 / 357.6
     - 275.9 / 290.3
     - 251.4 / 229.4
   * - ``tx1``
     - 433.2 / 455.6
     - 394.6 / 357.8
     - 273.0 / 287.3
     - 250.5 / 229.0
   * - ``tx2``
     - 446.8 / 470.1
     - 402.7 / 365.2
     - 279.4 / 294.2
     - 257.5 / 234.9
   * - ``tx3``
     - 437.7 / 460.5
     - 396.8 / 360.2
     - 273.9 / 288.2
     - 252.5 / 230.7

.. list-table:: Hold models, model / block without derates and uncertainty (ps)
   :header-rows: 1

   * - port group
     - figure
     - SS
     - FF
   * - ``rx0``
     - hold
     - 94.7 / 94.7
     - 64.0 / 64.0
   * - ``rx1``
     - hold
     - 88.6 / 88.6
     - 57.2 / 57.1
   * - ``rx2``
     - hold
     - 90.0 / 90.0
     - 60.4 / 60.4
   * - ``rx3``
     - hold
     - 96.7 / 96.7
     - 66.0 / 66.0
   * - ``tx_credit0``
     - hold
     - 153.3 / 153.3
     - 134.2 / 134.2
   * - ``tx_credit1``
     - hold
     - 138.9 / 138.9
     - 128.7 / 128.7
   * - ``tx_credit2``
     - hold
     - 140.7 / 140.7
     - 130.8 / 130.8
   * - ``tx_credit3``
     - hold
     - 152.6 / 152.6
     - 130.7 / 130.7
   * - ``tx0``
     - earliest output
     - 376.4 / 376.4
     - 241.5 / 241.5
   * - ``tx1``
     - earliest output
     - 376.7 / 376.6
     - 241.0 / 241.0
   * - ``tx2``
     - earliest output
     - 384.5 / 384.4
     - 247.3 / 247.3
   * - ``tx3``
     - earliest output
     - 379.1 / 379.1
     - 242.9 / 242.9

The differences are explained as follows:

- Setup and hold. The block's figures are the model's plus the uncertainty (40 ps setup for the lanes, 30 ps for ``core_clk``, 10 ps hold) plus the 5% derates of the data and clock paths (up to 7.1 ps for the lanes, whose capture registers are near the pins, and up to 20.6 ps for the credits, in close-13). With derates and uncertainty taken out of the block's timing, the largest difference of any setup, hold or latest figure is 0.9 ps (``tx2`` and ``tx3`` latest at SS; close-7: 1.0 ps, close-4: 1.1 ps, close-2: 0.8 ps, close-1: 0.9 ps).
- Latest output. The block is 14 to 23 ps later, which is the 5% late derate. Without it, the setup model is within 0.9 ps of the block.
- Earliest output, setup model. Its arcs come from the late arrival, so its earliest output is no early arrival. Even without derates the block's early arrival is 17.6 to 18.3 ps (SS) and 9.5 to 10.2 ps (FF) before it in close-13 (close-7: 17.3 to 18.3 and 9.4 to 10.2 ps, close-4: 16.9 to 19.3 and 8.9 to 10.7 ps, close-2: 17.6 to 20.2 and 9.7 to 11.4 ps, mostly in the clock tree).
- Earliest output, hold model. Without derates it equals the block's early arrival within 0.1 ps at both corners. The block's 5% early derate moves the earliest output a further 18.8 to 19.2 ps (SS) and 12.0 to 12.4 ps (FF) earlier (close-13). The chip adds its own on-chip variation on top of the hold model, as it does for the setup model.
- Input hold. The hold model keeps the setup model's hold constraints, which equal the block's without derates and uncertainty within 0.1 ps.

The chip therefore times setup at the block's pins with osu_xc_ss.lib and osu_xc_ff.lib, and hold with osu_xc_ss_min.lib and osu_xc_ff_min.lib. The ``func`` SDC's minimum output delay of 0 from the mean arrival, which sign-off checks, stays the budget that the mapper can rely on.

Inside the block, release 1.4 meets hold by +5.0 ps at FF (both modes) and setup by +0.27 ps at SS, on sign-off's timing of the block alone (run close-13). The ECO stage repairs hold to a margin of 5 ps. In flat timing of a chip, with the block's netlist and SPEF read into the top, hold inside a block can read a few ps worse than alone (``signoff help closing`` gives 4 to 6 ps), so the chip team should time the block flat at FF at least once before tape-out; the block's +5.0 ps covers such a loss and no more.

The script fails when a setup, hold or latest figure of the setup model, or a hold or earliest figure of the hold model, differs by more than 3 ps from the block's timing without derates and uncertainty. It also fails when a model, a pin of a group, an arc, a rise or fall table or a figure of the block is missing or cannot be read. ``make views-compare-cases`` runs it on bad copies of the hold models (tests/cases/views_compare), and each must fail with the message that its script names. On the views of run views-hold-1 all four failed as intended, and again on close-7's and close-13's views (the messages below are views-hold-1's):

.. list-table::
   :header-rows: 1

   * - case
     - edit of both hold models
     - the comparison's message
   * - outputs_10ps_late.awk
     - every output delay 10 ps later
     - tx0 early at ss: hold model 393.2 ps, block without derates and uncertainty 383.2 ps (and the other groups at both corners)
   * - rx_hold_10ps_short.awk
     - every hold constraint of lane 2 10 ps shorter
     - rx2 hold at ss: hold model 77.1 ps, block without derates and uncertainty 87.1 ps (and at FF)
   * - credit_hold_arc_removed.awk
     - the hold arc of ``tx_credit2`` removed
     - the model has 0 hold arcs of tx_credit2 against core_clk, not one
   * - truncated.awk
     - the file cut after 5,000 lines
     - case_truncated_ss.lib does not end where its library group ends
