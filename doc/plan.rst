Plan of osu_xc
==============

``osu_xc`` is the label-switched OSU cross-connect of a 200G OTN metro switch chip. Four 50G ingress lanes deliver fixed 192-byte frames (24 words of 64 bits) on forwarded clocks. Each frame is looked up by lane and 6-bit label, stored in a shared frame memory, queued on its connection, and sent on its egress port when that port's calendar names the connection. The block is one flat level in ASAP7 at 1.0 GHz, with about 48,000 placed cells and 24 SRAM macros. What is seen at the ports is specified in the interface note. This note gives the structure, the budgets behind it, the clocks and resets, and the floorplan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - clock
     - function
   * - ``lane_receiver``
     - 4
     - ``rx_fclkL``, ``core_clk``
     - capture registers at the pins, a 32 x 81-bit two-clock FIFO in two ``fakeregfile_32x46`` (word, sof, parity and the count of word 0s lost at a full FIFO), Gray pointers both ways
   * - ``frame_writer``
     - 4
     - ``core_clk``
     - frame alignment, parity, label lookup, slot, admission, packing to 128 bits, staging of ``STAGING_DEPTH`` words, bank writes, enqueue
   * - ``label_table``
     - 1
     - ``core_clk``
     - 256 x 32 ``fakeram7_256x32`` at {lane, label}, arbiter for four writers and configuration, the 256-cycle clear after reset, a flop copy of every entry's valid flag and port
   * - ``slot_lender``
     - 1
     - none (combinational)
     - matches writers at word 0 that hold no slot to writers that hold one without a frame
   * - ``frame_memory``
     - 1
     - ``core_clk``
     - twelve ``bank`` units (a ``fakeram_256x128`` and its arbiter each), write and read crossbars
   * - ``queue_manager``
     - 1
     - ``core_clk``
     - descriptors in ``fakeram7_256x32``, next pointers in ``fakeregfile_64x64``, free-slot bitmap, occupancy and caps
   * - ``departure_scheduler``
     - 1
     - ``core_clk``
     - calendars in ``fakeram7_256x32``, slot timers, decisions one frame ahead
   * - ``egress_port``
     - 4
     - ``core_clk``
     - reader, egress buffer of six 128-bit words, unpacking, parity, credits, pin registers
   * - ``config_unit``
     - 1
     - ``core_clk``
     - command execution, counters, the 24 x 64-bit response buffer

Every kit cell and macro sits behind a wrapper: ``ram_256x128``, ``ram_256x32``, ``ram_rf_32x46``, ``ram_rf_64x64``, ``clock_gate``, ``clock_mux``, ``reset_synchronizer`` and ``bit_synchronizer``. The kit's behavioural models of the macros OR each write into the old word, and those of the register files have the wrong ports, so the project writes its own models in rtl/macros/.

A frame's 24 words are packed in pairs into twelve 128-bit words (64-bit word 2i in bits 63:0 of word i). Word i of every frame is held in bank i, at the address of the frame's slot. So a frame is written and read as a sweep across the twelve banks, and the load is spread evenly.

Frame memory
------------

Each bank has an arbiter. Agents (four writers, four readers) hold their requests in registers. The arbiter grants one request, presents the winner's address and data to its macro in the same cycle, and returns the grant in that cycle, so the agent advances at the next edge. Readers are served before writers, with rotating priority within each group.

Readers come first because the opposite order starves them. With writers first, two or more lanes moving in step hold a reader at every bank, so it reads at the writers' pace of one word per 2.56 cycles and a port sends a frame every 30.7 cycles instead of 24. With readers first, a writer waits at most 7 cycles at a bank (four readers and three writers ahead of it).

The write crossbar is four 128-bit writer buses that run east along the array and are tapped at each channel. The read crossbar is an AND-OR tree per reader, one-hot by the grant of the previous cycle, and registered at the reader. A read granted in cycle t is at the reader's register in cycle t + 2.

Frame writer
------------

Each writer checks a frame word by word, looks its label up, passes the cap check of its port (admission), packs its words and writes them through the staging buffer. The label table's macro serves one lookup a cycle for all four writers, so a writer keeps the next frame waiting (pending) while its header unit handles the one before. A pending frame that ends before the header unit takes it is dropped without a lookup. Its cause then comes from the label table's copy of its entry, read at its word 0, and from its port's at-cap flag, which the queue manager gives for each port. So every runt of a burst is counted under ``unmapped`` or ``cap`` where those apply, ahead of ``parity`` and ``runt``, on one lane or on all four at once. The copy holds the valid flag (valid and not connection 255) and the port of all 256 entries in 768 flops, and is written one cycle after the macro.

