Verification of osu_xc
======================

The testbench drives the four lanes and the four credit ports of ``osu_xc`` at the pins and compares every frame that leaves with a reference model of the interface note. It is built by Verilator (``--binary --timing``), and sign-off runs it nine times, once for each ``+test=NAME``. A run prints ``BENCH PASS`` only when no check failed. A watchdog ends any run that is still going at 400 us of simulated time, and the run then fails.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - tb/osu_xc_tb.sv
     - the top: clocks, the reset pins, the design, four lane drivers and four port monitors, the watchdog
   * - tb/bench_pkg.sv
     - state shared by the drivers, monitors and runs, and class ``traffic``, which builds frames, runts, strays and configuration frames into the lane queues
   * - tb/lane_driver.sv
     - a forwarded clock at 1.2798 ns on its own phase, which a run can stop, and the words of its lane queue, driven 450 ps after each rising edge
   * - tb/port_monitor.sv
     - the mapper of one port (credits, depth, drain rate), the checks made at the port, the frame intervals for the egress rate
   * - tb/bench_runs.sv
     - class ``bench_runs``: resets, configuration, drain, the final counter checks and the nine runs
   * - model/osu_xc_model.sv
     - the reference model

Frame builders and runs are static methods and class tasks, which Verilator compiles once. Tasks in a module are inlined at every call and made the build several times slower.

The reset pins are driven by a process in tb/osu_xc_tb.sv that copies the package variables on an event. Verilator does not wake the design's combinational logic on a write made inside a class task, so a continuous assign from the package variables never reached the reset synchronizers, and the ``config``, ``reset_alone``, ``reset_min`` and ``clock_stopped`` runs failed on resets that the design never saw.

Every word 0 that the bench builds carries a mark, its lane and a 16-bit frame number in bits 57:32, and every later word its lane, number and index in bits 63:41. Each frame that leaves can therefore be found again in the model.

Reference model
---------------

The model reads the words that each lane captures and the frames that each port sends. It never looks inside the design. For every frame offered it keeps the set of outcomes that the interface note allows (accepted, or dropped under one cause, or uncounted when a reset cut it). A frame whose outcome depends on timing that the note leaves open keeps more than one outcome until the bench can decide.

Timing that the interface note leaves open is bounded by three allowances:

.. list-table::
   :header-rows: 1

   * - allowance
     - value
     - use
   * - decision window
     - 60 ns
     - from a word 0 at the pins to its lookup, slot and admission
   * - release lead
     - 60 ns
     - how long before its word 0 leaves a frame may already have been read and its slot freed
   * - order tolerance
     - 40 ns
     - two lanes' frames of one connection are checked for order only when they ended this far apart

The slot pool and each port's occupancy are modelled as spans with an earliest and a latest start and end. A frame surely has no slot, or surely meets its port's cap, only when the least count over its decision window is at the limit, and surely has one when the greatest count stays below it. Otherwise both outcomes are allowed. The least and greatest counts are found by a sweep over the ends of the spans. A direct count at every instant made the runs quadratic in the number of frames in flight.

A label write gives the frames looked up inside the decision window both entries. Configuration results are exact where the interface note fixes them, and ranges for counters, descriptors and occupancy, which may be read at any cycle of the frame's execution.

The model checks:

- every word of a sent frame against the words offered, and that a frame leaves at most once
- that a sent frame may be accepted, leaves on its connection's port, and keeps the order of its connection
- each response word 0, command bits and result
- every counter read, each port's occupancy and each descriptor read
- at the end of a run, that every frame which can only be accepted has left (``lost``)

Monitors and assertions
-----------------------

Each port monitor samples in the middle of the cycle and checks:

- odd parity of every word, no word outside a frame and no new frame before 24 words
- no ``tx_valid`` from 3 cycles after ``core_rst_n`` falls until 256 cycles after it rises, and no unknown ``tx_valid`` or ``tx_sof``
- no word sent while the monitor's upper bound of the credit counter is 0
- the mapper never holds more than 8 words
- a credit that finds the counter at 0 with a frame half sent and the port idle for 16 cycles brings the next word by cycle c + 5

The last one is the credit-loop assertion of the interface note. The ``port_stalled`` run requires it to have been checked at least 10 times on port 3.

Runs
----

