Core clock insertion
====================

Runs cts-exp-1 to cts-exp-3 built the clock trees alone on the placed database of run route-1 (commit 416734e RTL), each stopping after the tree and before timing repair, at two threads each. They decided the clock tree settings of run route-2. Figures are at SS, with wires estimated from placement (clock wires on M5) and the constraints' 5% late derate, as ``check-clocks`` reads them.

The miss
--------

Run route-1 missed the ``core_clk`` insertion target of 350 ps: 359.7 ps after the tree and 394.5 ps on the routed, extracted layout. Its launch clock path into the frame memory (OpenSTA, ``report_checks -format full_clock_expanded`` on the routed layout, abridged):

.. code-block:: text

     1    5.5   31.1   13.4   13.4 ^ core_clk (in)
     1    2.5   20.6   27.2   40.6 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
     1    9.3   13.1   20.6   61.6 ^ core_clk_trunk21606/Y (BUFx16f_ASAP7_75t_SL)
     2   20.5   22.2   21.6   89.1 ^ wire21607/Y (BUFx16f_ASAP7_75t_SL)
     1    2.4   10.1   19.6  120.6 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
     2   29.1   33.5   22.0  142.7 ^ clkbuf_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     1   14.4   20.7   21.7  170.4 ^ clkbuf_1_0_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     2   16.0   22.5   23.3  203.7 ^ clkbuf_1_0_1_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     2   18.8   25.1   22.6  230.5 ^ clkbuf_2_0_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     4   14.4   20.4   21.8  257.9 ^ clkbuf_3_1_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     4   18.5   24.3   23.0  286.2 ^ clkbuf_5_6_0_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     7   13.7   18.8   22.2  312.3 ^ clkbuf_7_24__f_clock_regs/Y (BUFx12f_ASAP7_75t_SL)
     8    6.9   17.5   26.8  341.0 ^ clkbuf_leaf_169_clock_regs/Y (BUFx8_ASAP7_75t_SL)

Diagnosis, from this path and the tree builder's log:

- 143 ps pass before the tree's first branch. The trunk buffer stood beside the mux at the south pin, and the tree builder added a repeater (``wire21607``) 58 um north of it, then a root buffer for the registers (``clkbuf_regs_0_core_clk``) that drives only the register tree's first buffer beside it. The builder makes that root buffer when it splits the sinks into registers and others (here the response buffer's clock gate).
- Each level-1 branch of the H-tree carries two buffers (``clkbuf_1_0_0`` and ``clkbuf_1_0_1``), at the builder's default buffer spacing.
- Each frame-memory clock pin got its buffer at the pin, fed from the parent net of the nearest leaf: the wire into that buffer added 29 ps.

Experiments
-----------

Each row is one tree on the same placement. "Trunk and root" is the flow of run route-1 for cts-exp-1, and for cts-exp-2 and 3 the trunk buffer halfway from the mux to the core centre and the registers' root buffer removed after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - trunk and root
     - tree options
     - macro buffer
     - registers (ps)
     - insertion (ps)
   * - cts-exp-1 base
     - route-1
     - defaults (clusters of 10, 1,181 leaves, depth 7 to 8)
     - at the pin
     - \-
     - 358.3 (bank 3 clock pin)
   * - cts-exp-1 c30
     - route-1
     - clusters of 30 within 60 um (372 leaves, depth 6 to 7)
     - at the pin
     - \-
     - 357.5: a BUFx8 leaf drove 30 registers in 70 ps
   * - cts-exp-1 c20
     - route-1
     - clusters of 20 within 50 um
     - at the pin
     - \-
     - 360.6
   * - cts-exp-1 c30b
     - route-1
     - clusters of 30, BUFx12f leaves
     - at the pin
     - \-
     - 365.0 (bank 3 clock pin)
   * - cts-exp-2 base
     - halfway, root removed
     - defaults
     - at the pin
     - \-
     - 346.5 (bank 3 clock pin, 60.6 ps in its buffer and input wire)
   * - cts-exp-2 c20b
     - halfway, root removed
     - clusters of 20, BUFx12f leaves
     - at the pin
     - \-
     - 349.4 (bank 3 clock pin)
   * - cts-exp-2 c30x16
     - halfway, root removed
     - clusters of 30, BUFx16f leaves
     - at the pin
     - \-
     - 353.5 (bank 3 clock pin)
   * - cts-exp-3 base
     - halfway, root removed
     - defaults
     - beside the parent's driver
     - 299.2 to 337.1
     - 395.0: the macro buffer's output wire added 85 ps
   * - cts-exp-3 d100
     - halfway, root removed
     - buffers every 100 um
     - beside the parent's driver
     - 275.6 to 360.2
     - 379.9
   * - cts-exp-3 d60
     - halfway, root removed
     - buffers every 60 um
     - beside the parent's driver
     - 278.2 to 317.4
     - 367.9
   * - cts-exp-3 v_d60
     - halfway, root removed
     - buffers every 60 um
     - halfway from the nearest parent driver to the pin
     - 278.5 to 317.4
     - 319.7 (bank 4 clock pin)
   * - cts-exp-3 v_d50
     - halfway, root removed
     - buffers every 50 um
     - halfway from the nearest parent driver to the pin
     - 288.6 to 331.4
     - 355.6
   * - cts-exp-3 v_d80
     - halfway, root removed
     - buffers every 80 um
     - halfway from the nearest parent driver to the pin
     - 271.8 to 332.4
     - 332.4

Fix
---

Run route-2 takes the settings of v_d60 (flow/cts.tcl and flow/settings.tcl, CLOCK TREE): the trunk buffer halfway from the mux to the core centre, the registers' root buffer removed after the tree, buffers every 60 um along the branches, and each macro's clock buffer on the leaf parent net whose driver is nearest the pin, halfway between them. After the tree, insertion fell from 359.7 to 319.7 ps and the register skew from 44.4 to 38.9 ps. Run route-1 gained 35 ps of insertion from the tree to the routed layout; the same growth would leave about 355 ps, so the target may still be missed after routing. Run route-2's figures are in its own record.
