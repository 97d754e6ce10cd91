Design review
=============

The plan was checked against the requirements by working concrete cases through it: ordinary traffic, limits, errors, resets and mode changes, and the budgets. Each row is a case that failed on the plan as first drawn, with the fix now in the plan and the run or check that covers it. The bench runs are named as in the verification note.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two or more lanes in step and a port draining a backlog. With writers first at each bank, the reader loses at every bank and reads one word per 2.56 cycles, so the port sends a frame every 30.7 cycles and the backlog never drains.
     - serious
     - Readers win over writers at each bank, with rotation within each group. A writer then waits at most 7 cycles, which sets ``STAGING_DEPTH`` to at least 4.
     - runs ``aligned`` and ``workload`` (``egress_frame_cycles`` at most 24, no loss)
   * - R2
     - Lane 2's clock stops, its FIFO drains, then ``rx_rst_n2`` pulses. The read side restarts at 0 while the write pointer stays, and stale words are replayed and spliced with new ones when the clock returns.
     - serious
     - Each FIFO side takes the other side's reset state through a synchronizer, sent from the asynchronously asserted output, so a lane stays in reset while its clock is absent and both pointers restart together.
     - run ``clock_stopped``
   * - R3
     - Port 1 at zero credits with the mapper full, then a core reset alone. The mapper returns its 8 credits partly after the release, and a counter restarting at 8 passes the mapper's depth.
     - serious
     - The credit counter is held at 8 through the reset and the clear and saturates at 8. Credits are ignored meanwhile.
     - run ``reset_alone``, with the mapper model's assertion of at most 8 words
   * - R4
     - ``rx_rst_n1`` falls while writer 1 holds a slot. An asynchronously asserted reset reaches some control flops one edge before others, and the free is lost or the slot is both enqueued and freed.
     - serious
     - Every synchronized reset is registered once more before it fans out. The writer frees its slot from a registered reset pulse, in one cycle in which its requests are withheld.
     - runs ``reset_alone`` and ``reset_min`` (lane reset in each phase of a frame; the occupancy and free slots return after traffic stops); slot-ownership model
   * - R5
     - After the clear every calendar slot names connection 0, so a connection 0 given to one port also leaves on the other three.
     - serious
     - Connection 255 is never mapped and names an idle slot, and the calendars clear to 255. The descriptor records the egress port and a dequeue by another port returns empty.
     - run ``calendar``
   * - R6
     - Port 3's mapper stops returning credits, its connections fill the 256-slot pool, and every lane then drops every frame for lack of a slot.
     - serious
     - A per-port occupancy cap, 64 by default and configurable, checked at word 0.
     - run ``port_stalled``
   * - R7
     - Two configuration frames back to back. The first one's results are still returning when the second starts, and the second overwrites the first in the single response buffer.
     - moderate
     - The configuration unit is busy from word 0 until its response has left port 0. A configuration frame that starts while it is busy is dropped and counted.
     - run ``config``
   * - R8
     - Three pairs of 16.72 um banks with 20 um channels are 160.32 um wide against a 160 um region, and the height is not a whole number of rows.
     - moderate
     - Bank array from 65 to 226 um, core height 693 rows, crossbar on M6 over the banks.
     - the floorplan check in CI
   * - R9
     - A chain stitched by placement runs from a lane flop through a lockup latch to a core flop. In ``func`` that hop is an unbounded path between clocks. A chain that ends on a synchronizer's first stage breaks the crossing structure.
     - moderate
     - Chains never cross clock trees and never end on a synchronizer's first stage.
     - sign-off crossings and timing after stitching; the scan shift simulation (``check-scan``)
   * - R10
     - Runts every second word on three lanes. With writers first, no reader gets bank 0, every port stops, and the clean lane's frames are dropped.
     - moderate
     - Covered by the fix of R1.
     - run ``errors``
   * - C1
     - A configuration frame is cut after word 10 by a new sof or by a reset of lane 0. The unit stays busy forever, because the response of a dropped frame never leaves. A parity error in word 20 drops a frame whose earlier commands have already changed the tables.
     - serious
     - Commands are held in the response buffer and executed only after a complete frame with good parity. A dropped frame, or a lane 0 reset, discards them and ends the busy state.
     - run ``config`` (runt, parity error and lane 0 reset in mid-frame, each followed by a good frame)
   * - C2
     - A connection with 20 frames queued on port 0 is moved to port 1. The frames leave on port 1 and are released from port 1's count, which never counted them, while port 0 keeps 20 that no longer exist and drops everything once it stands at its cap.
     - serious
     - An enqueue that changes a descriptor's port moves the descriptor's count from the old port's occupancy to the new one's in the same operation.
     - run ``calendar`` (occupancy read back after the move); slot-ownership model
   * - C3
     - A connection with every second slot of a 50G port. Idle slots last 24 cycles while sent frames take 30.72 at the mapper's rate, so the connection runs up to 28% fast when its neighbours are idle.
     - moderate
     - A configurable slot period with 8 fractional bits, the same for sent and idle slots, 24 cycles at reset and 30.72 for a 50G port.
     - run ``calendar`` (rate measured with neighbours busy and idle)
   * - C4
     - Port 2's mapper is stalled with eight words when ``core_rst_n`` asserts. The interface note did not say what becomes of those words, so a mapper that kept them, or returned their credits after the clear, takes the restarted counter of 8 past its depth.
     - moderate
     - ``core_rst_n`` also empties the mapper's buffer, and the mapper returns no credits for the words that it discards. Credits in flight at the reset are ignored like the others, and the counter restarts at 8. The interface and integration notes say so, and the RTL is unchanged.
     - run ``core_reset_stalled``
   * - C5
     - A lane FIFO overflows, then clean frames follow. A full FIFO drops single words and keeps writing, so the words after a gap are joined to the frame before it and two frames can leave as one. The case as raised has runts on four lanes fill the FIFOs, but the read side takes a word every core cycle and is never held, so at the specified rates a FIFO never fills (a four-lane runt storm at 1.2798 ns lost no word in 3,000 cycles). The run overdrives the lanes at 0.8 ns to reach the overflow.
     - serious
     - A word lost at a full FIFO starts a discard that lasts until a word 0 is stored. The cut frame ends as a runt, and the word 0s discarded are counted (counters 40 to 43).
     - run ``fifo_overflow``
   * - C6
     - ``core_reset_q`` and the lane's ``write_reset_q``, ``read_reset_q`` and ``read_source_reset_q`` sample reset synchronizer outputs that assert asynchronously. One of them can go metastable and its fan-out then sees the reset on different edges, which is the fault of R4 one register earlier.
     - serious
     - A ``bit_synchronizer`` after every reset synchronizer, ahead of any register that samples it. The write side's state still crosses from the synchronizer outputs, and ``write_left_reset_q`` holds the read side until the write pointer has been cleared.
     - sign-off crossings (structure of the netlist); runs ``clock_stopped``, ``reset_alone`` and ``reset_min`` for the longer reset path. No fault patch, since metastability is not visible in simulation.