Rates and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
     - consequence
   * - ingress rate
     - 4 x 64 b x 781.25 MHz = 200 Gb/s, 0.781 words a core cycle a lane
     - a frame every 30.72 core cycles a lane
   * - bank writes
     - 4 x 12 / 30.72 = 1.56 a cycle
     -
   * - bank reads
     - 4 x 12 / 24 = 2.0 a cycle at the full egress rate
     -
   * - bank load
     - 3.56 / 12 = 0.30 of each bank's cycles
     -
   * - writer need
     - one 128-bit word per 2.56 cycles
     - a worst wait of 7 cycles is 2.7 words; the staging buffer must hold that lag, the word in flight and the arriving word, so at least 4 words. After a lane restart the FIFO hands over its backlog at up to one 64-bit word a cycle, which the bench showed to overflow 4 words, so ``STAGING_DEPTH`` is 6 (5 was the most the bench reached)
   * - reader need
     - one 128-bit word per 2 cycles
     - a worst wait of 3 cycles (three other readers) and a read latency of 3 cycles need 4 words of egress buffer; the design has 6
   * - credit loop
     - at most 5 cycles from a credit at the pin to the next word leaving
     - the send decision uses the registered credit input directly, and data leaves from the egress buffer, never from a bank; the loop is 2 cycles
   * - queue manager
     - 8 operations per 24 to 31 cycles, capacity one per 2 cycles
     - 60% busy; with dequeues first a dequeue waits for at most three others and one operation in progress (8 cycles), well inside the frame time that the one-ahead decision leaves
   * - configuration
     - one response frame in flight
     - 1,536 flop bits for the response buffer, which keeps the crossbar at four writers and four readers

Queue manager
-------------

Each connection has a descriptor {head, tail, count, port} in the descriptor macro, and each slot a next pointer (8 bits in a 16-bit field, four to a 64-bit word, written by mask). The descriptor macro has one port and each operation reads and then writes it, so one operation is issued every two cycles. Dequeues come first, then enqueues, then configuration reads. For an operation issued in cycle t:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t
     - descriptor read address presented, sampled at the end of t
   * - t + 1
     - descriptor out, or the previous operation's write value when it writes the same connection (descriptor bypass); a dequeue hits when count is not 0 and the port matches, answers the head, and presents the head as next-pointer read address; an enqueue forms the new descriptor (head and tail = slot when count is 0, else tail = slot and next[old tail] = slot), count + 1, port = the frame's port
   * - t + 2
     - next pointer out, or the previous operation's next-pointer write data when it writes that entry at the end of t + 1 (next-pointer bypass, the dequeue of a one-frame queue that the previous enqueue is extending); a dequeue forms head = next, count - 1; write registers loaded
   * - t + 3
     - descriptor and next-pointer writes from registers; the descriptor macro reads only in issue cycles and writes only in the cycles between

Both bypasses come from the previous operation only, and no other is needed. The two Murphi models (see the note on protocol models) check this pipeline and the slot ownership rules.

An enqueue writes the frame's egress port into the descriptor, and a dequeue by another port returns empty. When the port changes, the descriptor's count moves from the old port's occupancy to the new one's in the same operation, so a moved connection leaves no stale count behind.

