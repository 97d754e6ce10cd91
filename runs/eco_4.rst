ECO stage on route-4
====================

Run eco-4 took route-4's routed database (``detail_route.odb`` and its SPEF, commit 201f6e6 RTL) through the ECO stage of commit 690aa9e and the final stage, six threads for the ECO and five for the final stage, in a build folder of its own. It was the first run of the one-pass ECO inside a whole flow. Run eco-4b repeats it with the ECO stage of commit d5fcb84, four threads, from a clone of that commit.

Eco-4
-----

- ``func`` session (6.5 minutes): ``repair_design`` found 50 nets over the slew limit on the extracted wires and put in 40 buffers; ``repair_timing -setup`` changed the threshold voltage of 9 cells (``makeBufferedNet failed`` on the drivers of the worst paths); hold repair at FF put in 184 buffers. 455 nets lost their wires.
- ``shift`` session: 55 hold buffers, 108 nets changed, 644 open nets; the detailed route took 27.4 minutes and ended with 0 markers.
- The first ``shift`` session stopped after the route with ``wrong # args: extra words after "else" clause in "if" command`` at a line that holds no ``else``. flow/eco.tcl had been edited in the checkout while that session ran, and OpenROAD reads a script as it runs it, so the session read the edited file at the old offsets. The session was run again unchanged (its log: eco_shift2.log) and ended without error. Runs now start from a checkout that nothing edits while they run.

.. list-table:: Slow corner (SS), ``func``, extracted
   :header-rows: 1

   * - figure
     - before the ECO stage
     - after the ECO and final stages
   * - setup WNS, TNS
     - -22.2 ps, -622.6 ps
     - -109.9 ps, -1,974.0 ps
   * - hold WNS at FF
     - -7.6 ps
     - +3.0 ps
   * - pins over the slew limit
     - 331
     - 133
   * - router markers
     - 0
     - 0

The worst path after the stage (lane 3's ``stage_read_pointer[1]`` to bank 4's ``wd_in[6]``) passes ``wire22566``, a ``BUFx3`` that the ECO's ``repair_design`` put in at (98.4, 27.3) um to drive a net of 9 pins whose detailed route is 229.8 um long, up to y = 146 um: the ``AO222x2`` at its far end took 265.9 ps, and that net's pins head the list of slew misses (428 ps). Two hold buffers of the same session (``hold22628``, ``hold22629``, 74 ps together) sit on the same path. A net that the repair makes has no parasitics until the stage extracts again, since the SPEF covers only the nets that were routed before, so the resizer timed these new nets as ideal wires, and it judged the buffer and the hold delay free.

Fix (commit d5fcb84): the ECO stage's setup repair only resizes and swaps threshold voltages and pins (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), which keeps every net and its extracted parasitics, and the stage no longer runs ``repair_design``; slew is repaired before routing, where the fanout limit now catches the select nets (runs/slew_fanout.rst). Hold repair stays, since its buffers make short nets beside their loads.

Eco-4b
------

Run eco-4b ran the ECO stage of commit d5fcb84 on the same database at four threads, from a clone of that commit, then the final stage.

- ``func`` session (7 minutes): setup repair found 76 endpoints and resized 64 cells (60 threshold-voltage swaps, 4 larger sizes); hold repair put in 80 buffers.
- ``shift`` session: 57 hold buffers, 112 nets changed, 649 open nets; the detailed route took 46.2 minutes at four threads and ended with 0 markers.

.. list-table:: Slow corner (SS), ``func``, extracted
   :header-rows: 1

   * - figure
     - before the ECO stage
     - eco-4
     - eco-4b
   * - setup WNS
     - -22.2 ps
     - -109.9 ps
     - +0.4 ps
   * - hold WNS at FF
     - -7.6 ps
     - +3.0 ps
     - +3.2 ps
   * - pins over the slew limit
     - 331
     - 133
     - 371
   * - cells without taps and fill
     - \-
     - 70,887
     - 70,802

Without repair_design in the ECO stage, route-4's slew misses stay (371 pins, on the select nets that the fanout limit now buffers before routing; route-4 was placed without it). Setup met on route-4's layout with the sizing-only repair. No sign-off run was made on eco-4b.

Sign-off on eco-4
-----------------

Run so-4 ran ``signoff run --only equiv,rtl,structure,crossings,placement,routing,slack,clocks,electrical,sdc,constrained,exceptions -j 5`` on eco-4's final database (a clone of commit 6c76bac, whose sign-off configuration and constraints equal those of 690aa9e). On the netlist of the new RTL, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed. ``routing`` passed every item (0 rule markers, no open or short) and failed only on the pending row of route-3's end-of-line markers, under which nothing failed any more; the row was removed. ``slack`` missed setup at SS by 109.9 ps (102 endpoints) and ``electrical`` had 117 slew misses at SS, both on pending rows.

