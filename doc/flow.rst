Flow of osu_xc
==============

``osu_xc`` is built flat by the project's Yosys and OpenROAD scripts in flow/, one per stage, each reading the previous checkpoint and writing its own under build/flow/. The settings of every stage are in flow/settings.tcl, and the stages are driven by mk/flow.mk. Figures rest on the kit's slow corner (SS, 0.63 V, 100 C). The SRAM macros have a typical view only, so every figure that includes a macro path is an estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - writes
     - work
   * - ``synth``
     - synth.tcl
     - synth.v
     - read_slang, flat synthesis, register names kept, ABC against the SS Liberty of LVT, RVT and SLVT
   * - ``floorplan``
     - floorplan.tcl
     - floorplan.odb
     - outline, rows, macros, keep-outs, pins, taps, power grid
   * - ``scan``
     - scan.tcl
     - scan.odb
     - every DFFHQN becomes the SDFH of the same drive and threshold voltage
   * - ``global_place``
     - global_place.tcl, scan_chains.tcl, check_global_place.tcl
     - global_place.odb, scan_chains.txt
     - synthesis buffers removed, tie cells split, timing-driven global placement, scan chains stitched by location, the checks that gate a landing
   * - ``place``
     - place.tcl
     - place.odb, place.v, place.png
     - port buffers, repair_design, detailed placement, repair_timing at SS, reports
   * - ``cts``
     - cts.tcl, cts_shift.tcl
     - cts_func.odb, cts.odb
     - clock trees, macro clock pins on the register trees, constraints read again, setup repair at SS, hold repair at SS and FF in ``func`` and then in ``shift``
   * - ``global_route``
     - global_route.tcl
     - global_route.odb
     - global routing, repair on routed wires, antenna check
   * - ``detail_route``
     - detail_route.tcl
     - detail_route.odb, detail_route.spef
     - detailed routing, then extraction for the ECO stage
   * - ``eco``
     - eco.tcl
     - eco_func.odb, eco.odb, eco.spef
     - repair on the routed database with extracted parasitics: slew, setup and hold in ``func``, then hold in ``shift``; only new and resized cells move, and only the nets that they touch are routed again
   * - ``final``
     - final.tcl
     - final.odb, final.def, final.v, final.spef, final.gds
     - fill, the ``core_clk`` pin narrowed, grid check, extraction and timing at SS and FF, GDS by KLayout
   * - ``views``
     - views.tcl, views_min.tcl, views_sdc.tcl
     - views/
     - hand-off views: GDS, LEF abstract, Liberty for setup and for hold and SPEF for SS and FF, netlist, SDC of both modes

A stage reruns when the content of one of its inputs changes: its script, the sections of the settings that it reads, the constraints, the RTL or the previous checkpoint. Each stage keeps a stamp of their hashes (``*.inputs``), which is rewritten only when a hash differs. ``THREADS`` (default 8) is passed to ``set_thread_count`` and to read_slang. ``make place`` works from a clean checkout, and ``make final`` carries it on to the GDS. From the clock tree on, a stage loads the SS and the FF Liberty as two corners (``ss`` and ``ff``) in one session, and the macros' typical view in both.

Synthesis
---------

Synthesis is flat and reads the macros and kit cells as black boxes from their Liberty, so the macro models in rtl/macros/ are never read. Registers are renamed after the bit that they hold (``g_lane[0].u_lane_receiver.capture_data[53]_reg``) before flop mapping, which keeps equivalence simple and lets the constraints find the synchronizers by name. DFFHQx4 has no scan twin and is barred with the kit's own dont-use list, so every register maps to DFFHQNx1.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - value
   * - standard cells
     - 63,632, of which 6,306 are ABC buffers
   * - cell area
     - 8,965 um2 (8,505 um2 without the buffers)
   * - registers
     - 13,104, of which 26 are reset synchronizer flops (DFFASRHQNx1)
   * - threshold voltage
     - LVT 22.8%, RVT 62.3%, SLVT 14.9%
   * - macros
     - 24, 18,959 um2 by their LEF

Outline
-------

The utilization is (standard cells + taps + macros) / core, as OpenROAD and sign-off count it, and it starts at 48%. The core height is set by the bank array: two rows of 84 um banks against the north and south core edges, with the central channel between them. 693 rows of 0.27 um give 187.11 um and a channel of 19.11 um.

* Cells and taps at the floorplan are 9,248 um2 (the netlist above and 10,148 tap and end cells), macros 18,958 um2 by their LEF.
* The core needs 28,206 / 0.48 = 58,763 um2, so it is 58,763 / 187.11 = 314.05 um wide. The core takes 5,816 sites of 0.054 um (314.064 um), which gives 48.0%.
* The core is 314.064 x 187.11 um, an aspect ratio of 1.68 with the long side east-west. The die adds 2.16 um on each side (318.384 x 191.43 um).

The margin of 2.16 um is a multiple of both the row height and the M4 track pitch (0.048 um). Every macro pin lies at 0.012 um modulo 0.048 um from the macro's origin, so a macro whose origin is on a multiple of 0.048 um has its pins on the M4 tracks. Macro origins are snapped to that grid.

Regions and macros
------------------

Core coordinates, in um from the core's south-west corner.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - macros
     - orientation, pins
   * - west band
     - 0 to 65
     - lane FIFOs at x = 10, the hi macro north of the lo macro, centred in the lane's quarter (lane 0 at the north); label table at x = 52.6, centred between lanes 1 and 2
     - FIFOs MY, pins east to the reader side; label table R0, pins west to the frame writers
   * - bank array
     - 65 to 225.32
     - banks 0 to 5 in the north row and 6 to 11 in the south row, west to east, in three pairs a row (MY bank, 20 um channel, R0 bank), 53.44 um a pair
     - even banks MY, odd banks R0, pins facing the channel of their pair
   * - east band
     - 225.32 to 314.06
     - calendar, descriptors and next pointers from north to south at x = 248, centred on the core's middle, 4 um apart
     - R0, pins west to the queue manager and the scheduler

