Slot lending: the repair of release 1.4 and its layout runs
===========================================================

Release 1.3 let each frame writer fetch one slot ahead and keep the slot of a dropped frame, and recalled the slots of lanes idle for 255 cycles when none was free. A lane whose frames were dropped still held two slots without a frame, a lane that kept starting frames kept its spare for good, and two lanes taking turns more than 255 cycles apart passed the last slot between them. Frames were refused under ``no_slot`` while slots stood unused (review rows W7 and W8). The bench runs ``dropping_lanes``, ``caps_full`` and ``lanes_in_turn`` show it on release 1.3's RTL at staging depths 6 and 8 (doc/verification.rst).

RTL
---

The repair lends, in the same cycle, a slot that a writer holds without a frame to a writer that meets word 0 of a data frame with none, through the combinational ``slot_lender``, and removes the recall. It was made in three steps, each answering the slot-ownership model:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - what the model found before it
   * - 3e202ab
     - one slot a writer on offer, never at the writer's own word 0; recall, urgent flag, hold-off and idle counter removed
     - W8's bounce and the idle-lane case (release 1.3)
   * - ed98313
     - both slots of a writer on offer as two sources; at its own word 0 a writer offers the slot that its frame does not take
     - ``word0_together`` and ``borrowers_together``: a frame refused beside the spare of a writer at word 0, and beside the second slot of a lender that had served another writer in that cycle
   * - c13b0f1
     - a writer with no grant since its reset borrows only from a dry free list (``pool_empty``, registered in the queue manager)
     - ``late_grant``: a writer just out of reset borrowed while slots waited in the list, and its lender's next word 0 found none
   * - 3f2b325
     - that writer also borrows once it has seen the list dry
     - ``dry_after_reset``: a lane released onto a full memory was refused beside another writer's spare after the reset's window

On 3f2b325 the twelve bench entries pass, coverage reads 99.804% of lines and 99.268% of branches, mutants 28 of 30 and 20 of 20 in control logic, and the nine faults are caught, ``w7_no_slot_recall`` (the lender never grants) by every slot run. ``make model`` passes with the two runs that have late grants listed as misses of the model's stricter check (doc/models.rst).

Layout runs
-----------

Each release run is ``make signoff THREADS=12`` in a fresh clone with an empty build folder under /var/cache.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - end
     - figures
   * - close-7 (release 1.3)
     - 0ef431c
     - SIGNOFF OPEN, IR row alone
     - 69,149 cells after synthesis (Yosys); clock trees -3.7 ps; global route +0.7 ps after repair, overflow 0; final +0.1 ps
   * - trial-1
     - 3e202ab, then 168426d
     - stopped by hand at global route
     - 69,271 cells; the clock tree stage stopped on port 3's ``buffer_write_data[25]``, 58 um from its leaf buffer with no other leaf within 30 um; with a leaf buffer of its own (168426d), clock trees +1.2 ps, hold +5.9 ps (SS) and +2.3 ps (FF)
   * - close-8, close-9
     - 8cd19ae, ed98313
     - stopped by hand before detailed routing
     - RTL changed under them (ed98313, c13b0f1)
   * - close-10
     - c13b0f1
     - stopped by hand in detailed routing
     - 69,768 cells; clock trees +1.1 ps, hold +11.9 and +2.6 ps; global route: overflow 0, 228 long-net repeaters, setup -72.2 ps (TNS -1,046.7 ps) and hold -1.1 ps at FF after repair and the route of the changed nets, where the repair had read +34.9 ps
   * - close-11
     - 073a453
     - stopped by hand in the global route stage's repair
     - 69,488 cells; clock trees +1.1 ps, hold +10.8 and +1.5 ps; global route with 140 overflows, 128 of them on M6 (GRT-0704: reduce the layer adjustment from 5% to 0%), setup -218.2 ps (TNS -36,373.6 ps) before repair
   * - close-12
     - af77e1b
     - see below
     - M6 keeps no tracks back in global routing. Clock trees as close-11. Global route: overflow 0 (M6 at 29.6% of its tracks), 10.5 minutes against close-11's 18.4; setup -187.3 ps (TNS -15,161.0 ps) before repair; 155 long-net repeaters; the repair read +20.0 ps with 116 endpoints short of its 35 ps margin, and after the route of the changed nets -115.3 ps (TNS -1,294.1 ps), hold +18.2 ps (SS) and +3.9 ps (FF), 10 slew misses. Detailed route: 0 markers after 36.9 minutes (peak 19.0 GB). Extracted before the ECO stage: setup -106.1 ps at SS (TNS -3,252.4 ps), hold -3.2 ps at FF (the stage's eco_func_before.rpt; an earlier version of this record gave -72.2 ps and TNS -660.8 ps, which is where the ECO stage's timing repair began, after its slew repair); the ECO stage's ``func`` session sized 3 slew drivers, added 1 repeater and resized 87 cells (64 to another threshold voltage), and read +0.25 ps on its own estimate before the route of the changed nets. The ``shift`` session's first attempt ended on a pin without an access point, as the ECO stage allows for, and the run was still in its second attempt at 01:00 UTC, when it was left to end with the session, so it has no sign-off verdict of its own
   * - resume-12
     - f0a473f (flow as af77e1b)
     - SIGNOFF OPEN, IR row alone
     - close-12's build folder carried on from the ECO stage, ``THREADS=12``: shift session in two attempts; no electrical round; threshold-voltage stage 3 paths, 24 swaps to SL; final +0.3 ps; sign-off +0.270 ps at SS, hold +5.0 ps at FF; every project check passed
   * - close-13
     - f0a473f
     - SIGNOFF OPEN, IR row alone
     - the release run of 1.4: byte for byte close-12 up to detailed routing and resume-12 after it (runs/close_13.rst)

