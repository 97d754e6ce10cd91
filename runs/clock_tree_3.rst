Core clock insertion on the new RTL
===================================

Route-4's routed, extracted layout missed the ``core_clk`` insertion target: 363.8 ps against 350 (``check-clocks``, SS, with the constraints' 5% late derate). This record reads where the time goes and gives runs cts-A and cts-B, which built the tree again on route-4's placed database with larger sink clusters (flow/cts.tcl with the tree options replaced, three threads each, through the clock tree stage's timing repair). Their figures are estimates from placement (clock wires on M5), not routed.

Where the time goes
-------------------

Route-4, extracted, launch clock of the worst setup path (``report_checks -format full_clock_expanded``, abridged):

.. code-block:: text

     1    4.0   25.4    9.6    9.6 ^ core_clk (in)
     1   12.4   74.4   44.6   54.2 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
     2   19.8   24.3   38.9   93.1 ^ core_clk_trunk20009/Y (BUFx16f_ASAP7_75t_SL)
     2   33.6   40.2   40.6  133.7 ^ clkbuf_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     4   28.1   35.6   44.9  178.6 ^ clkbuf_1_0_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     4   21.6   28.7   38.0  216.6 ^ clkbuf_3_1_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     4   22.6   29.7   37.6  254.2 ^ clkbuf_5_6_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
    10   19.4   25.8   36.0  290.2 ^ clkbuf_7_25__f_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     9    6.1   16.8   30.6  320.8 ^ clkbuf_leaf_209_clock_regs/Y (BUFx8_ASAP7_75t_SL)

- Registers arrive at 290.9 to 345.8 ps; the latest sink is bank 3's clock pin at 363.8 ps, and the next macro is bank 2 at 333.8 ps.
- Bank 3's clock buffer hangs on the leaf parent net whose driver is nearest its pin, and that driver is 65.5 um away (the clock tree stage's log): no register sits near bank 3, in the bank array.
- 134 ps pass before the first branch: the pin, the clock mux, the trunk buffer and the root buffer, over the 95 um from the south pin to the centre of the bank array.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - tree options
     - leaves after clustering
     - clock tree cells
     - registers (ps)
     - latest sink (ps)
   * - route-4 (tree stage)
     - buffers every 60 um, clusters by the buffers' load limit
     - 1,294
     - 3,028
     - 277.7 to 322.5 (skew 44.9)
     - 338.4, bank 3
   * - cts-A
     - as route-4, with clusters of 30 within 60 um
     - 376
     - 674
     - 269.2 to 328.4 (skew 59.2)
     - 328.4, a lane 0 writer register
   * - cts-B
     - as route-4, with clusters of 40 within 80 um
     - 282
     - 564
     - 270.6 to 333.5 (skew 62.9)
     - 333.5, a lane 0 writer register

Route-4's tree stage estimate was 23.3 ps early at the latest register and 25.4 ps at bank 3 against the extraction. With the same growth cts-A would reach about 352 ps, and its register skew would grow by some 15 ps. Larger clusters cut the tree to a quarter of its cells but made the leaves slower, as cts-exp-1 c30 did on route-1 (runs/clock_tree_2.rst), so neither setting was taken into the flow.

Status
------

The target is missed in route-1 (394.5 ps), route-3 (363.5 ps) and route-4 (363.8 ps), each after a change recorded in runs/clock_tree_2.rst, runs/route_3.rst and runs/route_4.rst. Left untried: the trunk and upper tree levels on M6 and M7 under a non-default rule, a macro buffer fed from a level nearer the root where no leaf parent is near, and a root nearer the registers than the centre of the bank array.