Each macro has a halo of 2 um, held by a hard placement blockage over the macro and its halo, and the rows inside it are cut. The two banks of a pair face each other across the 20 um channel, which holds the arbiters, muxes and hold buffers of the four banks of its column. Neighbouring pairs stand back to back, where no pins are.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - place
   * - west
     - lane L: ``rx_parityL``, ``rx_validL``, ``rx_sofL``, ``rx_dataL[63:32]``, ``rx_fclkL``, ``rx_rst_nL``, ``rx_dataL[31:0]`` (76 pins)
     - M4, M6
     - quarter L of the edge from the north (47.86 um), in that order
   * - east
     - port P: ``tx_dataP[0:63]``, ``tx_sofP``, ``tx_validP``, ``tx_parityP[0:7]``, ``tx_creditP`` (75 pins)
     - M4, M6
     - quarter P of the edge from the north, in that order
   * - south
     - ``core_clk`` at the middle of the edge; ``scan_out[15:0]``, ``scan_clk``, ``scan_mode``, ``scan_enable``, ``core_rst_n``, ``scan_in[0:15]`` within 40 um of it
     - M5, M7
     - ``core_clk`` placed exactly, the others by place_pins

The forwarded clock and reset of a lane sit in the middle of its data bits, so the capture registers lie on both sides of the clock's entry. Pins are at least two tracks apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - east-west
     - 0.018
     - 0.54 (rails)
     - cell rails
   * - M5
     - north-south
     - 0.12
     - 5.4
     - rails to the mesh; over the macros, their M4 supply pins
   * - M6
     - east-west
     - 0.288
     - 10.8
     - sparse straps
   * - M7
     - north-south
     - 0.544
     - 21.6
     - mesh
   * - M8
     - east-west
     - 1.6
     - 7.2
     - mesh
   * - M9
     - north-south
     - 1.6
     - 7.2
     - mesh and the block's supply pins

Every macro has its supply pins on M4, as stripes across its width. A macro grid adds the M4 to M5 vias where the core's M5 straps cross them. The V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, because the default arrays break the kit's cut spacing rules. The platform gives M8 and M9 no resistance, which the grid check needs, so the flow sets 8.4e-3 and 8.9e-3 before it. Signals are routed on M2 to M7 and the clock trees above their leaves on M5 to M7, so M8 and M9 carry only the grid.

The pitches of M5, M8 and M9 come from the static drop of run route-1, whose grid had M5 every 10.8 um and M8 and M9 every 21.6 um: 5.2% of VDD with the specification's macro power, most of it in M8, M9 and at the feed points, the rest between the cell rails and the M5 straps around the core clock's buffers (runs/power_grid_2.rst). M8 and M9 straps stay 1.6 um wide, below the layers' maximum width of 2.0 um, and come three times as often; M5 comes twice as often, which takes about 4% more of the M5 tracks.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and threshold voltage, with the same name, SE on ``scan_enable``. The reset synchronizer flops have no scan twin and stay plain. SI is tied to ``scan_enable`` until the chains are stitched, right after global placement. The 16 chains are assigned to the scan ports as follows, and the constraints depend on it:

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - registers
   * - 0 to 3
     - ``scan_in[L]``, ``scan_out[L]``
     - the ``rx_fclkL`` registers of lane L (93 each)
   * - 4 to 15
     - ``scan_in[4]`` to ``scan_in[15]``, ``scan_out[4]`` to ``scan_out[15]``
     - the ``core_clk`` registers, 1,053 or 1,054 a chain

A register joins the chain of the clock that reaches its clock pin in ``func``, so no chain crosses a clock tree. The first stages of the synchronizers (``meta_q``, 60 flops) stay out of every chain with SI on ``scan_enable``, so each one feeds only its own second stage and no chain ends on one. The core registers are split into four columns of equal count from west to east and each column into three rows of equal count, one chain a region (chain 4 in the south-west, chain 15 in the north-east). Within a region the chain runs north through the west half and back south through the east half, snaking east and west in bands of 2.7 um, so both of its ends lie at the south of its region. The stitching replaces the tie cells that the RTL puts on ``scan_out``. In the run of the Results section, the hops between registers add up to 165 to 262 um for a lane chain and 1,555 to 3,605 um for a core chain, measured at stitching.

SDFHx1 has only QN, and SI of each register takes QN of the one before it, so every register inverts the stream. The order is written to build/flow/scan_chains.txt, which the scan shift simulation reads:

.. code-block:: text

   # chain clock length inversions
   # position instance parity
   chain 0 rx_fclk0 93 93
   0 g_lane\[0\].u_lane_receiver.capture_parity\[5\]_reg 0
   1 g_lane\[0\].u_lane_receiver.capture_data\[45\]_reg 1
   ...

A ``chain`` line gives the chain's number, its clock, its length and the number of inversions from ``scan_in`` to ``scan_out``. The lines after it list its registers from ``scan_in`` on, each with its position, its instance name as the database writes it, and its parity. A parity of 0 means that the register holds the bit as it was at ``scan_in``, and 1 that it holds the inverse. ``scan_out`` shows the inverse of the last register. Buffers that later stages put on a chain do not invert, so the file stays valid to the end of the flow.

In ``func`` a scan port meets only the SI pin of the first register of its chain, or the output of the last, and SI is timed even with SE low. So ``constraints/func.sdc`` times each scan port against its chain's clock at 30% of that clock's period. Against ``scan_clk`` at 3 ns it could never meet a ``core_clk`` register in one cycle.