Every run starts from the registers' random state, with all resets low together for 20 ns (16 ns in ``reset_min``). Except in ``config`` and ``calendar``, the standard configuration maps labels 0 to 3 of lane L to connections 4L to 4L + 3 on ports (L + label) mod 4 and fills all four calendars.

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
   * - ``workload``
     - Four lanes at full rate on their own phases. Credits are withheld for 1250 cycles to build a backlog, which the ports then drain at full rate for 4000 cycles while the lanes keep running. Prints ``lost_frames`` (offered minus sent, because every frame is clean) and ``egress_frame_cycles`` (mean cycles between frame starts of the slowest port while every connection of its calendar has two frames queued), and the window as ``steady_start_ns`` and ``steady_end_ns``. Fails above 24 cycles or on any loss.
   * - ``aligned``
     - Lanes on one clock and phase, their frames starting on the same edge, and every port draining a backlog. The lanes pause and restart together at eight random offsets while the ports drain. The case is repeated six times, with the reset moved 0.61 ns further each time, because whether a writer falls behind depends on where the port slots fall against the lane frames.
   * - ``config``
     - Every opcode once with the unused bits of A, B and data set, reads of absent counters, descriptor and occupancy reads with three frames queued, two configuration frames back to back (the second dropped as ``config_busy``), a configuration frame cut to 12 words by a data frame, one with a parity error in word 20, and one cut by a lane 0 reset at word 12 followed by a frame at release + 40 ns. Then a response held back by port 0's credits, and a response within 600 cycles at a slot period of 32 cycles.
   * - ``reset_alone``
     - A core reset alone in mid-traffic, with port 1 at zero credits and its mapper full. The mapper returns its 8 credits across the release and must then receive exactly 8 words. Frames follow at release + 300 ns, on lane 0 a configuration frame. Then each lane reset alone at a random word of a frame, each followed by a frame at release + 40 ns.
   * - ``reset_min``
     - Every reset at 16 ns: a lane reset at each of the 24 word positions, a lane reset on each lane while it is idle between frames, three core resets released at three phases of ``core_clk``, and all resets together in each of the five core cycles of a write pointer transfer. After the lane resets, caps of 256 and withheld credits must let exactly 256 frames be held.
   * - ``clock_stopped``
     - Lanes 3 to 1 stop their clock in mid-frame, drain, take a 20 ns reset and restart 200 ns later. Lane 1 also restarts while its reset is still low, and lane 0 takes a 16 ns pulse while stopped and then carries a configuration frame at the first accepted time. Last, a core reset with all four clocks stopped, which return one by one after the clear.
   * - ``errors``
     - Runts every second word on lanes 1 to 3 beside a clean lane 0, with every port draining a backlog at 24 cycles a frame or better. Then parity errors, runts, strays, gaps and unmapped labels on lanes 1 to 3.
   * - ``port_stalled``
     - Port 3 gets no credits while half of every lane's frames are for it. Port 3 must hold exactly its cap of 64 and the other three ports nothing once traffic stops. Credits then come one at a time, 24 cycles apart (the credit-loop assertion), then at full rate, and port 3 must send exactly 64 frames.
   * - ``calendar``
     - Partly written calendars, a connection named by two ports, label 63 on lane 1, two lanes enqueuing on one connection in step, the rate of a connection with a 30.72-cycle period while its neighbour is idle and then busy, a connection moved to another port with 10 frames queued, a label rewritten with frames queued, a period below 24 cycles (taken as 24), and every port at 25.5 cycles a slot.

Every run ends by draining, then reading all 37 counters, every port's occupancy (which must be 0) and the descriptors of its connections (which must be empty). The counters of each lane must add up to the frames it offered, less those that a reset may have left uncounted.

A stream that stops just after a runt leaves that runt open until a word 0 ends it. The bench therefore follows such a runt with a clean frame before it drains, so that every frame offered has ended.

Design review rows
------------------

Each serious row of the design review has a patch in tests/cases/faults/ that plants the failing case in the RTL. Sign-off applies each patch to a copy of the project and requires the named run to fail there and to pass without it.

.. list-table::
   :header-rows: 1

   * - row
     - runs that cover it
     - fault patch
     - run that fails on it
   * - R1
     - ``aligned``, ``workload``
     - r1_writers_first.patch
     - ``workload`` (slowest port at 30.66 cycles a frame)
   * - R2
     - ``clock_stopped``
     - r2_fifo_sides_apart.patch
     - ``clock_stopped`` (a frame sent with a stale word spliced in)
   * - R3
     - ``reset_alone``
     - r3_credits_after_reset.patch
     - ``reset_alone`` (the mapper holds 9 words)
   * - R4
     - ``reset_alone``, ``reset_min``
     - r4_lost_slot_free.patch
     - ``reset_min`` (233 frames held where 256 must be)
   * - R5
     - ``calendar``
     - r5_calendar_clears_to_0.patch
     - ``calendar`` (a frame leaves on a port its connection does not belong to)
   * - R6
     - ``port_stalled``
     - r6_no_occupancy_cap.patch
     - ``port_stalled`` (port 3 occupancy 164 with a cap of 64)

The three cases C1 to C3 are covered as follows:

