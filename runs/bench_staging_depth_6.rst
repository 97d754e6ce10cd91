Staging depth 6
===============

The bench's ``aligned`` run was extended to sweep the phase of the reset release over six rounds, with eight lane restarts while every port drains a backlog. It then failed at commit 031841d with ``STAGING_DEPTH`` = 4:

::

  BENCH FAIL: lane 1 frame 1075 (label 2) left before lane 1 frame 1071 (label 2) of the same connection 6

Cause
-----

Lane 1's frame 1071 has word 0 at the pins at 64564.5 ns. Writer 1 waits at bank 0 from 64571.5 to 64574.5 ns while readers 1, 2, 3 and 0 are served there one after the other, since the four ports start their frames together. Meanwhile the lane keeps delivering words, and after a lane restart its FIFO hands over its backlog at the core rate. ``stage_used`` reaches 1111, word 9 finds the buffer full, and the writer drops the frame as a runt. A clean frame was lost, and the monitor first sees it as a later frame of the same connection leaving early.

The plan's bound of 4 words counts a writer's worst wait (7 cycles, 2.7 words at the lane rate) but not the FIFO's burst after a restart, which arrives at up to one 64-bit word a cycle.

Fix
---

Other depths were tried with the bench's ``aligned`` run on a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - ``STAGING_DEPTH``
     - ``aligned``
     - most staging entries in use
   * - 4
     - failed 8 of 24 seeds
     - 4 (full)
   * - 5
     - passed 12 of 12 seeds
     - not recorded
   * - 8
     - passed
     - 5

Depth 5 is just enough for what the bench reached and leaves nothing for a case it did not reach, so the depth is 6, within the specification's range of 4 to 8. At commit 416734e all nine runs pass (run so_d6, 17 of 17 bench items, coverage 3 of 3), and mutants pass at 27 of 30 and 19 of 20 (run so_mut).

Cost
----

Synthesis grows from 56,628 cells at depth 4 to 63,656 cells (27,384 um2 with macros) at depth 6. The core was widened from 5,635 to 5,816 sites (314.06 um) to keep the starting utilization at 48.0%, in run place-2.