Placement
---------

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - global placement density
     - 0.55
     - the cells need 30% of the free area (32,785 um2), and a higher density keeps each unit near its macros and pins
   * - repair_design slew and capacitance margins
     - 10%
     - the last slew miss at no margin was 0.4 ps
   * - repair_timing setup margin
     - 0 ps
     - uncertainty and derates are in the constraints
   * - maximum utilization for repair
     - 70%
     -
   * - fanout limit for repair (the flow's own; the constraints set none)
     - 24
     - route-4's select nets of 101 to 119 loads slewed at 422 ps against 320 once routed, where the global-route estimate gave 120 ps (runs/slew_fanout.rst)
   * - port buffers
     - BUFx4_ASAP7_75t_L
     - the drive that the constraints assume outside

Clock nets are estimated on M5, the other nets with the platform's layer RC. Case analysis hides ``scan_mode`` and ``scan_enable`` from repair_design, so both are left free while it runs. Without that, the ``scan_enable`` net, which reaches about 24,000 SE and SI pins, kept one buffer and a slew of 70 ns.

Clock trees
-----------

Each clock gets its own tree from its pin. The stage loads SS and FF together and builds the trees with clock wires estimated on M5 (19 ohm/um against the platform's 51), where the trunks will run.

.. list-table::
   :header-rows: 1

   * - tree
     - from
     - sinks
     - built as
   * - ``core_clk``
     - south pin, through the core clock mux
     - core registers, the clock gate of the response buffer, 25 macro clock pins
     - mux 22 um north of the pin, a BUFx16f halfway from the mux to the core centre, then an H-tree rooted at the centre of the sinks, in the central channel 12 um east of the array's centre
   * - ``rx_fclkL``
     - west pin of lane L, through the lane's clock mux
     - the lane's 104 registers and the write clocks of its two FIFO macros
     - mux beside the pin, two levels of buffers
   * - ``scan_clk``
     - south pin
     - the five clock muxes
     - two levels of buffers, so that in ``shift`` every register is clocked through the same trees

Clock buffers are SLVT (BUFx4, BUFx8, BUFx12f, root BUFx12f). The trees are built without non-default rules (``-apply_ndr none``), to stay clear of the ODB-0445 stop that repair after a tree can hit in this OpenROAD. The default rules have not been tried. The flow resizes two cells that the RTL instantiates on the core clock. The mux becomes an AO22x2 SLVT, because the AO22x1 took 130 ps at SS on the first tree, and a BUFx16f is put halfway from it to the core centre. Beside the mux, as in run route-1, that buffer was followed by a repeater that the tree builder added 58 um further north (27 ps). The clock gate of the response buffer becomes an ICGx4 SLVT, because the ICGx1 took 61 ps with a 121 ps slew, and the tree builder then delayed every other core register by two delay buffers (some 40 ps) to match that branch. Function and structure are unchanged.

The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. The stage therefore takes the macros' clock pins off before the tree is built. Afterwards each one gets a BUFx16f of its own, driven from a parent net of the leaf buffers of the same clock (a lane's FIFO write clocks from that lane's tree). A leaf shared with the macro would carry its 25 fF clock pin. The buffer stands 3 um outside the macro edge that holds the pin, level with it (``clock_macro_buffer_gap``), so that the long wire lies on the buffer's input, whose far end carries only the buffer's 2.5 fF, and the pin's 25 fF sits at the end of a short output wire. The parent net is the one with the least sum of the clock's arrival at its driver (placement estimate) and 1.0 ps for each um from the driver to the buffer (``clock_macro_wire_ps_per_um``).

Up to run close-1 the parent was the one whose driver was nearest: bank 3's buffer then loaded the latest branch of the tree, and bank 3's pin was the latest sink at 393.1 ps. In close-2 the parent was chosen by arrival plus 0.5 ps per um, with the buffer halfway between driver and pin. The bank macros' pins then read up to 63.2 ps of slew at TT, routed and extracted (bank 2, 42 um from its buffer), against the 60 ps that sign-off holds register clock pins to. With the buffer at the pin the stage's placement estimate read at most 17.7 ps at TT on close-2's placed database, where close-2's own tree read 44.6 ps. In run route-1 a buffer at the pin on the nearest parent had added 29 ps at SS. The arrival term keeps the buffers off the late branches, and at 1.0 ps per um, where close-2 used 0.5, bank 4 leaves the parent net that it would share with bank 5. The run records "Core clock: the latest branch, bank 3 and a far register" and "Macro clock pins: slew at the bank macros" give the figures.

Before the macros are joined, a register more than 30 um from its leaf buffer (``clock_sink_reach``) moves to the nearest leaf of the same tree, that is the same source through buffers only, so that a register below the response buffer's clock gate stays below it. In run close-1 the tree builder had left one egress register 51.5 um from its leaf buffer, and sign-off read 75.9 ps of clock slew at its pin at TT. A register with no leaf of its tree within reach gets a leaf buffer of its own beside it, of its leaf buffer's cell and on that buffer's input net, so that it stays at the level of its tree. Release 1.4's placement left one egress register (port 3's ``buffer_write_data[25]``) 58 um from its leaf buffer, beside the ``core_clk`` pin, with no other leaf within 30 um.

The tree builder splits the core clock's sinks into registers and others (the response buffer's clock gate), and gives the register tree a root buffer of its own that drives only the tree's first buffer beside it. The stage removes that buffer (20 ps at SS). Buffers stand every 60 um along the branches (``-distance_between_buffers 60``): with the builder's default spacing each level-1 branch carried two buffers. These changes brought the latest core clock arrival after the tree from 359.7 to 319.7 ps; runs/clock_tree_2.rst has the experiments.

After the tree ``::clock_tree_built`` is set and constraints/func.sdc is read again, so that the port delays count from the registers' mean arrival. Then come setup repair at SS, hold repair at SS and FF with a margin of 5 ps, and detailed placement (cts_func.odb). A margin of 15 ps took 7,421 hold buffers on the first tree, 5,048 of them on chain hops between neighbouring scan registers. A margin of 5 ps took 1,524 in the run of the Results section.

A second session (cts_shift.tcl) reads constraints/shift.sdc and repairs hold at SS and FF once more. In ``shift`` every register runs on ``scan_clk``, and the core tree is much longer than a lane tree (about 350 against 135 ps from the pin at SS). The Gray pointers from a lane into the core then miss hold at their first stage (by up to 163 ps in the run of the Results section), which the functional constraints do not time, since their hold is cut there. These buffers lie on paths that ``func`` bounds at 1 ns, and the global route stage times ``func`` again. OpenSTA crashes in its fanout check under the shift constraints, so that session reports no electrical figures.

Routing
-------

Signals are routed on M2 to M7, and M8 and M9 carry only the grid. Clock nets that drive only clock buffers are routed on M5 to M7. The global router gives a clock net that drives registers the signal layers, and where the layers of a clock net's range are full it puts parts of the net on lower layers without counting overflow. The central channel between the bank rows holds the core tree's root and its first levels, and the signals fill about 91% of its M4 tracks. With clocks on M4 to M7 the root net took 29.6 um of M2 and 35.3 um of M3 there in run clock-tree-5, and every core register came 10 to 18 ps later. Which clock nets lose in the channel changes with the order of the route, so the tree is kept off M4, and its east-west runs take M6 (run record "Clock layers in the central channel"). The global router keeps 25% of the tracks of M2 to M5 for pin access and vias, 5% of M7 and none of M6. M6 is the only layer that runs east-west over the banks. At 25% it overflowed by 8,948 over banks 1, 2, 7 and 8, the back-to-back pair between the two western channels, where the read data of the western channel crosses, and the router had not cleared it after 6 of its 50 extra iterations. At 5% the same database had 12 overflows left after 10 iterations. At 5%, release 1.4's first release run (close-11) left 128 overflows on M6 over the banks after the router's extra iterations, and the write-data nets that cross the banks east-west to the far channels missed setup by up to 218 ps before the stage's repair, so M6 keeps no tracks back; it has no pins over the banks.

After global routing the stage repairs slew, setup and hold once more with parasitics from the routed wires, repairs slew again after the timing repair, and routes the changed nets again. Slew is repaired here to a margin of 30% of the limit (224 ps at SS), where placement uses 10%: on a few long nets the extracted slew reached 1.49 times this estimate in run close-1, while the median ratio was 1.00 (runs/slew_route.rst). Before that repair, each net with a load more than 100 um from its driver (``long_net_reach``) whose estimated slew exceeds 200 ps (``long_net_slew``) gets a repeater (a BUFx6f, flow/repeaters.tcl). The repeater stands halfway between the driver and the centroid of the loads that lie beyond half the farthest load's distance, and takes those loads, so each half of the net carries about a quarter of the wire's RC. The long nets run mostly on M3 over or between the banks, and their extraction exceeds the global-route estimate by more than the repair's margin: the only net over the limit in run close-2 (``net15475``, a BUFx5 driving select pins of banks 1 and 2 from 155 um away, 105.6 um of it on M3 as its global route planned) read 212 ps estimated and 322.8 ps extracted, with 21% more wire capacitance and a longer RC delay than the estimate. The kit's technology LEF has no antenna rules and the platform has no diode cell, so check_antennas finds nothing and repair_antennas is not run. A violation would stop the stage. Detailed routing then runs until it is clean or has run 64 iterations. Its markers are counted, not judged, so that a layout with markers still reaches the GDS. While it runs, and while every later session routes, a strip of M5 two pitches wide (0.096 um, ``pin_keepout_width``) in front of each macro's pin edge is closed to routing, and it is removed again before the database is written, so no database, DEF or GDS holds it. The macro pins are M4 stubs ending at the macro edge, and M4's end-of-line keep-out reaches 0.048 um beyond each end. In run close-3 a net crossing lane 0's upper FIFO on M6 came down through M5 0.06 um from the pin edge, its M4 landing lay in the keep-out of two pin ends, and the detailed route left those 2 markers after 64 iterations and the ECO route 8 (runs/close_3.rst). With the strip closed, a net coming down beside the pins lands clear of their ends, and the pins keep their M4 escapes.

Repair after routing
--------------------

The detailed route stage writes its database and then extracts its wires with OpenRCX into detail_route.spef. Extraction drops the router's patches from the session's wires, so no stage extracts before it has written its database.

The ``eco`` stage (flow/eco.tcl) repairs the routed database in two sessions, one a mode, and routes once. The first reads detail_route.odb with that SPEF and constraints/func.sdc, and repairs setup at SS, by resizing and by swapping threshold voltages and pins only, and hold at SS and FF with a margin of 5 ps. The second reads its result with the same SPEF and constraints/shift.sdc and repairs hold only, since in ``shift`` the Gray pointers and the lane chains' last registers meet the core tree's registers and ``scan_out`` on one clock. Nets that the resizer does not touch keep their extracted parasitics. A net that it makes has none until the stage extracts again, and counts as an ideal wire; in the second session so do the nets that the first one changed. With repair_design and buffering setup repair in this stage, route-4's database lost 88 ps of setup at SS (run eco-4, runs/eco_4.rst): a new BUFx3 drove a 230 um net, and hold buffers went onto the same path. Slew is therefore repaired before routing, and this stage changes no net for setup. Hold buffers make short nets beside their loads.

Slew and capacitance misses that the extraction still shows are repaired on their extracted nets. Before its timing repair the first session reads the misses at SS and FF from detail_route.spef. The driver of each such net gets the weakest stronger master of its function (buffers and inverters only, SLVT) that leaves 5% of the limit at every load of the extracted net (``eco_slew_margin``), since the net is routed again. A net that no master clears keeps its driver and gets a repeater halfway to its far loads, as in the global route stage. After the second session, flow/eco_check.tcl reads eco.odb's extraction at SS, TT and FF in each mode and ends with status 4 on a slew or capacitance miss, or on a hold miss at SS or FF: in run close-3 a hold buffer that the first session had timed as an ideal wire left a lane 3 FIFO input 1.8 ps short at FF once routed, and the threshold-voltage stage then stopped the run. The check also writes the data pins short of hold to eco_hold_pins_func.txt and eco_hold_pins_shift.txt, and the round puts a delay buffer (a BUFx2, ``eco_hold_buffer``) right before each of them whose setup slack at SS is at least 50 ps, besides its own hold repair: on close-3's database the resizer's repair had called that FIFO input met, and one round left it at -1.8 ps. make then runs an electrical round (``ECO_MODE=electrical``): the same repair on eco.spef under constraints/func.sdc, hold repair at SS and FF, a detailed route of the changed nets and a new extraction, and checks again, up to two rounds (``ECO_ELECTRICAL_ROUNDS``). A round that fails leaves eco.odb as it was before it, and the rounds stop. In that trial the incremental router also left the input net of a new hold buffer, two cells from its driver, without global routes, and the detailed router left it open; every session now gives such a net guides on M1 to M3 over the gcells of its pins before it routes. Misses left after them are reported in eco_electrical_func.rpt and eco_electrical_shift.rpt and judged by sign-off. OpenSTA's fanout check crashes on this database, so fanout is left to sign-off.

After each repair, every cell that kept its master and place is locked for detailed placement, so only new and resized cells move. Each session then compares every signal net's pins, and the place and master of each cell on it, with the state before its repair, removes the wires of every net that differs and updates their global routes (``global_route -start_incremental`` before the repair, ``-end_incremental`` after). The second session then runs one detailed route, of at most 20 iterations, for the open nets of both sessions. The router moves a kept net out of an open net's way only when the kept net has global routes and a marker names it. The session therefore takes the global routes off every kept net except those that can stand in the way of an open net. These have a wire on M1, V1, M2, V2 or M3 over a new, moved or resized cell widened by two sites (0.108 um) on each side, or a pin on a cell that touches that widened box. The new, moved and resized cells of both sessions are found as the cells whose every signal pin is on an open net. The session then checks placement, routing and antennas, counts the router's markers, writes eco.odb, extracts again and reports the ``shift`` timing. The final stage reports ``func``.

In a trial on run route-1's database, with the database extracted in the same session, the router's first pass found 1,395,413 violations at 30%: the patches of the kept wires were gone. With the SPEF from the detailed route stage instead, the same trial found 5,419 after its first pass (run eco-1).

The route costs about the same for six nets as for eight hundred. Pin access covers every instance of the design, and iterations 0 and 1 visit every tile of the die, each tile taking about one CPU second to set up and check. Only the later iterations stop at the tiles with markers. Access points stored in the database cannot be reused, because the cells that the repairs add have none and the router then stops on an assertion. A second pass for the nets named by the first pass's markers would pay these costs again. In run route-3 that pass took 28 minutes, and the only markers it had to fix were end-of-line keep-outs at lane 0's upper FIFO pins, which detail_route.odb already has. Every ECO route finds them again.

The ``shift`` session on route-3's eco_func.odb, with the same 849 open nets and 383 new, moved or resized cells, is compared below (run record "ECO detailed route: cost and reach"). The detailed route time includes pin access, and the rerouted nets are the open nets routed plus the kept nets whose wires changed.

.. list-table::
   :header-rows: 1

   * - run
     - kept nets with global routes
     - passes
     - threads
     - detailed route (min)
     - nets rerouted
     - markers at the end
     - ``func`` setup at SS (ps)
   * - route-3
     - 39,432 sharing a 2.85 um tile with an open net
     - 2
     - 8
     - 60.9
     - 924
     - 8, all at the FIFO
     - -13.9
   * - eco-dev-a
     - 1,867 (this flow)
     - 1
     - 6
     - 44.4
     - 822
     - 5, all at the FIFO
     - -17.5
   * - eco-dev-b
     - none
     - 1
     - 6
     - 88.4
     - 1,598
     - 53, of them 22 shorts
     - -23.4

Without the global routes of any kept net (eco-dev-b), the open nets of the new hold buffers ended in shorts on M2 with kept wires over those cells, as in run eco-1, and the stage took longer. The 23 kept nets of those shorts are all in eco-dev-a's set. Run route-3's figures were taken at eight threads, and its old flow was not run again at six. The ``func`` setup of eco-dev-a is 3.6 ps worse than route-3's, on a long open net that both runs route afresh, and it is not explained yet. Pin access and the two full-die iterations still take about 39 of the 44 minutes.

Threshold-voltage ECO
---------------------

Added after release 1.0 and first run inside ``make signoff`` in close-2. The ``eco_vt`` stage (flow/eco_vt.tcl) reads eco.odb with eco.spef and constraints/func.sdc, and swaps each L or R cell on the paths that miss setup at SS to its SL master, in up to five passes; a swap is taken back when a path through the cell misses hold at SS or FF. The L, R and SL masters of a cell share their size and pins, so no wire changes and the extraction stays valid. The stage stops if any other change appears or hold misses, and writes eco_vt.odb, which the final stage reads. On close-1's ECO database it swapped 15 cells and took setup at SS from -15.1 to +0.3 ps in the flow's timing (runs/eco_vt_1.rst). It then gives the driver of each net whose loads exceed the slew limit at SS its SL master, with the same take-back on a hold miss: on close-1's ECO database 11 drivers took the slew misses from 72 to 28 (run V); in close-2 two drivers were swapped and the 8 misses stayed, 2.8 ps over at worst in sign-off.

The ECO stage's incremental global route allows congestion, as the global route stage does: in close-2 it ended congested after 261 changed nets (GRT-0116) and stopped the stage. Its detailed route can stop with DRT-1231, a pin without an access point, on a net that the session did not touch; the shift session then writes that pin's net to eco_access_nets.txt and ends with status 3, and make runs it again with those nets rerouted as well, up to three attempts. In close-2 the first attempt stopped on two SE pins of the scan enable tree, the second on a third, and the third routed with 0 markers.

Functional ECO
--------------

The first change of function after release 1.2 was made as a functional ECO on release 1.2's routed database (flow/eco_function.tcl, scripts/eco_cones.py, scripts/eco_rounds.sh, scripts/eco_config.py, mk/eco.mk, the patches in eco/ and signoff/osu_xc_eco.toml). Release 1.3's repairs of the frame writer add about 800 registers, 768 of them in the label table's copy of its entries, and these need clock tree leaves of their own. The ECO hangs each new register on the clock leaf of the nearest register of its unit, and the label table has few registers. Release 1.3 is therefore a new implementation of the repaired RTL, and the ECO's scripts, patches and configuration stay in the tree outside the build and CI. They run at commit 2f1e3cf, where the Makefile includes mk/eco.mk, and the rest of this section describes them there.

rtl/, tb/ and the stages above stay as release 1.2 has them, so that ``make final`` still rebuilds its layout. Each change of the RTL or the bench is a patch in eco/, and ``make eco-rtl`` applies them to copies in build/eco/rtl and build/eco/tb and writes build/eco/design.json for them. ``make eco-flow`` then runs the ECO in build/eco/flow (mk/eco.mk):

.. list-table::
   :header-rows: 1

   * - step
     - script
     - writes
     - work
   * - synthesis
     - synth.tcl
     - synth.v
     - the release's synthesis of the patched RTL
   * - cones
     - scripts/eco_cones.py
     - eco_cones.rpt, eco_patch.tcl
     - the register and macro inputs whose function changed, and the new registers, with the parts of their fan-in cones that the layout does not already have
   * - patch
     - eco_function.tcl
     - eco.odb, eco.spef, eco_removed_cells.txt, scan_chains.txt
     - the cones copied into the release's final database, dead gates removed, new cells placed with every other cell held, new registers clocked and stitched, the new cones sized and buffered, the ``core_clk`` pin narrowed, changed nets routed, extraction
   * - electrical and hold rounds
     - eco_check.tcl, eco.tcl
     - eco.odb, eco.spef
     - the release's rounds (Repair after routing, above)
   * - ``eco_vt``, ``final``, ``views``
     - as for the release
     - eco_vt.odb, final.*, views/
     - as for the release

``make eco-endpoints``, run after the ECO, times the changed register inputs again on its final layout (scripts/eco_endpoint_timing.tcl, eco_function_final.rpt, in the session set-up of the patch step) and prints them beside eco_function_before.rpt (release 1.2's extraction) and eco_function_after.rpt (the patch route's extraction), by scripts/eco_timing_compare.py: the same endpoints at three points of the ECO, for its run record. It is a report, not a check, and ``make signoff`` does not run it.

``make eco-views-check`` runs ``check-views``, ``views-compare`` and ``views-compare-cases`` on the ECO's views, and ``make eco-lane-sheet-doc`` writes doc/lane_timing.rst from the ECO's final database, each with the ECO's make variables, so that the ECO's build folder is taken as it is. ``make check-views FLOW_BUILD=build/eco/flow`` alone would not do: with the release's design file and no ECO variables, make finds the stage inputs changed and runs the release's stages in the ECO's folder again.

No tool computes a functional patch, so scripts/eco_cones.py compares the two netlists itself. It simulates both on the same 4,096 random values of every register, macro and clock-gate output and every input port, and an endpoint whose value differs, or that only the new netlist has, is changed. Equal values are no proof: a change that shows only under a rare condition went unseen by them (eco-signoff-1 in runs/eco_function_1.rst), so every endpoint that simulated equal is then proved equal by Yosys (``equiv_make`` and ``equiv_simple``) on the two netlists cut at the same registers, macros and ports, and one that is not proved counts as changed. Sign-off's ``equiv`` then proves the patched layout against the new netlist. Registers are paired by name first. Synthesis names some registers differently in the two netlists (a few numbered ones, and the words of egress port 0's buffer in another order), so the registers whose inputs then differ, or that lack a partner, are paired again by the value of their inputs while all of their outputs read one common value, until the pairing settles. Sign-off's ``equiv`` pairs registers by name, so the script also writes the new netlist with its renamed registers under the layout's names (synth_names.v), and the ECO's configuration names that file as ``files.synth``; only instance names of registers differ from synth.v.

Most of a changed endpoint's new cone computes functions that the layout already has. Copied whole, the cones of the 236 changed endpoints and 32 new registers were 4,086 unsized gates (eco-layout-8), and setup could not be repaired on them. The script therefore also simulates the layout's own netlist (the release's final.v, with its buffers and sizes) and looks each net of the new cones up among the layout's nets by value, as it is or inverted. A cone is copied only as far as the nets so found, and the layout net takes the copy's loads, through a new inverter where the match is inverted. Where several layout nets carry the function (a buffer tree, a cloned gate), the patch takes the one whose driver is nearest to the registers that the new net feeds, by the places in the release's final.def; taking the one with the fewest loads put new cells between far branches and their own loads, and the routed patch missed setup by 1.7 ns (eco-layout-11). Each net where a copy stops is proved equal to its layout net by Yosys on the two netlists cut at registers, macros and ports. A pair that is not proved rules that function out for the new net, and the copy continues behind it. Yosys's ``equiv_simple`` proves each pair with the pairs in its cone taken as equal, so a round's proofs hold only when none of its pairs fails: every round proves all pairs in use again, and the patch is taken from the first round in which all of them are proved (the endpoint proof above is repeated in the same way). Without that rule, pairs proved on the strength of pairs that later failed stayed in the patch, and sign-off's ``equiv`` found 144 frame-writer registers of eco-layout-13 unequal to the new netlist (run eco-logic-13). A new buffer drives the new loads of a reused net that gets four or more, so that the stage can size it, since the release's own driver is held. On release 1.2's layout the patch copies 1,443 gates, adds 121 inverters and 68 buffers, and reuses 730 layout nets, against 4,086 gates for whole cones (run eco-cones-reuse-4).

flow/eco_function.tcl reads the release's final database with its extraction, removes the fill, and creates the cones' gates under the prefix ``eco_`` and the new registers under their RTL names, as SDFH cells like every other register. The inputs of the cones are the database's register outputs, found by name. Each changed input is then disconnected and joined to its new cone. A gate that drives nothing after that is removed, and so on backwards; the cells that drove nothing before the patch stay, since they are the clock tree's dummy loads (``clkload*``). The new cells start at the mean place of the cells that they connect to and are legalized with every other cell locked, so no cell of the release moves. The copied gates are synthesis's, unsized and unbuffered, and their paths missed setup by up to 233.5 ps at SS once routed (runs/eco_function_1.rst). The resizer therefore repairs them on placement estimates before routing, with every cell and net of the release dont_touch except the nets that reach a new cell, so that it can only size the new cells and buffer the new logic. Its setup repair only sizes, since buffering a release net that feeds new and held cells stopped it (RSZ-3006 in eco-layout-8). The new cells are then legalized again with every other cell locked. The estimate is optimistic for the new nets: the worst cone path read +7.8 ps after the resizer and -73.2 ps once routed and extracted in eco-layout-7, which the release's threshold-voltage stage then has to close. Each new register takes the clock leaf and scan enable of the nearest register of its own unit on the same clock, and follows that register in its scan chain; the stage writes the chain list of the ECO's build.

The open nets (changed, or routed afresh) are routed globally by a plain ``global_route``, which routes only nets without wires and reads the kept nets' detailed wires as no load, with no layer adjustment. The release's ECO stage uses an incremental route, which counts the kept wires gcell by gcell (0.57 um); in the frame writers' region they fill most tracks, and the incremental route took new nets around the region, up to ten times the distance between their pins: setup read -1,130.4 ps at SS with the release's adjustments (eco-layout-13) and -877.6 ps without them (eco-layout-15). From the plain route's guides the detailed router fits the new nets between the kept wires, moving the movable kept nets described below, and with the same patch it reached 0 markers at -74.8 ps before the electrical rounds, the new nets' routed length halved (eco-route-2, runs/eco_function_1.rst). The stage also narrows the ``core_clk`` pin to M5's minimum width on the track of the via that reaches it (flow/clock_pin_fix.tcl), which mends rule M5.W.3 at the pin (release 1.2's open item). Nets whose pins changed or whose cells are new lose their wires and are routed again by that global route and the detailed router. The kept nets near new cells stay movable, as in the release's ECO stage, but the router moves no net without guides, and the release's ECO sessions left guides only on the nets that they let it move. Each movable kept net therefore gets guides rebuilt from its own wires: the gcells of each wire on its layer and of each via on both of its layers. Without them the router stalled at 120 shorts on M2 between kept wires and new cells (runs/eco_function_1.rst). When the router still ends with markers, the kept nets in them are written to the access file and the session ends with status 3, so that make runs it again with those nets routed afresh (guides on M1 to M7 over the gcells of their pins), up to three attempts.

``make eco-signoff`` runs sign-off on the ECO's configuration (signoff/osu_xc_eco.toml, written by scripts/eco_config.py from the release's) and the project's checks on the patched layout, into build/checks/eco. The configuration has the release's limits, the patched RTL and bench, the ECO's netlist and layout, a ``[frozen]`` table against the release's final database (ports, pins, pin order, outline and placement kept; the ``core_clk`` pin and the removed gates of eco/removed_cells.txt excepted) and the ECO's own goals: at most 2,000 cells added (the patch holds 1,664 with the new registers), none moved, and at most 6,000 nets routed again. At commit 2f1e3cf ``make signoff`` runs release 1.2's sign-off beside the ECO and its sign-off.

