Writer arbitration
==================

Runs ``workload`` and ``aligned`` of the bench failed on the first complete RTL. Both have four lanes at full rate, and ``aligned`` puts them on one clock and phase.

::

  BENCH FAIL 12475.000 ns: lane 1 frame dropped at word 17 (counter 11, runt)
  BENCH FAIL: frame 687 left before 683
  BENCH FAIL: lane 1 frame 683 never left

Cause
-----

Each bank kept its own rotating writer priority, advanced only when it granted a writer. Lanes in step meet at bank 0 on the same cycle, in the same order, and then at every later bank in that order, so the same writer came last at all twelve banks. Readers win over writers, so a port's read burst at those banks added its wait on top. Lane 1's writer fell further behind with each word until its staging buffer (4 words) overflowed, and the writer dropped the frame and counted it as a runt. A clean frame was lost, which the specification does not allow.

Fix
---

* A writer with two or more staging entries in use raises ``write_urgent`` (registered), and each bank serves urgent writers ahead of the others.
* The writer priority is one rotating pointer in ``frame_memory``, advanced every cycle and shared by all twelve banks, so writers in step take turns instead of keeping one order.

Both changes add a few gates ahead of the writer choice and none on the reader side. The grant loop stayed the critical path and met timing in run place-1 (+10.3 ps).

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after (commit fec5ba2)
   * - ``workload``
     - fail, clean frame dropped
     - pass, ``lost_frames`` 0, ``egress_frame_cycles`` 24.00
   * - ``aligned``
     - fail, clean frame dropped
     - pass

The other seven runs were not judged by this change. At the same commit ``config``, ``reset_alone``, ``reset_min`` and ``clock_stopped`` failed while the bench itself was being restructured; see the table of runs.
