Verification of osu_xc
======================

The testbench drives the four lanes and the four credit ports of ``osu_xc`` at the pins and compares every frame that leaves with a reference model of the interface note. It is built by Verilator (``--binary --timing``), and sign-off runs it twelve times, once for each ``+test=`` entry of design.json. Sign-off takes at most twelve entries, so an entry may name several runs separated by commas, which run in order in one simulation, each after its own reset. The twelfth entry is ``unmapped_runts,runt_bursts,slot_fill,dropping_lanes,caps_full,lanes_in_turn``. A run prints ``BENCH PASS`` only when no check failed. A watchdog ends any run that is still going at 400 us of simulated time, and the run then fails.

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
     - the mapper of one port (credits and their return delay, depth, drain rate, the core reset), the checks made at the port, the frame intervals for the egress rate
   * - tb/bench_runs.sv
     - class ``bench_runs``: resets, configuration, drain, the final counter checks and the seventeen runs
   * - model/osu_xc_model.sv
     - the reference model

Frame builders and runs are static methods and class tasks, which Verilator compiles once. Tasks in a module are inlined at every call and made the build several times slower.

The reset pins are driven by a process in tb/osu_xc_tb.sv that copies the package variables on an event. Verilator does not wake the design's combinational logic on a write made inside a class task, so a continuous assign from the package variables never reached the reset synchronizers, and the ``config``, ``reset_alone``, ``reset_min`` and ``clock_stopped`` runs failed on resets that the design never saw.

Every word 0 that the bench builds carries a mark, its lane and a 16-bit frame number in bits 57:32, and every later word its lane, number and index in bits 63:41. Each frame that leaves can therefore be found again in the model.

Reference model
---------------

The model reads the words that each lane captures and the frames that each port sends. It never looks inside the design. For every frame offered it keeps the set of outcomes that the interface note allows (accepted, or dropped under one cause, lost at a full lane FIFO, or uncounted when a reset cut it). A frame whose outcome depends on timing that the note leaves open keeps more than one outcome until the bench can decide.

Timing that the interface note leaves open is bounded by four allowances:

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
   * - FIFO drain
     - 300 ns
     - how long after a lane returns to its own rate its FIFO may still be full

The slot pool and each port's occupancy are modelled as spans with an earliest and a latest start and end. A frame surely has no slot, or surely meets its port's cap, only when the least count over its decision window is at the limit, and surely has one when the greatest count stays below it. Otherwise both outcomes are allowed. The least and greatest counts are found by a sweep over the ends of the spans. A direct count at every instant made the runs quadratic in the number of frames in flight.

A frame may count under ``no_slot`` only when every slot holds a frame, whichever lanes hold the other slots ahead or have kept them from dropped frames (the interface note, Ingress lanes). The model therefore gives the pool a span for each frame, from its word 0 to its drop or its departure, and none for slots that writers hold without a frame. A frame with a parity error is doomed at the word with the error, so its slot may be free from that word on, and is surely free a decision window after its last word. A frame whose word 0 comes in the window after a reset that the note gives under Resets may count under ``no_slot`` whatever the pool holds. Until this change the model allowed ``no_slot`` with up to four slots free, one held ahead by each lane, so a design that kept free slots from frames passed it.

A label write gives the frames looked up inside the decision window both entries. A frame with a word at the pins while its lane runs faster than the core, or within the FIFO drain allowance after, may also be lost at the full FIFO (counted under 40 + L) or cut short (``runt``), and its strays may go uncounted. Configuration results are exact where the interface note fixes them, and ranges for counters, descriptors and occupancy, which may be read at any cycle of the frame's execution.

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
- no ``tx_valid`` from 5 cycles after ``core_rst_n`` falls until 256 cycles after it rises, and no unknown ``tx_valid`` or ``tx_sof``
- no word sent while the monitor's upper bound of the credit counter is 0
- the mapper never holds more than 8 words
- a credit that finds the counter at 0 with a frame half sent and the port idle for 16 cycles brings the next word by cycle c + 5