Fill, GDS and extraction
------------------------

The final stage reads eco_vt.odb, fills every free site with FILLER and FILLERxp5 cells (no decap after routing, since decap cells can break spacing to existing wires), narrows the ``core_clk`` pin to M5's minimum width on the track of the via that reaches it (flow/clock_pin_fix.tcl), since the floorplan places it twice that width and rule M5.W.3 forbids it, checks the grid again, and writes final.odb, final.def and final.v (without taps and fill) before extraction, which drops the router's patches. The GDS is streamed by KLayout with the platform's def2stream.py from final.def, with the kit's GDS of the LVT, RVT and SLVT cells. KLayout reads the LEF files relative to the DEF, so the stage writes its technology file (klayout.lyt) beside the DEF. The kit ships no layout for the fakeram and fakeregfile macros, so they stay empty cells (``GDS_ALLOW_EMPTY=fake.*``). Any other cell without layout stops the stage.

Parasitics are extracted by OpenRCX with the platform's rules. The kit has one set of rules, so the SS and FF corners read the same SPEF. The platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm a square before its grid checks.

Hand-off views
--------------

``make views`` writes build/flow/views/ from final.odb.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - osu_xc.gds
     - copy of final.gds
   * - abstract
     - osu_xc.lef
     - write_abstract_lef with occupied layers bloated, in the SS session
   * - timing models for setup
     - osu_xc_ss.lib, osu_xc_ff.lib
     - write_timing_model, one OpenROAD session a corner
   * - timing models for hold
     - osu_xc_ss_min.lib, osu_xc_ff_min.lib
     - the setup model of the corner with its output tables from the earliest arrival (views_min.tcl), one more session a corner
   * - parasitics
     - osu_xc_ss.spef, osu_xc_ff.spef
     - copies of final.spef (the kit has one rule set, so both carry the same RC)
   * - netlist
     - osu_xc.v
     - copy of final.v
   * - constraints
     - osu_xc_func.sdc, osu_xc_shift.sdc
     - write_sdc after reading each mode's SDC on the extracted layout

