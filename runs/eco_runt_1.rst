ECO runt-1: the frame writer's patch for the cause order of short runts
=======================================================================

The run ``unmapped_runts`` has failed on every release: a pending frame that ends before the frame writer's header unit is free is dropped without a lookup and counted under ``runt`` or ``parity``, where the interface note counts a dropped frame under the first cause that applies and ``unmapped`` comes first (doc/verification.rst, section Cause order of short runts). This record is the first step of bringing the fix into release 1.2's layout as a functional ECO: the RTL patch and its bench runs. The ECO stage on the routed database, its sign-off configuration and the release run have not been made yet.

The patch
---------

eco/frame_writer_runt_cause.patch, against rtl/frame_writer.sv of release 1.2 (which stays unchanged, so that make rebuilds release 1.2's database). It adds a late register to each frame writer (valid, the 6-bit label and the parity flag, 8 flops):

- A pending frame that ends before the header unit takes it still dooms its words as before, but its label and parity move to the late register instead of being counted.
- When the header unit is free, the late frame goes first, then the pending frame, then a new one. The header unit looks the late frame up and admits it like a frame that ended while it was being looked up: an unmapped label counts ``unmapped``, a port at its cap counts ``cap``, and otherwise the drop counts ``parity`` or ``runt`` and releases the admission. No slot is freed or killed for it, since none was handed to the header unit.
- When the late register still holds an earlier frame, the frame that ends is counted under ``parity`` or ``runt`` without a lookup, as before.

That last case is a weakness found by reasoning, not by a run: three data frames in a row, the second and third each shorter than the lookup of the one before (one-word runts back to back), leave the third without its lookup. No finite register removes it, since one-word runts can arrive faster than the header unit looks labels up. No bench run sends that pattern yet.

Bench runs
----------

By hand, on a copy of the repository's rtl/, model/ and tb/ with the patch applied: Verilator with sign-off's own build and run command lines (taken from close-4's sign-off folder, bench/build.log.cmd and run.test=NAME.log.cmd), the macro models and probe of that folder.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL
     - patched RTL
   * - ``unmapped_runts``, seed 1
     - fails: ``counter 2 read 141, expected 200 to 200`` and ``counter 3 read 59, expected 0 to 0`` (and the same for lane 2's counters 10 and 11)
     - passes: 400 frames sent, 0 failed checks
   * - ``unmapped_runts``, seeds 2 to 5
     - \-
     - pass
   * - the eleven runs of sign-off's list, seed 1
     - pass (close-4's sign-off)
     - pass
   * - ``workload``, ``errors``, ``fifo_overflow``, ``aligned``, seeds 2 to 5
     - \-
     - pass

Sign-off's function checks on the patched RTL
---------------------------------------------

``make eco-function`` writes the patched copy (``make eco-rtl``: rtl/ copied to build/eco/rtl, each patch of eco/ applied with no fuzz, and build/eco/design.json with the copy's paths and ``unmapped_runts`` added to the bench's list) and runs ``signoff run signoff/osu_xc_eco.toml --only lock,design,bench,coverage,mutants,faults``. signoff/osu_xc_eco.toml is written by scripts/eco_config.py from the release's configuration: the patched design, the ECO stage's netlist and layout as its files (build/eco/flow, not made yet), and each fault rebuilt into the copy with ``make eco-rtl`` after it is planted in rtl/. ``make eco-config-check`` compares the committed file with the generator's output; it passed, failed on a copy with a stray line added, and passed again once the copy was restored.

Result (signoff 1.6d; the scripts and configuration were run from the working tree just before commit a1b3d00, with the content that it holds):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        20 of 20 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 138 s
   PASS  faults       7 of 7 items passed, 90 s
   SIGNOFF PARTIAL osu_xc_eco (not signed off): 6 passed; not run: gatesim, size, equiv, rtl, ...

``run/test=unmapped_runts`` passed among the bench's items. Coverage: 99.8% of lines, 99.25% of branches. Mutants: 28 of 30 (93.3%) and 20 of 20 in control logic. The two survivors are those of release 1.2 (``error_late_q[11]`` of the departure scheduler, and a bit of the staging count in lane 1's ``urgent_keep``). The seven faults were caught by the same runs as on release 1.2.

Lane 0's ``load_start`` mutant
------------------------------

The draw on the patched RTL did not include lane 0's ``load_start`` stuck at 0 (its mutant 109 is now an inversion in the lane receiver, caught). It was therefore planted by hand in the patched copy (``load_start`` tied to 0 for lane 0 only) and the twelve runs were run with seed 1: all twelve passed, so the mutant survives on the patched RTL as well. With ``load_start`` at 0, a new frame waits one cycle in the pending register and the header unit loads it from there, so its lookup starts one cycle later; with the late register, a pending frame that ends early still gets its lookup. The only output that this delay can change is the cause of a third short runt that finds the late register held, where the patched design itself counts without a lookup. The test that should catch it is a run of three or more one-word runts with unmapped labels back to back, each pattern followed by a clean frame, which expects every runt under ``unmapped``; such a run would also fail on the patched design, whose late register holds one frame (the weakness above), so it is not in the bench yet.

Not run yet on the patched RTL: synthesis, equivalence and anything of the layout.