The last one is the credit-loop assertion of the interface note. The ``port_stalled`` run requires it to have been checked at least 10 times on port 3.

The mapper model drains its words at a rate set by the run and returns a credit for each, at the pin after a delay that the run sets (0 cycles unless stated). While ``core_rst_n`` is low it empties its buffer and returns no credit for the words it drops, but credits already on their way still reach the pin, where the design must ignore them. With ``+mapper_keeps_words`` the model instead keeps its words across the core reset and goes on draining them with credits, as mappers were assumed to before review case C4. No run in sign-off uses that option.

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
     - A core reset alone in mid-traffic, with port 1 at zero credits and its mapper full. The mapper drains for 5 cycles just before the reset, with its credits 40 cycles late, so they reach the pin during the clear. The reset empties the mapper, which must then receive exactly 8 words. Frames follow at release + 300 ns, on lane 0 a configuration frame. Then each lane reset alone at a random word of a frame, each followed by a frame at release + 40 ns.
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
   * - ``fifo_overflow``
     - Runts every second word on all four lanes for 500 cycles, with the lanes driven at 0.8 ns. After the lanes go idle and each has sent one clean frame, counters 40 to 43 must each be above 0. Then clean frames at 0.8 ns on one lane at a time for 400 cycles each, and clean frames on every lane at 1.2798 ns once the FIFOs are surely empty, which must all leave. At the end, each lane's word 0s must equal its accepted frames, its drops under every cause and its frames lost at a full FIFO (lane 0 within one, for the frame that reads the counters), and each lane's ``runt`` count must have grown while its clean frames were overdriven.
   * - ``core_reset_stalled``
     - Port 2's mapper stalls with 8 words while the lanes run. Ports 0 and 3 return their credits 120 cycles late from 60 cycles before the reset, so credits reach them during the reset and the clear. Then ``core_rst_n`` alone for 16 ns, frames from release + 300 ns, the standard configuration again, and traffic on every port. Port 2's mapper stays stalled and must receive exactly 8 words after the clear. It then drains, and every frame after the reset must leave.

   * - ``unmapped_runts``
     - Two one-word runts with unmapped labels after an idle gap, then a clean frame, 100 times on every lane, and then three such runts back to back and a clean frame, 100 times on lane 0 alone. Every runt must be counted under ``unmapped``.
   * - ``runt_bursts``
     - Bursts of 1 to 8 runts of one, two and three words on consecutive edges, each burst ended by a clean frame, with an unmapped label and with a label of port 3 at a cap of 0, on lane 1 alone and on all four lanes at once. Then bursts of runts with parity errors, unmapped, at cap 0 and to a port with room in turn, on lane 0 and on all four lanes. After every burst each lane's accepted, ``parity``, ``unmapped``, ``runt``, ``no_slot`` and ``cap`` counters must have risen exactly by the burst's first causes.
   * - ``slot_fill``
     - After a core reset, port 3's cap at 256 and its calendar idle. 260 frames back to back on lane 2 with the other lanes idle must give 256 accepted, 4 under ``no_slot`` and an occupancy of 256, and then all 256 leave once the calendar is opened. The same with 130 frames each on lanes 1 and 2 at once, and with lanes 0, 1 and 3 holding the slots of frames that they dropped for a parity error, which must reach lane 2. These counts are checked by the run itself, because the model leaves the frames around the last free slot open.
   * - ``dropping_lanes``
     - After a core reset, port 3's cap at 256 and its calendar idle, and port 1's cap at 0. Lane 2 sends 260 frames back to back while lanes 0, 1 and 3 each send 55 frames that they must drop, each followed by 100 idle edges. Lane 0's are unmapped (connection 255), lane 1's go to port 1 and lane 3's to port 2 with a parity error in word 1. Lane 2 must have 256 accepted and 4 under ``no_slot``, and port 3 an occupancy of 256. Each dropping lane must have no frame accepted and its 55 frames under its own cause or ``no_slot``, which the model allows only where every slot may hold a frame. The same follows with lane 0 alone dropping and lanes 1 and 3 idle. Each time the calendar then opens and all 256 frames must leave.
   * - ``caps_full``
     - Caps of 64 as after reset and every calendar idle. Lanes 0 to 2 each send 64 frames, which must fill ports 0 to 2 to 64. Lane 3 then sends 70 frames back to back while lanes 0 to 2 each send 40 frames, one every 48 edges, which are refused under ``cap``, or ``no_slot`` once the memory is full. Lane 3 must have 64 accepted and 6 under ``no_slot``, and every port an occupancy of 64. With port 3 at its cap every slot holds a frame, so ``no_slot``, the first cause, takes lane 3's last six. Then every port sends what it holds.
   * - ``lanes_in_turn``
     - Port 3's cap at 256 and its calendar idle. Lane 2 sends 250 frames and stops. From 500 ns later lanes 0 and 1 send one frame each in turn, each word 0 400 cycles after the last word of the frame before, 20 frames in all. The first six must be accepted, three on each lane, and the other fourteen counted under ``no_slot``, with an occupancy of 256. Then all 256 must leave.

