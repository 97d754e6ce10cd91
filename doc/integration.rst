Integration of osu_xc
=====================

``osu_xc`` is handed to chip integration as a hard block with its GDS, LEF abstract, Liberty timing views for the slow and fast corners, netlist, SPEF and the constraints of both modes. This note gives what the chip must provide and what it can rely on. Ports and protocols are in the interface note of osu_xc, and the internal plan in the plan of osu_xc.

Outline and pins
----------------

The die is 318.384 x 191.43 um and the core 314.064 x 187.11 um, with the core 2.16 um inside the die on every side. Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on the south edge. The ingress lanes are on the west edge with lane 0 at the north, the egress ports on the east edge with port 0 at the north, and ``core_clk``, the resets and the scan ports on the south edge with ``core_clk`` at its middle. Signals are routed on M1 to M7 inside the block, and M8 and M9 carry only the power grid, so the chip may route over the block on layers above M9 only.

Power
-----

The block has one supply, VDD, and ground, VSS. Both are brought out as north-south M9 straps, 1.6 um wide and 7.2 um apart for each net, across the full height of the core. We assume that the chip feeds the block from its bump array, with the bumps of each rail 50 um apart, VDD and VSS alternating east-west (VDD at x = 25 + 50k um and VSS at x = 50 + 50k um, k = 0 to 5, die coordinates), in four rows at y = 20, 70, 120 and 170 um. Each bump is a 16 um pad that joins every M9 strap of its net under it: two or three straps. The feed points given to sign-off's IR-drop analysis are points every 3.6 um along those straps under each pad, written by flow/feed_points.tcl from the floorplan (256 a rail). A chip that feeds the block more sparsely, or with smaller pads, must repeat that analysis with its own points, since the block's limit of 3% a rail assumes these.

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

Port budgets
------------

The ingress data of each lane changes 300 ps (minimum) to 560 ps (maximum) after the rising edge of its forwarded clock at the pins. The block captures it within that window, and the per-lane timing sheet gives the setup and hold it needs at the pins at both corners.

The egress data has 650 ps of output delay, and the credits 650 ps of input delay, of the 1,000 ps period. Both are counted from the mean arrival of ``core_clk`` at the block's registers, so the block's port paths use the remaining 350 ps. The chip must balance its tree to the mapper against the block's tree, so that both sides see the same clock edge.

Resets
------

``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are asynchronous and active low. Each must stay low for at least 16 ns, with the clocks that it clears running, except that a lane may be reset with its forwarded clock stopped. A lane accepts a frame whose word 0 reaches the pins 40 ns or more after that lane's reset rises, with its forwarded clock running. After the core reset, frames are accepted from 300 ns after the release, and no port sends before 256 cycles after it. The egress ports stop sending within 3 core cycles after ``core_rst_n`` falls.

Test
----

``scan_mode`` and ``scan_enable`` are 0 in functional operation. In ``shift`` mode both are 1 and every register runs on ``scan_clk`` through the block's clock muxes. The block has 16 scan chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 3 hold the ``rx_fclk`` registers of lanes 0 to 3, and chains 4 to 15 the ``core_clk`` registers. The scan flops have only an inverting output, so a chain's output is the input inverted once for each flop that it passes. The reset synchronizer flops are not in any chain.

Views and their limits
----------------------

The SRAM macros have a typical view only. Every timing figure through a macro pin is an estimate, with a 10% derate on the macros in the constraints. The Liberty views of the block are written from an SDC without driving cells, one session a corner.
