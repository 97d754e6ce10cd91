Frame writer repair 1: drop causes from the label table's copy, and slots given back by idle lanes
==================================================================================================

Two faults of the frame writer's front end, both found by runs of the bench after release 1.2, are repaired in release 1.3's RTL (design review rows W6 and W7; W6 replaces the late register of the first fix of W4).

- W6: a pending frame that ends before its header unit is free was dropped without a lookup. The late register of the functional ECO held one such frame for a lookup, but the four lanes share one lookup a cycle, so a longer burst of runts still counted some under ``runt``: eight one-word runts of an unmapped label on lane 1 gave 5 under ``unmapped`` and 3 under ``runt``.
- W7: each writer holds one slot ahead, and an idle lane kept its own. Lane 2 alone filled 253 of the 256 slots (7 frames of 260 under ``no_slot``).

Change
------

- The label table keeps every entry's valid flag (valid and not connection 255) and port in 768 flops, written one cycle after the macro. Each writer reads its lane's entry at word 0 into its pending frame (``cause_label``, ``cause_mapped``, ``cause_port``), and the queue manager gives each port's at-cap flag (``port_full``, the inverse of its registered below-cap compare). A pending frame dropped before its lookup is counted under ``unmapped``, ``cap``, ``parity`` or ``runt``, the first that applies. ``unmapped`` and ``cap`` get the two-source backlog that ``parity`` and ``runt`` had.
- A writer whose request follows the use of its slot asks urgently (``slot_urgent``). While an urgent request waits, writers that gave a slot back hold theirs off (``slot_hold``). When the bitmap, the search and the frees in flight are all empty and an urgent request waits, the queue manager recalls (``slot_recall``): a writer whose lane has started no frame for 255 cycles gives its spare, or else its leftover slot, back through its free port, one a cycle.

The first version of the recall took the held slot of every writer. ``reset_min`` then failed:

::

  fail run/test=reset_min: BENCH FAIL 17238.000 ns: 254 frames held when every slot was taken, 256 expected

With four lanes streaming into a full memory, a busy lane's slot was recalled for another busy lane, whose own slot was recalled back before it started its next frame, so the last two slots went round between the lanes unused. The 255-cycle rule keeps a busy lane's slot. Both versions were run only on the bench; the rule's figure of 255 cycles is the saturation of an 8-bit counter, about eight frame times at the full lane rate.

Runs
----

``signoff run signoff/osu_xc.toml -j 3 --only lock,design,bench,coverage,mutants,faults --out build/signoff/function`` in the lead's working tree (run repair-function-1), on commit 2a7e82f's RTL and bench (the twelfth list entry ``unmapped_runts,runt_bursts,slot_fill``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        20 of 20 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 384 s
           note: survivor 20 (all): rtl/departure_scheduler.sv:203: u_departure_scheduler.error_late_q[11] stuck at 1
           note: survivor 23 (all): rtl/frame_writer.sv:650: bit 0 of 'count + int'(used[i])' stuck at 0 ... urgent_keep
           note: survivor 99 (control): rtl/label_table.sv:138: 'copy_write_q && copy_address_q == 8'(entry)' inverted ...
           note: survivor 105 (control): rtl/frame_writer.sv:398: bit 0 of a constant inverted in 'if (reset) begin' ... slot_returned
   PASS  faults       9 of 9 items passed, 183 s

Coverage: lines 99.804% (1,016 of 1,018), branches 99.024% (406 of 410). Mutants: 28 of 30 caught, 18 of 20 in control logic (1 more proved equivalent). The one new branch not reached was the give-back of a leftover slot (rtl/frame_writer.sv, ``free_slot_q <= give_spare ? spare_slot : frame_slot``, its else side). A third phase of ``slot_fill`` (commit 1362733: lanes 0, 1 and 3 each drop a full frame with a parity error and keep its slot, then lane 2 fills the memory) reaches it, and fails with the leftover left out of the give-back in a scratch copy of the RTL (``counter 16 (lane 2 accepted) read 253, expected 256``). Coverage with it: branches 99.268% (407 of 410). The lines and branches still not reached were not reached in release 1.2 either.

.. list-table:: before and after, on the bench's own runs
   :header-rows: 1

   * - run
     - release 1.2's RTL
     - late-register RTL (first fix of W4)
     - release 1.3's RTL
   * - ``unmapped_runts``
     - fails (counter 2 read 141, expected 200)
     - passes
     - passes
   * - ``runt_bursts``
     - fails from bursts of 2 or 3
     - fails: burst of 4 on lane 1, 3 under ``unmapped`` and 1 under ``runt``; 8 give 5 and 3
     - passes
   * - ``slot_fill``
     - fails: 253 accepted, 7 ``no_slot``, occupancy 253
     - fails the same
     - passes: 256, 4, 256
   * - fault ``w6_runts_without_copy``
     - \-
     - \-
     - caught: counter 2 read 341, expected 500 to 500
   * - fault ``w7_no_slot_recall``
     - \-
     - \-
     - caught: counter 16 (lane 2 accepted) read 253, expected 256

The failures at depth 8 were seen only in a scratch copy with the parameter's default changed, since the bench cannot set it, and not through sign-off.

Size
----

``signoff run --only lock,size`` with the locked limits' 48,000 planned cells (bar 72,000 after synthesis, buffers and ties aside): release 1.2's netlist 58,488 (64,931 cells in all), the functional ECO's netlist 58,135 (64,613). The repaired RTL synthesizes to 69,149 cells in Yosys's count (4,218 more than release 1.2), 28,100 um2 with the macros, in the first stage of run repair-1; its size check runs in release 1.3's sign-off.

Not run
-------

Gate-level simulation. The recall was written into the RTL before it was model-checked. The slot-ownership model gained it afterwards (doc/models.rst): modelled as first written, it found the bounce of the last slot between busy lanes that ``reset_min`` had shown; with the 255-cycle rule (an ``idle`` flag that a writer may take only between frames), ``make model MODEL_THREADS=3`` passed, 3,895,308 states of the slot model in 135 to 145 s, and its bounce run still fails through lanes that go idle while they hold the last slot (review row W8).