Every run ends by draining, then reading counters 0 to 36 and 40 to 43, every port's occupancy (which must be 0) and the descriptors of its connections (which must be empty). The counters of each lane must add up to the frames it offered, less those that a reset may have left uncounted.

A stream that stops just after a runt leaves that runt open until a word 0 ends it. The bench therefore follows such a runt with a clean frame before it drains, so that every frame offered has ended.

At 1.2798 ns a lane cannot fill its FIFO, since the read side takes a word in every core cycle and the frame writer never holds it back. A runt storm on all four lanes at the lane rate, which needs 1.56 label lookups a cycle, left every FIFO below full (no word lost in 3000 cycles, seen with a probe on a copy of the bench). The frame writer drops a runt that ends before its header unit is free without a lookup, taking its cause from the label table's copy, so the lookups never back up into the FIFO. The ``fifo_overflow`` run therefore drives its lanes at 0.8 ns, 1.6 times the rate that the interface note allows, for as long as it needs them full.

Design review rows
------------------

Each serious row of the design review whose failing case can be planted in simulation has a patch in tests/cases/faults/ that plants the failing case in the RTL. Sign-off applies each patch to a copy of the project and requires the named run to fail there and to pass without it.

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
   * - C5
     - ``fifo_overflow``
     - c5_full_fifo_keeps_writing.patch
     - ``fifo_overflow`` (no word 0 counted as lost in the storm, and frames sent with a later word moved into the gap)

The other cases are covered as follows:

- C1 in ``config``: a configuration frame cut by a sof, one with a parity error in word 20 and one cut by a lane 0 reset. The label that each would have written reads back unchanged, and the next configuration frame is executed and answered.
- C2 in ``calendar``: connection 30 has 10 frames queued on port 0 when its label moves to port 3. After one more frame, port 0's occupancy reads 0, port 3's reads 11 and the descriptor names port 3 with 11 frames.
- C3 in ``calendar``: connection 10 holds every second slot of port 1 at 30.72 cycles (7864) and must leave every 61.44 cycles within 1%, with its neighbour idle and then busy.
- C4 in ``core_reset_stalled``, and in ``reset_alone`` for credits in flight. C4 changed no RTL, so it has no fault patch. The old mapper behaviour is selected in the bench instead (``+mapper_keeps_words``), and ``core_reset_stalled`` then fails (see Results).
- C6 has no run of its own. The reset runs (``reset_alone``, ``reset_min``, ``clock_stopped``) exercise the longer reset path at the lengths of the interface note: 16 ns resets, a frame at release + 40 ns after a lane reset and at release + 300 ns after a core reset, and ``tx_validP`` low within 5 cycles. A stopped lane clock always runs for at least 40 ns before the next frame, well past the 12 edges that the note gives.

