Flow of osu_xc
==============

``osu_xc`` is built flat by our own Yosys and OpenROAD scripts in flow/, one per stage, each reading the previous checkpoint and writing its own under build/flow/. The settings of every stage are in flow/settings.tcl, and the stages are driven by mk/flow.mk. Figures rest on the kit's slow corner (SS, 0.63 V, 100 C). The SRAM macros have a typical view only, so every figure that includes a macro path is an estimate.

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
     - global_place.tcl, check_global_place.tcl
     - global_place.odb
     - synthesis buffers removed, tie cells split, timing-driven global placement, the checks that gate a landing
   * - ``place``
     - place.tcl
     - place.odb, place.v, place.png
     - port buffers, repair_design, detailed placement, repair_timing at SS, reports

A stage reruns when the content of one of its inputs changes: its script, the sections of the settings that it reads, the constraints, the RTL or the previous checkpoint. Each stage keeps a stamp of their hashes (``*.inputs``), which is rewritten only when a hash differs. ``THREADS`` (default 8) is passed to ``set_thread_count`` and to read_slang. ``make place`` works from a clean checkout.

Synthesis
---------

Synthesis is flat and reads the macros and kit cells as black boxes from their Liberty, so the macro models in rtl/macros/ are never read. Registers are renamed after the bit that they hold (``g_lane[0].u_lane_receiver.capture_data[53]_reg``) before flop mapping, which keeps equivalence simple and lets the constraints find the synchronizers by name. DFFHQx4 has no scan twin and is barred with the kit's own dont-use list, so every register maps to DFFHQNx1.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - value
   * - standard cells
     - 56,918, of which 5,359 are ABC buffers
   * - cell area
     - 8,095 um2 (7,704 um2 without the buffers)
   * - registers
     - 12,004, of which 26 are reset synchronizer flops (DFFASRHQNx1)
   * - threshold voltage
     - LVT 23.1%, RVT 61.0%, SLVT 15.9%
   * - macros
     - 24, 18,959 um2 by their LEF

Outline
-------

The utilization is (standard cells + taps + macros) / core, as OpenROAD and sign-off count it, and it starts at 48%. The core height is set by the bank array: two rows of 84 um banks against the north and south core edges, with the central channel between them. 693 rows of 0.27 um give 187.11 um and a channel of 19.11 um.

* Cells and taps at the floorplan are 8,387 um2 (the netlist above and 7,784 tap and end cells), macros 18,959 um2.
* The core needs 27,346 / 0.48 = 56,970 um2, so it is 56,970 / 187.11 = 304.5 um wide. We take 5,635 sites of 0.054 um (304.29 um), which gives 48.0%.
* The core is 304.29 x 187.11 um, an aspect ratio of 1.63 with the long side east-west. The die adds 2.16 um on each side (308.61 x 191.43 um).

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
     - 225.32 to 304.29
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
     - 10.8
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
     - 21.6
     - mesh
   * - M9
     - north-south
     - 1.6
     - 21.6
     - mesh and the block's supply pins

Every macro has its supply pins on M4, as stripes across its width. A macro grid adds the M4 to M5 vias where the core's M5 straps cross them. The V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, because the default arrays break the kit's cut spacing rules. The platform gives M8 and M9 no resistance, which the grid check needs, so the flow sets 8.4e-3 and 8.9e-3 before it. Signals are routed on M2 to M7 and clocks on M4 to M7, so M8 and M9 carry only the grid.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and threshold voltage, with the same name, SE on ``scan_enable``. The reset synchronizer flops have no scan twin and stay plain. Until the chains are stitched, SI is tied to ``scan_enable``, which is constant in either mode and costs no cell. The 16 chains are assigned to the scan ports as follows, and the constraints depend on it:

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - registers
   * - 0 to 3
     - ``scan_in[L]``, ``scan_out[L]``
     - the ``rx_fclkL`` registers of lane L
   * - 4 to 15
     - ``scan_in[4]`` to ``scan_in[15]``, ``scan_out[4]`` to ``scan_out[15]``
     - the ``core_clk`` registers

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
   * - port buffers
     - BUFx4_ASAP7_75t_L
     - the drive that the constraints assume outside

Clock nets are estimated on M5, the other nets with the platform's layer RC. Case analysis hides ``scan_mode`` and ``scan_enable`` from repair_design, so both are left free while it runs. Without that, the ``scan_enable`` net, which reaches about 24,000 SE and SI pins, kept one buffer and a slew of 70 ns.

Checks
------

flow/check_global_place.tcl runs right after global placement, and the stage fails with it. It stops on an unconstrained endpoint, an input with no input delay other than the asynchronous resets, a register clock pin with other than one clock, a macro that is not fixed, not R0 or MY, outside the core, off the M4 tracks or overlapping another, an unconnected supply pin, a supply net without block pins, and a grid that check_power_grid rejects. A constraint that names nothing stops every stage that reads the SDC. OpenSTA's own multiple-clock check ignores case analysis, so it flags every register behind a clock mux. The stage therefore counts the clocks that actually reach each clock pin.

scripts/check_floorplan.tcl holds the floorplan and the placed database to the targets above (utilization at the floorplan, core height and aspect, macro orientation and pins facing a clear channel, keep-outs, pin sides, quarters and layers, routing and supply layers, scan flops and chains). ``make check-floorplan`` runs it on place.odb, and ``PLACED_DB=global_place`` on the database that CI places. ``make check-floorplan-cases`` and ``make check-global-place-cases`` run the two checks on each bad input in tests/cases/floorplan/ and tests/cases/global_place/. Each case edits the session's copy of the database, the settings or the constraints, and the check must fail with the message that the case names.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS, func, ideal clocks)
     - floorplan
     - global placement
     - placement
   * - utilization
     - 48.0%
     -
     - 50.0%
   * - standard cells without taps
     - 56,918
     -
     - 58,096
   * - worst slack
     -
     - -17.1 ps
     - 5.3 ps
   * - total negative slack
     -
     - -54.9 ps
     - 0
   * - SLVT share
     - 15.9%
     -
     - 9.9%
   * - slew, capacitance, fanout misses
     -
     -
     - 0, 0, 0

A clean rebuild repeats these figures exactly. An earlier run of the same netlist, with the checks still inside the global placement script, gave 18.4 ps after placement, and we have not traced the difference.

The worst paths at placement all pass the same-cycle arbitration of a bank. They start at the register that drives a frame writer's ``reset`` (which gates ``write_request``) or at its staging read pointer, and end at a bank's write data and address pins or back in a writer's head registers (``head_slot_q``, ``head_bank_q``, ``head_request_q``) through another writer's grant. The longest run from lane 3 at the south-west corner to bank 5 at the north-east corner of the array. ``signoff run --early`` passes its lock, placement, sdc, constrained and exceptions checks on both global_place.odb and place.odb, in both modes. Clock trees, hold repair, routing and extraction have not been run, so these figures carry no clock skew and no routed wire.
