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

Not run yet on the patched RTL: sign-off's ``bench`` (all seeds it draws), ``coverage``, ``mutants`` and ``faults``, equivalence, synthesis and anything of the layout. Whether lane 0's surviving ``load_start`` mutant is caught has not been tried.