Results
-------

These runs were made on the RTL with the changes of review cases C5 and C6 and on the bench of this note, each in its own folder under build/bench_change/:

.. list-table::
   :header-rows: 1

   * - run folder
     - command (``signoff run signoff/osu_xc.toml ...``)
     - result
   * - so_bench
     - ``--only lock,design,bench``
     - all eleven runs pass (19 of 19 bench items)
   * - so_full
     - ``--only lock,design,bench,coverage,mutants,faults``
     - all eleven runs pass. Coverage passes, lines 99.796% (976 of 978), branches 99.242% (393 of 396). Mutants pass, 28 of 30 caught over all modules (93.3%) and 19 of 20 in control logic (95%, 1 more proved equivalent). Faults pass, 7 of 7 caught by their named runs

The eleven runs took 11.9 s of simulation in so_full. Its verdict line reads ``SIGNOFF PARTIAL osu_xc (not signed off): 6 passed``, which is expected for a run limited by ``--only``.

In ``fifo_overflow`` (so_full) every lane lost word 0s at its full FIFO, and its counters account for every word 0 that it was offered:

.. list-table::
   :header-rows: 1

   * - lane
     - word 0s offered
     - accepted
     - ``runt``
     - lost at a full FIFO
     - counted in all
   * - 0
     - 395
     - 25
     - 271
     - 49
     - 394 (the frame reading them not yet counted)
   * - 1
     - 345
     - 28
     - 266
     - 51
     - 345
   * - 2
     - 345
     - 29
     - 265
     - 51
     - 345
   * - 3
     - 344
     - 28
     - 265
     - 51
     - 344

With the C5 fault patch, which restores the behaviour of the frozen RTL, the run fails (so_full). No word 0 is counted as lost in the storm, and with clean frames overdriven a frame leaves with a later word moved into the place of a lost one:

::

  BENCH FAIL 10542.000 ns: lane 0 lost no word 0 to a full FIFO in the runt storm
  BENCH FAIL 10881.000 ns: port 2 sent lane 0 frame 852 (label 2) with word 4 00d50b4d2452fbd3, offered 00d50940226ed4b6

The word sent as word 4 is word 5 of the same frame. The frame was joined with the words that followed and left as 24 words with good parity, which is the failing case of C5.

``core_reset_stalled`` with the mapper of the earlier assumption, run once with the bench binary of so_bench (``+test=core_reset_stalled +mapper_keeps_words``), fails on the mapper assertion:

::

  BENCH FAIL 15954.000 ns: port 2: the mapper holds 9 words, more than its 8
  BENCH FAIL 18637.500 ns: port 2 sent 16 words into its stalled mapper after the core reset, 8 expected
  BENCH FAIL: 73 failed checks in run core_reset_stalled

``reset_alone`` was changed for C4. It used to let port 1's mapper drain 8 words during the reset and return their credits across the release, which the new rule forbids, because the reset now empties the mapper. The mapper now drains for 5 cycles before the reset and its credits come back 40 cycles late, so some still arrive during the clear. The R3 fault patch is caught by it as before (so_full): ``BENCH FAIL 15809.000 ns: port 1: word sent with no credit``, followed by ``the mapper holds 9 words``.

Lines and branches not reached, by module:

- ``config_unit``, line 216: saturation of a lost-frame counter, which needs 65,535 word 0s lost on one lane.
- ``frame_writer``, line 498: an admission request that is not granted. Lookups are granted one a cycle, so no two writers ask for admission in one cycle and the arm is not reachable.
- ``frame_writer``, lines 808 and 809: a complete frame that fails its lookup or cap check after its last word. This needs the header unit to stay busy for a whole frame, which no run produces.

Mutants
~~~~~~~