In close-10 and close-11 the worst paths run from a writer's ``stage_read_pointer`` through its staging mux and the write-data bus to the bank macros of the far channels (banks 9 to 11). In close-10 the worst one loses 274 ps in the AO222 of bank 9's write-data mux, behind a BUFx3 placement buffer. In a scratch run on close-10's clock tree database, a second round of repair after the route of the changed nets read -255.2 ps once those nets were routed again, and a variant that routed the slew repair's nets before the timing repair read -245.2 ps and -61.7 ps of hold at FF before its timing repair, so neither was kept. On that database a BUFx3 at x = 154.9 um drives five bank-mux loads from x = 101.4 to 195.3 um along y = 71.5 um, across the banks, where only M6 runs east-west. Close-11's overflow sat on M6 over the banks, so M6 now keeps no tracks back (flow/settings.tcl, ROUTING STAGES); it has no pins there. With M6 free of overflow, close-12 still lost 135 ps between the repair's own figure and the routed figure, on the same paths. Its worst path (-115.3 ps, lane 3's ``stage_read_pointer[1]`` to bank 11's ``wd_in[78]``) loses 276.0 ps in the wire from a BUFx3 (``place18554``, x = 92.4 um, in the western channel) to bank 11's write-data mux at x = 196.0 um. The net's five loads all lie at y = 63.7 to 64.0 um, in the three channels of the south row, yet its global route guides hold 47 um of M6 against 104 um of east-west distance, and 56 um of M5 and 60 um of M7, which run north-south. So the net leaves the row and comes back, which points to M6 over the south-row banks being full when the changed nets are routed again, although the stage counts no overflow. In a scratch run on close-12's clock tree database (3 threads), the stage reproduced close-12's -115.3 ps after its incremental route, and a full global route of every net after it, in place of the incremental one, read -101.4 ps (TNS -634.7 ps) with no overflow and 30 slew misses. Its worst paths are the same write-data paths from lane 1 to banks 11 and 10, so a full route is not the fix either. Close-12's own layout then closed in the ECO stage (run resume-12), and release run close-13 repeated it (runs/close_13.rst): extracted, the write-data paths read -106.1 ps, within 9 ps of the global route stage's routed figure; the ECO stage's slew repair (a repeater on ``place18554``'s net and three buffers sized up) took them to -72.2 ps, its resizing to +0.25 ps on its estimate, and the threshold-voltage stage to +0.3 ps after the route. The global route stage's repair, whose estimate of the nets it changes does not foresee their route round the banks, was not mended.

Not checked: the clock tree fallback's leaf buffer was not timed on its own beyond the stage report; the scratch runs used close-10's RTL (c13b0f1), not 3f2b325.
