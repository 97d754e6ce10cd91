Close-6: the first release 1.3 run, stopped in the ECO stage
============================================================

Run close-6 is ``make signoff THREADS=12`` in a fresh clone of commit 27a0441 with an empty build folder, started at 14:22 UTC on 2026-12-27. It built release 1.3's repaired RTL through detailed routing and stopped in the first session of the ECO stage, 64 minutes in:

.. code-block:: text

   eco_func: log in build/flow/eco_func.log
   Error: eco.tcl, 171 invalid command name "NULL"
   make[1]: *** [mk/flow.mk:121: build/flow/eco.odb] Error 1

Cause
-----

The extraction after detailed routing had one slew miss at SS, which the stage's electrical repair was to mend:

.. code-block:: text

   place17737/A                          320.00  439.16 -119.16 (VIOLATED)

Its net is ``u_frame_memory.g_reader[1].crossbar_data[95]`` in OpenSTA's naming, and ``u_frame_memory.g_reader\[1\].crossbar_data\[95\]`` in the database. The repair listed the missing nets by OpenSTA's name and looked each up with ``findNet``, which returned NULL for the name without escapes. Release 1.2's extractions had no miss at that point (close-4, close-5), and the electrical rounds of the functional ECO met only nets without brackets, so the lookup had not been exercised on such a name. Commit 0ef431c lists the missing nets by their database names (``sta::sta_to_db_net``), which ``findNet`` and ``report_check_types -net`` both accept (tried by hand on close-6's detailed-route database: both found the net).

Figures up to the stop
----------------------

The stages up to the clock trees equal those of run repair-1 (commit 4571c3e, same RTL and flow) byte for byte in their reports.

.. list-table::
   :header-rows: 1

   * - stage
     - close-6
     - close-4 (release 1.2)
   * - cells after synthesis (Yosys's count)
     - 69,149
     - 64,931
   * - floorplan utilization; placement: setup WNS at SS, cells, utilization
     - 49.2%; -0.9 ps, 71,540, 51.7%
     - 48.26%; +1.4 ps, 67,450, \-
   * - clock trees: setup WNS and TNS at SS, hold WNS at SS and FF
     - -3.7 ps, -13.4 ps; +16.3 ps, +1.3 ps
     - +0.3 ps; +13.7 ps, +2.6 ps
   * - global route: setup WNS after repair, hold WNS at FF, long-net repeaters, overflow
     - +0.7 ps, +5.0 ps, 145, 0
     - +8.8 ps, \-, 98, 0
   * - detailed route: markers, minutes
     - 0 (in the router's ninth iteration), 31
     - 0, 46

The ``core_clk`` pin was narrowed by hand on close-6's detailed-route database with flow/clock_pin_fix.tcl, as the final stage will do: ``core_clk pin on M5: x 159.168 to 159.192 um, was 159.144 to 159.192 um``.

Next
----

Close-7, ``make signoff THREADS=12`` in a fresh clone of commit 0ef431c with an empty build folder, started at 15:36. Beside it, close-6's build folder was carried on from the ECO stage with the corrected script (run repair-2, ``make final views feed-points`` in close-6's clone with flow/eco.tcl of 0ef431c), to see the later stages about an hour ahead of close-7.