Each serious row (R1 to R6) has a patch in tests/cases/faults/ that plants the failing behaviour of that row in a copy of the RTL, declared as a ``[[fault]]`` in the sign-off configuration with the run that must catch it. In run so_mut on commit 416734e, sign-off's faults check passed 6 of 6: each named run (``workload``, ``clock_stopped``, ``reset_alone``, ``reset_min``, ``calendar``, ``port_stalled``) failed on its patch and passed without it.

Cases C1 to C3 came from a second reading of the plan. The RTL was written with the fixes above, and the runs that cover them (``config`` and ``calendar``) pass on commit 416734e (run so_d6).

Cases C4 to C6 were found after the RTL freeze, and the changes that they made are listed in the plan's freeze section. C5 has a fault patch like the serious rows above, declared with run ``fifo_overflow``. C6 has none, because a metastable flop cannot be planted in simulation, and C4 changed no RTL.

The staging depth of R1 turned out too small. With four aligned lanes, lane restarts and every port draining, a depth of 4 overflowed and dropped clean frames, because a lane's FIFO hands over its backlog at the core rate after a restart. The depth is now 6 (runs/bench_staging_depth_6.rst).

Weaknesses of release 1.1
-------------------------

Reading release 1.1's layout and views gave four more cases, release 1.2's drc runs with other seeds a fifth, and runs of the bench after release 1.2 two more (W6 and W7), and the slot-ownership model one more against W7's fix (W8). W1 to W3 are answered in the flow and the views. W4 and W6 are answered in the frame writer and the label table of release 1.3, which add a copy of the label table's valid flags and ports to the plan's architecture, W7 and W8 in the frame writers and the slot lender of release 1.4, and W5 in the final stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Eight select pins of the bank write-data muxes at 322.8 ps against 320 ps at SS. Their two nets run 155 and 171 um, mostly on M3, and extract at 1.56 times the global-route estimate, which the repair took as met. The flow repaired no slew on extracted wires.
     - moderate
     - A repeater halfway to the far loads of each long net at global route, and electrical rounds on the extracted parasitics in the ECO stage (runs/slew_eco_1.rst).
     - sign-off's ``electrical`` at every corner in both modes; the ECO stage's own check at SS, TT and FF
   * - W2
     - The bank macros' own clock pins at up to 63.2 ps of slew at TT, over the 60 ps held for register clock pins, behind a buffer 40 to 70 um away.
     - moderate
     - A buffer at each macro clock pin, and the clock tree above its leaves on M5 to M7, so that its root net keeps to the clock layers in the channel between the bank rows (runs/clock_tree_5.rst, runs/clock_tree_6.rst).
     - ``check-clocks`` with macro pins, and its bad case ``macro_clock_buffer_weak``
   * - W3
     - The Liberty models' output arcs are the late arrival, so a chip timing hold at the egress pins reads them 17.6 to 20.2 ps late at SS and 9.7 to 11.4 ps at FF (close-2).
     - serious
     - A hold model for each corner, whose output arcs come from the earliest arrival (runs/views_hold_1.rst).
     - ``views-compare`` on the earliest output and input hold, within 3 ps, and its four bad cases
   * - W4
     - A short runt with an unmapped label is counted under ``runt``, where the interface note puts ``unmapped`` first. Run ``unmapped_runts`` fails.
     - moderate
     - The label table keeps each entry's valid flag and port in flops, and a pending frame that ends before its lookup takes its cause from that copy, read at its word 0, and from its port's at-cap flag (the plan, Frame writer). A late register for one such frame, made first as a functional ECO (runs/eco_runt_1.rst, runs/eco_function_1.rst), left longer bursts counted under ``runt`` (W6).
     - run ``unmapped_runts`` with its second phase of three back-to-back runts (fails on release 1.2's RTL)
   * - W6
     - Bursts of short runts beyond the late register of W4's first fix: with lane 1 label 2 unmapped, eight one-word runts on consecutive edges gave 5 under ``unmapped`` and 3 under ``runt``; to a port at cap 0, two-word runts went wrong from a burst of 7, and bursts on all four lanes at once failed too. The four lanes share one lookup a cycle, and ``cap`` also needs an admission, so no fixed number of late registers keeps up.
     - moderate
     - As W4: the cause of a frame dropped before its lookup comes from the label table's copy and the port's at-cap flag, so no lookup is needed for it.
     - run ``runt_bursts`` (bursts of 1 to 8 runts of one, two and three words, unmapped and at cap 0, with and without parity errors, on lane 1 and on all four lanes, each counter checked exactly); fault ``w6_runts_without_copy``
   * - W7
     - Slots held by writers stand unused. Each writer fetches one slot ahead and keeps the slot of a dropped frame, so with port 3's cap at 256 and its calendar idle, 260 frames on lane 2 gave 253 accepted and 7 under ``no_slot`` beside three idle lanes. Release 1.3's recall of slots held by lanes idle for 255 cycles left the slots of lanes that keep starting frames: with lanes 0, 1 and 3 sending frames that are dropped, lane 2 got 250 of 256, and with ports 0 to 2 full at their caps of 64, port 3 got 58.
     - moderate
     - A writer that meets word 0 of a data frame with no slot takes, in the same cycle, a slot that another writer holds without a frame (fetched ahead, kept from a dropped frame, or of an open frame already doomed), through ``slot_lender``. Each writer offers both of its slots, also at its own word 0 where its frame leaves one, and a writer with no slot since its reset borrows only from a dry free list until it has seen the list dry (the plan, Queue manager). The recall is removed.
     - runs ``slot_fill``, ``dropping_lanes`` and ``caps_full``; ``reset_min``; fault ``w7_no_slot_recall``, which takes the lending out; the slot-ownership model's ``no_borrow``, ``word0_no_own_lend`` and ``one_lend_per_writer`` variants. The model's two runs with late grants fail on an outcome that the interface note leaves free (doc/models.rst), and no bench run aims at the rule after a reset
   * - W8
     - Lanes that take turns at the last slot. Lanes 0 and 1 bring frames alternately into a full memory from which nothing leaves, each 400 cycles after the one before. With release 1.3's recall, the last free slot passed between the two lanes unused, and only 255 frames fit.
     - minor
     - As W7: the frame that arrives takes the slot wherever it is held.
     - run ``lanes_in_turn``; the slot-ownership model's ``bounce`` run, which must pass
   * - W5
     - The ``core_clk`` pin is an M5 rectangle 0.048 um wide, twice M5's minimum width, which the deck's rule M5.W.3 forbids. Sign-off's drc samples 128 of 640 windows and missed it in every release; drc runs with seeds 3 and 5 on release 1.2's GDS found it (runs/close_4.rst).
     - moderate
     - A pin of M5's width on the track of the via that lands on it, made by the final stage on the routed database (flow/clock_pin_fix.tcl; on close-4's final database drc with seed 3 then passed, runs/pin_fix_1.rst).
     - drc with seeds 3 and 5 on the GDS