Sign-off draws its mutants from the text of each expression, so the changes of C5 and C6 gave a new draw. Of the four survivors before (run so_mut), ``port_enable_q`` stuck at 1 is no longer drawn, and the other three survive in so_full. For each of the four, a test from the interface note was sought:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - ``port_enable_q`` stuck at 1 (``osu_xc``), not drawn in so_full
     - The enable only differs during the clear after a core reset. Then the credit counter already stands at 8 from the reset, so a credit that is counted and saturates cannot be told from one that is ignored. The scheduler holds its own copy of the clear and starts no slot, and nothing can be queued, because the tables are cleared and the lanes accept nothing before 300 ns. So no port can send a word at the 256-cycle boundary. ``reset_alone`` and ``core_reset_stalled`` deliver credits during the clear and frames at release + 300 ns, and with ``port_enable_q`` tied to 1 in a copy of the RTL they pass, as do ``reset_min`` and ``clock_stopped``.
   * - bit 3 of port 1's late-start error stuck at 1 (``departure_scheduler``), survivor 20
     - After a late start it adds 8/256 cycle to the lag that the port keeps for its fractional period. Slot starts then differ by at most one cycle, and only for periods whose fraction brings a due time within 8/256 cycle of a cycle boundary (at 25.5 and 30.72 cycles they do not differ at all). The interface note says that a slot starts one period after the previous one, which a whole-cycle start cannot meet exactly, and it does not say how the fraction rounds. A test could only demand one rounding by inventing it, so the bench checks the mean rate.
   * - bit 0 of the staging count in lane 1's urgency stuck at 0 (``frame_writer``), survivor 22
     - Urgency only orders the writers at a bank. The interface note leaves that order free, and its visible consequence is throughput: no frame lost, 24 cycles a frame while backlogged. In a copy of the RTL with urgency removed from every writer, ``aligned``, ``workload``, ``errors`` and ``reset_min`` passed for seeds 1 to 4, so a depth of 6 absorbs the waits whichever writer goes first, and the mutant cannot show.
   * - ``load_start`` of lane 0 stuck at 0 (``frame_writer``), survivor 109
     - Every word 0 of lane 0 then waits one cycle as pending, so its lookup starts a cycle later. Lookup order between lanes is free, and the model allows a decision window of 60 ns. The one visible effect is on short runts, where the delay makes more of them end while the header unit is still busy. Such a runt is dropped without a lookup and counted under ``runt``, even when its label is unmapped. The RTL does this without the mutant too (see below), so a test of the cause order fails on the design as well and cannot tell the two apart. On the late-register RTL of the functional ECO the second phase of ``unmapped_runts`` caught it (fault ``eco_lane0_load_start`` of the ECO's configuration).

The repairs of release 1.3 changed the text of the frame writer, the label table and the queue manager, which gave a new draw. On its first function run (repair-function-1, runs/frame_writer_repair_1.rst) four mutants survived: the late-start error bit and the urgency count above, and two in the new logic. One inverted the write condition of one entry of the label table's copy, so that entry followed the table's write-data bus. ``runt_bursts`` then sent runts on labels 2 to 5 only, and a phase now maps all 255 data labels of the four lanes in four passes (unmapped, at cap 0, or to a port with room, turned by one label a pass) and sweeps one-word runts through every label. With the condition inverted for any one of those entries in a scratch copy (each tried in turn), the run fails, for example ``runt_bursts, every label, pass 0 on lane 1: counter 10 (lane 1 unmapped) rose by 49, expected 48``, and the mutant is caught. Entry 63 of lane 0, the configuration label, is never read for a data frame, so the mutant there cannot show. The other survivor, and the two that remain with it, are:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - the reset value of lane 3's ``slot_returned`` inverted (``frame_writer``)
     - The writer then counts as having given a slot back until its first word 0, so its request is not urgent and waits while an urgent one does. That can only matter when no slot is free before lane 3's first frame, and which lane a freed slot goes to is free in the interface note.
   * - the late-start error bit and the urgency count (above)
     - As above. The interface note now gives the rounding of slot starts, but the error bit acts only after a late start, whose cycle follows from when the port has taken in the previous frame, which the pins do not show to the cycle.

``load_start`` of lane 0 stuck at 0 is not in this draw. On release 1.3's RTL it would only delay a lookup by a cycle, since the cause of a runt dropped before its lookup no longer depends on the lookup.

Cause order of short runts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note counts a dropped frame under the first cause that applies, and ``unmapped`` and ``cap`` come before ``parity`` and ``runt``. Release 1.2's frame writer dropped a runt that ends before its header unit is free without a lookup and counted it under ``runt`` or ``parity``. Two one-word runts with unmapped labels after an idle gap are enough to show it, and ``unmapped_runts`` failed on release 1.2's RTL with about a third of the runts counted under ``runt``:

::

  BENCH FAIL 19038.000 ns: counter 2 read 141, expected 200 to 200
  BENCH FAIL 19038.000 ns: counter 3 read 59, expected 0 to 0

A first fix, made as a functional ECO on release 1.2's layout (runs/eco_runt_1.rst), held one such frame in a late register until the header unit could look it up. The four lanes share one lookup a cycle, so a longer burst still outran it, and ``runt_bursts`` fails on that RTL at staging depths 6 and 8:

::

  runt_bursts, 1-word runts, unmapped on lane 1, burst of 4: counter 10 (lane 1 unmapped) rose by 3, expected 4;
    counter 11 (lane 1 runt) rose by 1, expected 0

Release 1.3 takes the cause of such a frame from the label table's copy of its entry, read at its word 0, and from its port's at-cap flag (the plan, Frame writer), and all three runs pass. The fault ``w6_runts_without_copy`` counts those frames without the copy again and is caught by the twelfth entry (``counter 2 read 341, expected 500 to 500`` in ``unmapped_runts``).

Slots held ahead
~~~~~~~~~~~~~~~~

Each writer fetches one slot ahead for its next frame and keeps the slot of a dropped frame. Release 1.2's writers kept theirs while their lanes were idle, so one lane filling the memory fitted only 253 frames, and ``slot_fill`` fails on that RTL (``counter 16 (lane 2 accepted) read 253, expected 256``, with 7 under ``no_slot`` and an occupancy of 253; 254 from two lanes). Release 1.3 recalled the held slots of lanes that had started no frame for 255 cycles whenever none was free, and ``slot_fill`` passed. A lane that kept starting frames kept its spare, and a lane whose frames were dropped kept a leftover as well, so frames were still refused with slots unused. The interface note after release 1.3 allows ``no_slot`` only when every slot holds a frame, and three runs were added for the cases that release 1.3 missed.

The three runs were run on release 1.3's RTL (commit 851c478) at ``STAGING_DEPTH`` 6 and, from a scratch copy with the parameter's default changed, at 8, with the same counts at both depths. The repair lends a slot that a writer holds without a frame (its spare, a leftover, or the slot of its open frame once the frame is doomed) to a writer that meets word 0 with none, in the same cycle, and removes the recall (commit 3e202ab). Commits ed98313, c13b0f1 and 3f2b325 then let a writer lend both of its slots in one cycle and, at its own word 0, the slot that its frame does not take, and hold a writer that has had no slot since its reset, and has not seen the free list dry, to a dry free list (the plan, Queue manager). The figures below are the runs' own lines, from the twelfth entry at sign-off's seed 1, on release 1.3 and on c13b0f1 (3f2b325, which adds the dry-pool rule, gives the same lines):

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3
     - with the lending
   * - ``dropping_lanes``, lanes 0, 1 and 3 dropping
     - lane 2: 250 accepted, 10 ``no_slot``, occupancy 250
     - lane 2: 256, 4, 256. Lanes 0, 1 and 3: 50 ``unmapped`` and 5 ``no_slot``, 50 ``cap`` and 5, 49 ``parity`` and 6
   * - ``dropping_lanes``, lane 0 alone
     - lane 2: 254 accepted, 6 ``no_slot``, occupancy 254
     - lane 2: 256, 4, 256. Lane 0: 50 ``unmapped``, 5 ``no_slot``
   * - ``caps_full``
     - lane 3: 58 accepted, 12 ``no_slot``, occupancy 58, 250 held in all
     - lane 3: 64, 6, 64, 256 held. Lanes 0 to 2 refused 32, 32 and 32 under ``cap`` and 8, 8 and 8 under ``no_slot``
   * - ``lanes_in_turn``
     - 5 accepted, 15 ``no_slot``, occupancy 255
     - 6, 14, 256

On release 1.3 the model failed the counter reads of ``dropping_lanes`` and ``lanes_in_turn`` as well:

::

  BENCH FAIL 143426.000 ns: counter 16 read 250, expected 252 to 260
  BENCH FAIL 215640.000 ns: counter 0 read 2, expected 3 to 3

In ``caps_full`` the model accepted release 1.3's counts. Lanes 0 to 2 refuse a frame every 61 ns there, and each refused frame may hold a slot for the decision window, so the model could not rule out a full pool, and the run's own checks caught it. Frames that the model could only take as accepted, and that release 1.3 refused, were also reported as never sent. With the lending of commit 3e202ab, the twelve entries passed at depth 6 and at depth 8 (scratch copy), and the three runs passed for seeds 2 to 10 (``+seed=N``) at depth 6. On c13b0f1 and 3f2b325 the twelve entries were run at depth 6 and seed 1 only.

The fault ``w7_no_slot_recall`` turned the recall off on release 1.3. With the recall gone it now makes the lender never grant, and the twelfth entry fails on it in every slot run: ``slot_fill`` 253 accepted (``counter 16 read 253, expected 255 to 260``), ``dropping_lanes`` 250 and 252, ``caps_full`` 58 and ``lanes_in_turn`` 4 accepted and 16 under ``no_slot``. The other eleven entries pass with it.

These sign-off runs were made for the change, each in its own folder under build/signoff/:

.. list-table::
   :header-rows: 1

   * - run folder
     - RTL
     - command (``signoff run signoff/osu_xc.toml ...``)
     - result
   * - bench_13
     - release 1.3
     - ``--only design,bench``
     - eleven entries pass and the twelfth fails, first on ``counter 16 read 250, expected 252 to 260`` in ``dropping_lanes`` (19 of 20 bench items)
   * - function
     - with the lending (3e202ab)
     - ``--only lock,design,bench,coverage,mutants``
     - all twelve entries pass (20 of 20 bench items). Coverage passes, lines 99.803% (1011 of 1013), branches 99.268% (407 of 410). Mutants pass, 28 of 30 caught over all modules (93.3%) and 20 of 20 in control logic (1 more proved equivalent)
   * - faults
     - with the lending (3e202ab)
     - ``--only faults``
     - 9 of 9 faults caught by their named runs
   * - function
     - c13b0f1
     - ``--only lock,design,bench,coverage,mutants``, ``-j 3``
     - all twelve entries pass; lines 99.804%, branches 99.268%; mutants 28 of 30 (93.3%) and 20 of 20 in control logic, the survivors 21 and 24 below
   * - faults
     - c13b0f1
     - ``--only faults``, ``-j 3``
     - 9 of 9 faults caught, ``w7_no_slot_recall`` moved to the lender of ed98313
   * - function
     - 3f2b325
     - ``--only lock,design,bench,coverage,mutants``, ``-j 3``
     - all twelve entries pass with the same slot figures as c13b0f1; lines 99.804%, branches 99.268%; mutants 28 of 30 (93.3%) and 20 of 20 in control logic, survivors 21 and 24; 10.1 s of simulation
   * - faults
     - 3f2b325
     - ``--only faults``, ``-j 3``
     - 9 of 9 faults caught

The twelve entries took 11.8 s of simulation in function and 12.6 s in bench_13, against the limit of 40 s. The two mutants that survive are the late-start error bit (survivor 21) and the urgency count of lane 1 (survivor 24), as above. The lending removed ``slot_returned``, so its survivor is gone. On 3e202ab the one mutant drawn in the lender (a bit of ``lend_take`` stuck at 1) was caught by the twelfth entry. On c13b0f1 the lender's text gave two draws, lane 0's spare never lent (mutant 6) and a bit of the chosen source inverted in lane 1's borrowed slot (mutant 94), and ``clock_stopped`` catches both. The lines and branches not reached are those given above (the saturation of a lost-frame counter, an admission request that is not granted, and a complete frame that fails its header after its end), now at lines 489, 798 and 799 of the frame writer.

Earlier runs
~~~~~~~~~~~~

The first runs, on the RTL of commit 031841d with ``STAGING_DEPTH`` = 4, failed ``aligned`` only (run so_bench under build/tb/). With four aligned lanes and every port draining, lane 1 frame 1071 overflowed its staging buffer at word 9 after writer 1 waited four cycles at bank 0, and the clean frame was dropped as a runt. The RTL was then changed to a depth of 6 (commit 416734e, recorded in runs/ as Staging depth 6). The same change rewrote the calendar byte merge in ``departure_scheduler`` as a compare per byte, because the part-select ``merged_word[8*calendar_port +: 8]`` lost calendar writes to ports 1 to 3 in the RTL as sign-off's mutant flow reads it.

On commit 416734e, with the nine runs of the bench at that time, run so_d6 passed bench and coverage (lines 99.8%, branches 99.5%), and run so_mut caught 27 of 30 and 19 of 20 mutants and 6 of 6 faults. Four mutants of its first draw were caught by tests added then: the core reset with stopped clocks in ``clock_stopped``, the stopped-clock reset on lanes 1 to 3, the idle-lane resets in ``reset_min`` and the 25.5-cycle period on every port in ``calendar``.

Not covered
-----------

- The bench leaves scan alone. ``scan_mode`` and ``scan_enable`` stay 0 and ``scan_clk`` never toggles.
- Lane clocks run at 1.2798 ns, the fastest that the interface note allows, except in ``fifo_overflow``, which drives them at 0.8 ns to fill the FIFOs. Slower lanes, and lanes at different rates, are not exercised.
- A lane reset while the lane is discarding after a full FIFO, with lost word 0s not yet counted, is not exercised. The model takes any such count as possible.
- The allowances of the model (60 ns, 40 ns and 300 ns) let a frame's outcome stay open near a label write, a full pool, a port at its cap or a full FIFO. A design that chose wrongly inside those windows would pass.
- The credit-loop assertion only fires when a frame is half sent and the port has been idle for 16 cycles, so the word surely waits in the egress buffer. A slow loop with the buffer empty is not checked.
- Credits in flight at a core reset are tested with return delays of 40 and 120 cycles only.
- The rounding of fractional slot starts is not specified, so the bench checks only the mean rate of a connection (within 1%), not the cycle in which each slot starts.
- Staging depth 8 was run only from a scratch copy of the RTL with the parameter's default changed, since the bench cannot set it. ``runt_bursts`` and ``slot_fill`` passed there, and failed there on release 1.2's RTL and on the late-register RTL, as at depth 6. The slot runs failed there on release 1.3 and pass there with the lending.
- The model leaves the outcome of a frame open while the frames that may hold a slot over its decision window reach 256, and a frame dropped at word 0 may hold one for the whole window. Near the last free slot it therefore allows ``no_slot`` and acceptance alike, and it passed ``caps_full`` on release 1.3. The slot runs check their exact counts themselves, and the split of a dropping lane's frames between its own cause and ``no_slot`` is left to the model.
- Which writer lends a slot, and whether the slot of an open doomed frame was lent rather than a spare or a leftover, cannot be seen at the pins. The runs check only the counts and that every frame held leaves intact.
- Lanes taking turns were run on two lanes, 400 cycles apart, only.
- Gate-level runs (gatesim) were not run here.