Each timing model comes from its own session with only its corner loaded, so that no model mixes the two corners. write_timing_model writes each output's arcs from the late arrival only, so a second session a corner rewrites them from the early arrival for the hold model (the integration note of osu_xc, section Timing models). The models are written from a copy of constraints/func.sdc without ``set_driving_cell`` (views/func_model.sdc), because write_timing_model counts the clock port's driving cell into every arc.

Checks
------

flow/check_global_place.tcl runs right after global placement, and the stage fails with it. It stops on an unconstrained endpoint, an input with no input delay other than the asynchronous resets, a register clock pin with other than one clock, a macro that is not fixed, not R0 or MY, outside the core, off the M4 tracks or overlapping another, an unconnected supply pin, a supply net without block pins, and a grid that check_power_grid rejects. A constraint that names nothing stops every stage that reads the SDC. OpenSTA's own multiple-clock check ignores case analysis, so it flags every register behind a clock mux. The stage therefore counts the clocks that actually reach each clock pin.

scripts/check_floorplan.tcl holds the floorplan and the placed database to the targets above (utilization at the floorplan, core height and aspect, macro orientation and pins facing a clear channel, keep-outs, pin sides, quarters and layers, routing and supply layers, scan flops and chains). ``make check-floorplan`` runs it on place.odb, and ``PLACED_DB=global_place`` on the database that CI places. ``make check-floorplan-cases`` and ``make check-global-place-cases`` run the two checks on each bad input in tests/cases/floorplan/ and tests/cases/global_place/. Each case edits the session's copy of the database, the settings or the constraints, and the check must fail with the message that the case names.

