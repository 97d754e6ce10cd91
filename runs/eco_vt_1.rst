Threshold-voltage ECO on close-1
================================

After release 1.0, a stage was added between the ECO stage and the final stage (flow/eco_vt.tcl, ``make eco_vt``). Close-1 missed setup at SS by 15.1 ps at two endpoints (bank 10 and 11's write data), 9.8 ps of it before the ECO stage and the rest from the ECO stage's hold buffers on the same paths (runs/close_1.rst). The new stage swaps the cells on the paths that miss setup to their SL masters. An L, R and SL master of one cell have the same size and pins and differ only in their implant layers (the kit's LEF, compared for ``BUFx2``), so the wires stay as routed and eco.spef still holds. A swap is taken back when a path through the cell then misses hold at SS or FF. The stage stops when a change is anything but such a swap, or when hold misses.

Runs
----

- vt-1: the stage on close-1's eco.odb and eco.spef, three threads, from a scratch copy of the script. In its first form the resizer's own move (``repair_timing -setup -sequence vt_swap``) crashed in ``RepairSetup::repairSetup_Legacy``, so the stage makes the swaps itself. Its electrical report first crashed in OpenSTA's fanout check after the swaps, and now counts slew and capacitance only.
- vt-2: the stage and the final stage from a clone with the stage wired into mk/flow.mk, on copies of close-1's eco.odb, eco.spef and synth.v, five threads.

.. list-table:: Flow timing with eco.spef, ``func``
   :header-rows: 1

   * - figure
     - close-1 after its ECO stage
     - after the stage (vt-1)
   * - setup WNS and TNS at SS
     - -15.1 ps, -29.2 ps
     - +0.3 ps, 0.0 ps
   * - hold WNS at SS and FF
     - +20.4 ps, +2.6 ps
     - +20.4 ps, +2.6 ps
   * - cells swapped to SL
     - \-
     - 15 (one pass; no swap taken back for hold)
   * - pins over the slew limit at SS
     - 72
     - 72

The final stage on eco_vt.odb (vt-2, extracted afresh) reported the same: setup +0.3 ps at SS, hold +20.4 ps (SS) and +2.6 ps (FF), 72 slew pins, 73,615 cells.

Run so-5 ran ``signoff run --only equiv,structure,slack,clocks,electrical,sdc,constrained,exceptions -j 8`` on vt-2's final database, from the same clone (sign-off configuration and pending list of commit 71dc2cc). Its line:

.. code-block:: text

   SIGNOFF FAIL osu_xc (not signed off): 5 passed; failed: slack; open: clocks, electrical; not run: lock, design, ...

``slack`` failed only on its pending row: "nothing fails under the pending row osu_xc:slack:setup/func/SS: remove the row". Setup at SS is +0.35 ps (lane 0's ``stage_read_pointer[1]`` to bank 10's ``wd_in[53]``), +89.4 ps at TT and +136.7 ps at FF; hold is +20.4 ps at SS and +2.6 ps at FF in both modes, as in close-1. ``equiv`` and ``structure`` passed on the swapped netlist. ``clocks`` (the one clock pin at 75.9 ps) and ``electrical`` (72 slew pins) stayed open on their rows. The setup row was then removed from signoff/pending. The margin of 0.35 ps is thin: a change anywhere before the routed database can take it away.

Not done: ``make signoff`` from a clean checkout with this stage, so the README's figures stay those of close-1 and release 1.0.