- C1 in ``config``: a configuration frame cut by a sof, one with a parity error in word 20 and one cut by a lane 0 reset. The label that each would have written reads back unchanged, and the next configuration frame is executed and answered.
- C2 in ``calendar``: connection 30 has 10 frames queued on port 0 when its label moves to port 3. After one more frame, port 0's occupancy reads 0, port 3's reads 11 and the descriptor names port 3 with 11 frames.
- C3 in ``calendar``: connection 10 holds every second slot of port 1 at 30.72 cycles (7864) and must leave every 61.44 cycles within 1%, with its neighbour idle and then busy.

Results
-------

The first runs, on the RTL of commit 031841d with ``STAGING_DEPTH`` = 4, failed ``aligned`` only (run so_bench under build/tb/). With four aligned lanes and every port draining, lane 1 frame 1071 (label 2, word 0 captured at 64564.5 ns) overflowed its staging buffer at word 9 at 64575.5 ns, after writer 1 waited four cycles at bank 0 while readers 1, 2, 3 and 0 were served in turn. The clean frame was dropped as a runt, which breaks the throughput rule of the interface note (section Ingress lanes), and the run reported a later frame of connection 6 leaving before it. The RTL was then changed to a depth of 6 (commit 416734e, recorded in runs/ as Staging depth 6).

The same RTL change also rewrote the calendar byte merge in ``departure_scheduler`` as a compare per byte. Sign-off's mutant flow simulates the RTL as Yosys reads it, and there the write to the part-select ``merged_word[8*calendar_port +: 8]`` became a part-select at index -8 x port, which Verilator returns as 0 when it lies partly out of range. Calendar writes to ports 1 to 3 were lost and every run failed with no mutant on.

These runs were made on commit 416734e, the bench of this note, each in its own folder under build/lead/:

.. list-table::
   :header-rows: 1

   * - run folder
     - command (``signoff run signoff/osu_xc.toml ...``)
     - result
   * - so_d6
     - ``--only design,bench,coverage``
     - all nine runs pass (17 of 17 bench items); coverage passes, lines 99.8% (948 of 950), branches 99.5% (376 of 378)
   * - so_mut
     - ``--only lock,design,bench,mutants,faults``
     - 27 of 30 mutants caught over all modules and 19 of 20 in control logic; 6 of 6 faults caught by their named runs

The nine runs took 8.9 s of simulation in so_d6.

Lines and branches not reached, by module:

- ``frame_writer``, line 449: an admission request that is not granted. Lookups are granted one a cycle, so no two writers ask for admission in one cycle and the arm is not reachable.
- ``frame_writer``, lines 758 and 759: a complete frame that fails its lookup or cap check after its last word. This needs the header unit to stay busy for a whole frame, which no run produces.

The first mutant run, on that copy, left eight survivors (26 of 30 and 16 of 20). Four of them are caught by tests added since, and run so_mut was made with those tests:

- a reset synchronizer output stuck inactive on the core reset of a lane's write side, caught by the core reset with stopped clocks in ``clock_stopped``
- the write side's lane reset state stuck inactive at the read side of lane 1, caught by the stopped-clock reset now made on lanes 1 to 3
- the flush of lane 3's held slots loaded on the wrong cycles, caught by the idle-lane resets in ``reset_min``
- the due test of a slot with an extra cycle stuck false, caught by the 25.5-cycle period on every port in ``calendar``

The four that survive are these:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - ``port_enable_q`` stuck at 1 (``osu_xc``)
     - The ports hold nothing during the clear, the scheduler starts no slot while it lasts, and the credit counter leaves reset at 8 and saturates there. We found no input that shows a difference, but the proof did not finish.
   * - bit 3 of port 1's late-start error stuck at 1 (``departure_scheduler``)
     - It shifts the fractional phase of port 1's slots by 8/256 cycle after a late start. The interface note does not say how a fractional start rounds, so only the mean rate is checked.
   * - bit 0 of the staging count in lane 1's urgency stuck at 0 (``frame_writer``)
     - Urgency only orders the writers at a bank. With a depth of 6 no staging buffer overflows whichever writer goes first.
   * - ``load_start`` of lane 0 stuck at 0 (``frame_writer``)
     - A frame's word 0 then waits one cycle as pending before its lookup, which moves a decision by one cycle and changes no outcome.

Not covered
-----------

- The bench leaves scan alone. ``scan_mode`` and ``scan_enable`` stay 0 and ``scan_clk`` never toggles.
- Lane clocks run at 1.2798 ns, the fastest that the interface note allows. Slower lanes, and lanes at different rates, are not exercised.
- The allowances of the model (60 ns and 40 ns) let a frame's outcome stay open near a label write, a full pool or a port at its cap. A design that chose wrongly inside those windows would pass.
- The credit-loop assertion only fires when a frame is half sent and the port has been idle for 16 cycles, so the word surely waits in the egress buffer. A slow loop with the buffer empty is not checked.
- The rounding of fractional slot starts is not specified, so the bench checks only the mean rate of a connection (within 1%), not the cycle in which each slot starts.
- Gate-level runs (gatesim) were not run here.