Results
-------

The figures below come from one pass of the flow in build/flow, from synthesis of the current RTL (``STAGING_DEPTH`` 6) to the hand-off views at ``THREADS=6``. Up to placement they are at SS with ideal clocks. From the clock tree on, clocks are propagated and both corners are loaded. Parasitics are estimated from placement up to the clock tree stage, from the global routes at global routing, and extracted by OpenRCX in the final stage.

.. list-table::
   :header-rows: 1

   * - figure (``func``)
     - floorplan
     - global placement
     - placement
     - clock tree
     - global route
     - final
   * - utilization
     - 48.0%
     -
     - 50.1%
     - 50.5%
     - 50.6%
     - 50.6%
   * - standard cells without taps and fill
     - 63,632
     -
     - 64,380
     - 68,674
     - 69,290
     - 69,290
   * - worst setup slack, SS
     -
     - -165.7 ps
     - 7.4 ps
     - 5.3 ps
     - -31.9 ps
     - -46.0 ps
   * - total negative setup slack, SS
     -
     - -20,821 ps
     - 0
     - 0
     - -34.6 ps
     - -1,988 ps
   * - worst hold slack, SS
     -
     -
     -
     - 19.0 ps
     - 20.3 ps
     - 18.6 ps
   * - worst hold slack, FF
     -
     -
     -
     - 2.2 ps
     - 4.0 ps
     - -2.4 ps
   * - worst setup slack, FF
     -
     -
     -
     - 210.3 ps
     - 194.7 ps
     - 200.7 ps
   * - slew, capacitance, fanout misses
     -
     -
     - 0, 0, 0
     - 0, 0, 0
     - 9, 0, 0
     - 23, 0, 0
   * - SLVT share
     - 14.9%
     -
     - 8.6%
     -
     -
     - 11.7%