Free slots are a bitmap of 256 flops, searched in two registered steps (a 16-bit summary of 16-slot groups, then the slot within the chosen group). Slots are allocated one at a time, round robin over the writers that ask. Each writer fetches one slot ahead, so it has a slot when word 0 arrives, and asks for the next one once a frame has taken it. A writer also keeps the slot of a dropped frame for its next frame. A slot that a writer holds without a frame (the one fetched ahead, one kept from a dropped frame, or that of an open frame already doomed) is still free for every lane. A writer that meets word 0 of a data frame with no slot of its own takes such a slot from another writer in the same cycle, through ``slot_lender``. Each writer offers its spare and its frame slot as two sources, and the lender matches the borrowers in lane order to the lowest sources on offer, so a writer can lend both slots in one cycle. A writer at its own word 0 still offers the slot that its frame does not take (the spare when the frame reuses a leftover, both for a configuration frame), so the offer never waits for the borrow. A lender asks the free list again at once. A writer that has had no slot since its reset, and has not seen the free list dry since then, borrows only while the free list is dry (the queue manager's registered ``pool_empty``): its own grant is then a few cycles away, inside the reset's window, and a lender that gave it a slot could meet its own word 0 before its new grant came. A writer released onto a full memory sees the list dry and borrows as any other. So a frame is refused under ``no_slot`` only when every slot holds a frame. Frees come from writers (drops and resets) and from egress ports (after the twelfth read), up to eight a cycle.

Admission is serialized, one check a cycle, so admissions never take a port's count past its cap. The count rises at admission and falls when an admitted frame is dropped or its last word has been read. The answer comes in the cycle in which the request is granted, so a writer always knows whether it holds a count when its reset pulse comes. A connection move can leave a port above its cap (the slot-ownership model reaches this case), and the port then admits nothing until its count falls below the cap.

Departure scheduler
-------------------

Each port has a calendar column of 256 slots in one 256 x 32 macro (8 bits a port), a pointer, and a slot timer. The timer adds 256 each cycle and starts a slot when it reaches the port's period (in 1/256 cycle), keeping the fraction. A slot whose connection is empty stays idle for a full period, so each connection leaves at its share of the port's slot rate, whatever its neighbours carry. A 50G mapper takes 0.781 words a cycle, so a port that feeds one is set to 30.72 cycles (7864). The reset value of 24 cycles is the port's full rate.

For each port the scheduler reads the next slot and issues its dequeue one slot ahead, so the reader has the slot number when the slot starts. When the egress port has not yet taken in the previous frame (credits short), the slot waits.

Configuration
-------------

Writer 0 passes configuration frames (label 63) to ``config_unit`` instead of the frame memory. The commands are held in the response buffer and executed only after the 24th word has arrived with good parity, so a truncated or damaged frame changes nothing and simply ends the busy state. The response goes out on port 0 at its next slot, ahead of the calendar.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - tree
   * - ``core_clk``
     - 1.000 ns
     - 30 ps, 10 ps
     - from the south pin to a root at the centre of the bank array; insertion at most 350 ps, skew at most 80 ps
   * - ``rx_fclkL``
     - 1.2798 ns (781.25 MHz +100 ppm)
     - 40 ps, 10 ps
     - one per lane from its west pin; insertion at most 250 ps, skew at most 25 ps across its capture registers
   * - ``scan_clk``
     - 10 ns
     - 30 ps, 10 ps
     - through a ``clock_mux`` at each root

In ``func`` mode ``scan_mode`` and ``scan_enable`` are 0. The forwarded clocks are asynchronous to ``core_clk`` and to each other. Every crossing is a Gray pointer, a synchronized reset or a synchronized reset state, bounded by a maximum delay of 1.0 ns with its hold check cut. No clock groups are declared, since they would remove the bound. In ``shift`` mode ``scan_mode`` and ``scan_enable`` are 1 and every register runs on ``scan_clk``.

Resets
------

Each reset is caught by a ``reset_synchronizer`` in each domain that it clears. Its flops assert asynchronously, so the reset holds even with the domain's clock stopped. Because its output asserts asynchronously, a register that sampled it directly could go metastable and leave its fan-out to see the reset on different edges. So the output first passes a ``bit_synchronizer`` (two plain stages) and is then registered once more before it fans out, and control registers see a reset that asserts and leaves synchronously on one edge. Datapath registers have no reset. In ``shift`` mode the synchronizers are held inactive by ``scan_mode``, and ``scan_mode`` also masks the stages after them, whose second flop is in a scan chain.

A lane's FIFO has a write side (``rx_fclkL``) and a read side (``core_clk``). Each side is in reset while its own reset sources are active, or while the other side's sources are, seen through a ``bit_synchronizer``. The read side's state is registered from its staged sources and the clear, all synchronous, before it crosses. The write side's state is sent from the asynchronously asserted synchronizer outputs, so the read side sees a lane reset even when the forwarded clock has stopped.

Those outputs release two edges before the write side's own reset clears the write pointer, and when a stopped clock returns, the stages after them still hold the value from before the stop. So the write side also sends ``write_left_reset_q``, a flop that is cleared asynchronously with the synchronizers and set on the edge on which the write side's own reset ends. The read side stays in reset until it has seen that flop set. Both pointers therefore restart together, and no stale word survives a reset. The core reset reaches the write sides the same way, and the read sides are also held during the 256-cycle clear, so no lane accepts a word before the tables are valid.

A writer frees its slot from a registered reset pulse. In exactly that cycle its requests are withheld and the slot that it holds (prefetched or in use) is freed, with its occupancy count if admitted. Lookups and admissions that return while the writer's reset is high are ignored.

Minimum reset length. A reset must pass the two synchronizer stages, the two stages after them and the register in the slowest clock involved (5 x 1.28 ns = 6.4 ns for a lane), reach the other side of the FIFO through its ``bit_synchronizer`` (2 to 3 cycles of the other clock, at most 3.84 ns), and hold the writer's reset long enough for its label lookup and admission to drain (4 core cycles). The sum is 14.2 ns, 2.6 ns more than without the stages, and the 16 ns specified for every reset leaves 1.8 ns of margin.

The first accepted transfer after each reset is given in the interface note, and is derived here with a late synchronizer release (3 edges) at each crossing:

- After a lane reset, the write side's own reset ends 6 lane edges (7.7 ns) after the release, and the read side's state reaches the write side 11.1 ns after the release (6 core cycles, 3 lane edges to cross and 1 to register). The read side sees ``write_left_reset_q`` set 4 core cycles after 7.7 ns, at 11.7 ns. The 40 ns leaves 28 ns for the FIFO's pointer synchronization.
- With the forwarded clock stopped, the synchronizer output releases on the second edge after the clock returns, the stages on the fourth, and ``write_left_reset_q`` is set on the fifth. The read side sees it within 4 core cycles, which is before the ninth lane edge, and the interface note gives 12 edges.
- After the core reset, the reset ends 6 cycles after the release. The label table and the descriptors are cleared in the 256 cycles after that and the calendars one cycle behind them, so the clear ends 263 cycles after the release. The read sides follow 1 cycle after the label table and the write sides 5.1 ns after that, at about 268 ns, so 300 ns leaves 32 ns.
- At assertion, the stages and the register take up to 4 core cycles, and the egress pin register one more, so ``tx_validP`` falls within 5 cycles of ``core_rst_n``.

Scan
----

Scan flops are ``SDFHx1`` (QN only, so chains invert), swapped in by a script after the floorplan and stitched by placement into 16 chains. Each lane's forwarded-clock registers form a chain of their own, and the core registers fill the other twelve, so no chain crosses a clock tree. No chain ends on a synchronizer's first stage. Reset synchronizer flops and ``write_left_reset_q`` have an asynchronous reset and no scan twin, and stay out of the chains. The clock gate of the response buffer is an ``ICGx1`` with its test enable on ``scan_enable``.

Floorplan
---------

The floorplan follows the data flow from west to east: lanes and writers, then the bank array, then the egress ports and the queue and calendar macros. The outline and the regions are derived in the flow note from the first synthesis.

RTL freeze
----------

The RTL is frozen at commit 416734e (``STAGING_DEPTH`` 6), the RTL that run route-1 took through routing, fill and GDS. From the freeze on, an RTL change needs a reason from a report, a review row or a failing test, named in its commit and in the review table or runs/ record that it answers. Changes to the flow, the constraints, the bench and the checks are not RTL changes.

Changes after the freeze:

- C5: a lane whose FIFO is full discards words up to the next word 0 that it can store, and counts the word 0s lost (counters 40 to 43), so two frames are never joined.
- C6: two stages after each reset synchronizer, ahead of every register that samples it, and ``write_left_reset_q`` to hold a lane's read side until its write side has left reset.
- W4 and W6 (release 1.3): the label table's copy of every entry's valid flag and port, and the causes of frames dropped before their lookup taken from it and from each port's at-cap flag (Frame writer, above).
- W7 and W8 (release 1.4): slots held by a writer without a frame lent to a writer at word 0 that has none, through ``slot_lender`` (Queue manager, above).

Review case C4 changed the interface and integration notes only.

The outline is frozen with the RTL:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 318.384
     - 191.430
     - 60,948
   * - core
     - 314.064
     - 187.110
     - 58,765

The core is 5,816 sites of 0.054 um by 693 rows of 0.27 um, with a margin of 2.16 um on every side (flow/settings.tcl, FLOORPLAN).