The clock tree column is cts_func.odb, before the shift repair. The shift repair added 313 hold buffers (68,987 cells, 50.6%). In ``shift`` that second session started from a worst hold slack of -162.7 ps over 56 endpoints, at the first stages of the Gray pointers, and ended at 22.9 ps (SS) and 4.7 ps (FF). Global placement is timed right after stitching, before any repair, so its long scan nets are unbuffered, and placement repairs them.

.. list-table::
   :header-rows: 1

   * - clock tree (SS, check-clocks on cts.odb)
     - insertion
     - skew
     - target
   * - ``core_clk``
     - 359.7 ps
     - 44.4 ps
     - 350 ps, 80 ps
   * - ``rx_fclk0``
     - 137.5 ps
     - 9.0 ps
     - 250 ps, 25 ps
   * - ``rx_fclk1``
     - 133.2 ps
     - 1.7 ps
     - 250 ps, 25 ps
   * - ``rx_fclk2``
     - 134.1 ps
     - 3.2 ps
     - 250 ps, 25 ps
   * - ``rx_fclk3``
     - 136.8 ps
     - 6.1 ps
     - 250 ps, 25 ps

These figures are from ``make check-clocks`` on cts.odb, with the 5% late derate and wires estimated from placement. The core tree misses its insertion target by 9.7 ps. Its registers arrive from 309.7 to 354.4 ps and its macro clock pins up to 359.7 ps. The path to the root has the pin, the AO22x2 mux (27 ps), the trunk buffer at the mux (21 ps), a repeater that the tree builder put on the trunk (26 ps) and its root buffer (28 ps) ahead of eight levels of the H-tree. Each lane skew is taken over the lane's 74 capture registers.

Global routing left no overflow on any layer (13 of 20 extra passes), with 1.07 m of wire. Detailed routing ended clean after 9 iterations: 33,000 markers after the first (most of them end-of-line keep-out and shorts on M2), 6,111 after the second and none after the ninth. check_antennas found nothing, since the kit has no antenna rules. The final stage placed fill in every free site, passed check_placement and both grid checks, and streamed final.gds with only the four fake macros empty.

After extraction the slow corner misses setup by 46.0 ps (total -1,988 ps). The worst paths run from the writers' head requests and resets through a bank's arbiter to its macro pins (bank 4 from lane 3), and one from ``clear_busy`` to the label table macro. The fast corner misses hold by 2.4 ps on four paths from a lane's capture registers to its FIFO macro's write data (-6.5 ps in all). 23 pins exceed the slew limit of 320 ps, by up to 66 ps, the worst of them at the free-slot registers of the queue manager. All of these are open.

.. list-table::
   :header-rows: 1

   * - clock tree (SS, check-clocks on final.odb with final.spef)
     - insertion
     - skew
   * - ``core_clk``
     - 394.5 ps
     - 67.0 ps
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 124.6 to 128.8 ps
     - 2.6 to 7.9 ps

With extracted wires the core tree is 35 ps later than the estimate and misses its 350 ps target by 44.5 ps, while its skew stays within 80 ps. The lane trees meet both targets.

.. list-table::
   :header-rows: 1

   * - stage
     - time (wall)
     - peak memory
   * - synthesis
     - 1.8 min
     -
   * - floorplan and scan
     - 2.7 min
     -
   * - global placement and its checks
     - 8.2 min
     -
   * - placement
     - 4.8 min
     -
   * - clock tree and shift repair
     - 7.8 min
     - 1.9 GB
   * - global route
     - 20.1 min
     - 2.8 GB
   * - detailed route
     - 82 min
     - 16.8 GB
   * - final
     - 10 min
     -
   * - views
     - 8.8 min
     - 2.3 GB

Peak memory is that of the make command of the stage, as /usr/bin/time gives it. Global routing took 14 minutes of the 20.1 in the router, which needed 13 of its 20 extra passes to clear every overflow.

What was not run on this layout: sign-off (timing, layout, DRC and LVS decks, power and IR drop) and ``signoff run --early``. The views were written but not read back into a top level. ``make check-scan`` on final.v stopped before simulating, because it has no model of the ICGx4 to which this flow resizes the response buffer's clock gate.
