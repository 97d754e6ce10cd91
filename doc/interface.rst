Interface of osu_xc
===================

``osu_xc`` switches fixed 192-byte OSU frames from four ingress lanes to four egress ports by connection label. Every frame is 24 words of 64 bits. A frame that is accepted leaves unchanged, on the egress port that its label maps to, at the rate that port's calendar gives its connection. This note gives what is seen at the ports and through configuration, fully enough to build a testbench from. The internal structure and the derivation of the numbers are in the plan of osu_xc.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``rx_fclkL`` (L = 0 to 3)
     - 1
     - in
     -
     - forwarded clock of lane L, 781.25 MHz +/-100 ppm, asynchronous to ``core_clk`` and to the other lanes
   * - ``rx_rst_nL``
     - 1
     - in
     - async
     - reset of lane L, active low
   * - ``rx_dataL``
     - 64
     - in
     - ``rx_fclkL``
     - ingress word
   * - ``rx_sofL``
     - 1
     - in
     - ``rx_fclkL``
     - start of frame, marks word 0
   * - ``rx_validL``
     - 1
     - in
     - ``rx_fclkL``
     - qualifies the word, sof and parity
   * - ``rx_parityL``
     - 8
     - in
     - ``rx_fclkL``
     - odd parity, bit i over ``rx_dataL[8i+7:8i]``
   * - ``tx_dataP`` (P = 0 to 3)
     - 64
     - out
     - ``core_clk``
     - egress word
   * - ``tx_sofP``
     - 1
     - out
     - ``core_clk``
     - start of frame, marks word 0
   * - ``tx_validP``
     - 1
     - out
     - ``core_clk``
     - qualifies the word
   * - ``tx_parityP``
     - 8
     - out
     - ``core_clk``
     - odd parity, as on ingress
   * - ``tx_creditP``
     - 1
     - in
     - ``core_clk``
     - one word of space returned by the mapper, for each cycle in which it is high
   * - ``scan_clk``
     - 1
     - in
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - 1
     - in
     - static
     - 1 puts every register on ``scan_clk`` and holds the internal resets inactive
   * - ``scan_enable``
     - 1
     - in
     - static in func
     - shift enable
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - chain outputs (0 in the RTL, connected when the chains are stitched)

In functional operation ``scan_mode`` and ``scan_enable`` are 0. All outputs come straight from registers.

Ingress lanes
-------------

A lane transfers a word on each rising edge of ``rx_fclkL`` at which ``rx_validL`` is 1. ``rx_sofL`` and ``rx_parityL`` are read only with a valid word. Gaps (``rx_validL`` low) may occur anywhere, inside a frame too. A word has a parity error when the XOR of ``rx_dataL[8i+7:8i]`` and ``rx_parityL[i]`` is 0 for any byte i.

A frame is a word with ``rx_sofL`` set (word 0) and the next 23 valid words without it.

.. list-table:: Word 0
   :header-rows: 1

   * - bits
     - field
   * - 63:58
     - label (6 bits)
   * - 57:0
     - payload, forwarded unchanged

Label 63 on lane 0 marks a configuration frame. On lanes 1 to 3, label 63 is an ordinary label.

Each lane decides for each frame, in this order:

#. A valid word without ``rx_sofL`` while no frame is open is a stray word. It is discarded and counted.
#. A word with ``rx_sofL`` while a frame is open with fewer than 24 words ends the open frame as a runt, which is dropped, and starts a new frame.
#. A frame that is dropped is counted under exactly one cause, the first of these that applies: no free slot when its word 0 arrives (``no_slot``), unmapped label (``unmapped``), egress port at its occupancy cap (``cap``), parity error in any of its words (``parity``), runt (``runt``).
#. A frame that is not dropped is enqueued on its connection after its 24th word and counted as accepted.

A label is unmapped when its table entry is not valid or names connection 255. The connection and egress port of a frame are fixed by the lookup of its label. The lookup, slot and cap check of a frame are made within 80 ns of its word 0 at the pins, and a frame is counted, and enqueued if accepted, within 80 ns of its last word at the pins.

Frames of one connection leave each port in the order in which they were enqueued. They are enqueued in the order in which their last words reach the pins, except that two frames from two lanes whose last words reach the pins less than 40 ns apart may be enqueued, and so leave, in either order.

Throughput: every lane can run at its full rate (one word every cycle of ``rx_fclkL``, a frame every 24 cycles) at the same time as the other three, with no frame lost.

Full FIFO. When a word arrives at a lane whose FIFO is full, the word is discarded, and the lane then discards every word until a word with ``rx_sofL`` arrives that it can store. The frame that lost words therefore reaches the core cut short and is dropped as a runt (counted under ``runt``). Every word 0 discarded this way is counted in the lane's counter of frames lost at a full FIFO (index 40 + L, 16 bits saturating like the others). The count is added when the lane's next stored word 0 reaches the core. A reset of the lane ends the discarding, and word 0s that were discarded before it and not yet added are not counted.

Egress ports
------------

A port sends a word in each cycle in which ``tx_validP`` is 1. ``tx_sofP`` marks word 0 of each frame, and ``tx_parityP`` is computed afresh. The 24 words of a frame leave in order and unchanged. Gaps may occur inside a frame. A frame is never interleaved with another.

Credits. Each port has a credit counter. It is set to 8 while the core is in reset, since the mapper holds eight words. A cycle with ``tx_creditP`` high adds one credit, and the counter saturates at 8. A word is sent only when the counter is above 0, and each word sent takes one credit. ``tx_creditP`` is ignored from the assertion of ``core_rst_n`` until 256 cycles after its release, and a credit in flight at the reset must reach the pins by then. The core reset also empties the mapper's buffer, and the mapper returns no credits for the words that it discards. A credit that is sampled at the pins at the end of cycle c, with the counter at 0 and a word waiting, lets that word leave at the latest in cycle c + 5.

Throughput: with credits returned as words leave, each port can send a frame every 24 cycles of ``core_clk`` while it has a backlog.

Calendars. Each port has a calendar of 256 slots, each naming a connection (8 bits) or 255 for an idle slot. The port steps through its slots in order, 0 to 255 and round again, one slot per slot period. At each slot it sends the head frame of the slot's connection, if that connection has a frame queued whose egress port is this port. Otherwise the slot stays idle for one slot period. The slot period of each port is configurable, in units of 1/256 cycle, with 24 cycles as the reset value and the least that takes effect. Idle slots and sent slots last the same period, so a connection's rate does not depend on the traffic of the other connections of its port.

Each slot is due one period after the previous slot was due, and starts in the first cycle at or after that time, so the fraction of a period is carried from slot to slot. Word 0 of a data frame leaves 6 cycles after its slot starts, or up to 3 cycles later when the readers of other ports are served first at bank 0. Word 0 of a response leaves 5 cycles after its slot starts. Both figures hold while the port has credits and the previous frame has left. When the port falls behind because its credits are short, a slot waits until the port has taken in the whole of the previous frame, and the next slot is due one period after that late start. The decision for a slot (which frame) is taken about one slot period ahead of it. So a frame enqueued shortly before a slot of its connection may wait until the connection's next slot, and a calendar write takes effect at the latest two slots later.

Configuration
-------------

A configuration frame (label 63 on lane 0) carries 23 commands in words 1 to 23. The commands are held until the whole frame has arrived. They are executed in order only if the frame is complete and free of parity errors. A configuration frame that is a runt or has a parity error is dropped and counted under that cause for lane 0, and changes nothing. The configuration unit is busy from word 0 of an accepted configuration frame until the last word of its response has left port 0. A configuration frame whose word 0 arrives while the unit is busy is refused and counted under ``config_busy`` alone, whatever its length and parity. A configuration frame that is dropped, or cut by a reset of lane 0, ends the busy state. One cut short by the word 0 of another configuration frame ends the busy state at that word, so the new frame is accepted.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode
   * - 59:56
     - reserved, 0
   * - 55:48
     - index A
   * - 47:40
     - index B
   * - 39:32
     - reserved, 0
   * - 31:0
     - write data

.. list-table:: Commands
   :header-rows: 1

   * - opcode
     - command
     - A
     - B
     - data and result
   * - 0
     - no operation
     -
     -
     - result 0
   * - 1
     - label write
     - {lane[1:0], label[5:0]}
     -
     - entry written, result is the data
   * - 2
     - label read
     - {lane, label}
     -
     - result is the entry
   * - 3
     - calendar write
     - slot
     - port in [1:0]
     - connection in data[7:0], result is data[7:0]
   * - 4
     - calendar read
     - slot
     - port in [1:0]
     - result is the connection
   * - 5
     - descriptor read
     - connection
     -
     - result {port[26:25], count[24:16], tail[15:8], head[7:0]}, with head and tail meaningful only when count is not 0
   * - 6
     - counter read
     - counter index
     -
     - result is the counter
   * - 7
     - cap write
     -
     - port in [1:0]
     - occupancy cap in data[8:0], result is data[8:0]
   * - 8
     - cap read
     -
     - port
     - result is the cap
   * - 9
     - slot period write
     -
     - port in [1:0]
     - period in data[13:0] in units of 1/256 cycle, result is data[13:0]
   * - 10
     - slot period read
     -
     - port
     - result is the period as written
   * - 11
     - occupancy read
     -
     - port
     - result is the port's occupancy (slots counted to it)
   * - 12 to 15
     - none
     -
     -
     - no action, result 0xFFFFFFFF

Bits of A, B and data that a command does not use are ignored. Results are zero-extended.

.. list-table:: Label table entry (32 bits, stored as written)
   :header-rows: 1

   * - bits
     - field
   * - 10
     - valid
   * - 9:2
     - connection
   * - 1:0
     - egress port

The response frame has 24 words. Word 0 is word 0 of the configuration frame. Word i (1 to 23) holds bits 63:32 of command i and its result in bits 31:0. It is sent on port 0 at that port's first slot after the last command has executed, ahead of the calendar. It takes one slot period, and the calendar of port 0 resumes with the slot that the response displaced. Port 0's credits apply to it as to any frame. The last word of a response leaves within 600 cycles of the last word of its configuration frame at the pins, while port 0 has credits and a slot period of at most 32 cycles.

A command sees every earlier command of its frame. A label write affects frames whose word 0 is looked up after it, and a frame looked up earlier keeps its old entry. A read of a counter, a descriptor or an occupancy gives a value that the item held at some cycle during the execution of the frame.

Occupancy and caps. Each port counts the slots that hold frames for it: a frame is counted to its port when it passes the cap check at its word 0, and released when it is dropped later or when its last word has been read for sending. A frame is admitted only while its port's count is below the port's cap, so admissions never take the count past the cap. A connection move (below) can leave a port above its cap, and the port then admits nothing until its count is below the cap again. Caps are 64 after reset and range from 0 to 256. When an enqueue gives a connection a new egress port (its label was moved), the frames queued on that connection move to the new port's count in the same operation, so the counts stay exact.

Moving a connection. Write its label entry with the new port and give it slots in the new port's calendar. Its queued frames follow the port recorded in its descriptor, which changes only at the connection's next enqueue. So keep its slots in the old port's calendar until a descriptor read shows the new port or a count of 0, or its queued frames wait. A frame that the old port has already taken may leave after frames sent on the new port.

.. list-table:: Counters (16 bits, saturating at 0xFFFF, cleared only by the core reset)
   :header-rows: 1

   * - index
     - counter
   * - 8L + 0
     - lane L, frames accepted
   * - 8L + 1
     - lane L, ``parity`` drops
   * - 8L + 2
     - lane L, ``unmapped`` drops
   * - 8L + 3
     - lane L, ``runt`` drops
   * - 8L + 4
     - lane L, ``no_slot`` drops
   * - 8L + 5
     - lane L, ``cap`` drops
   * - 8L + 6
     - lane L, stray words
   * - 7
     - lane 0, ``config_busy`` drops
   * - 32 + P
     - port P, data frames sent, each counted when its last word leaves (responses not counted)
   * - 36
     - configuration frames executed
   * - 40 + L
     - lane L, frames lost at a full FIFO (word 0s discarded)
   * - others
     - read as 0

Configuration frames are not counted as accepted frames. A frame cut by a lane reset is counted under no cause, unless the cause of its drop was found before the reset, which is then counted. ``no_slot``, ``unmapped`` and ``cap`` are found by the checks at word 0, and ``parity`` when a word with an error arrives.

Resets
------

Every reset is active low and asynchronous. Each must stay low for at least 16 ns. The clocks that it must clear must run during that time, except as stated for a lane's clock below.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - first accepted transfer after release
   * - ``core_rst_n``
     - everything: lanes, tables, queues, counters, credits, ports; then the label table, descriptors and calendars are cleared, which ends at most 263 cycles after the release
     - a frame (data or configuration) whose word 0 reaches the pins 300 ns or more after the release; the first word sent on any port not before 256 cycles after the release
   * - ``rx_rst_nL``
     - lane L only: its capture registers, FIFO and frame writer; a partial frame is dropped and its slot freed
     - a frame whose word 0 reaches the pins 40 ns or more after the release, with ``rx_fclkL`` running

While a reset is low and until the transfer given above, the port behind it accepts nothing: words of that lane (every lane, for the core reset) may be discarded, and a frame whose word 0 is discarded leaves its other words as strays. A frame in that time may also be dropped and counted under ``no_slot``, even with free slots in the memory. A frame is either accepted whole or not at all. ``tx_validP`` falls within 5 cycles after ``core_rst_n`` falls, and a frame in progress at the ports is cut short. Each mapper empties its buffer on the core reset, as given under credits.

A lane reset leaves the other lanes, the tables, the queues and the egress ports running. Frames of the lane that are already enqueued leave normally. A frame whose last word reached the pins less than 40 ns before a lane reset asserted may also be cut by the reset, and is then counted as a cut frame. A lane whose forwarded clock is stopped stays in reset, once its reset has been asserted, until its clock has run again for 12 cycles after the reset's release. Both sides of its FIFO restart empty, so no word from before the reset is sent. The core reset acts on the lanes too, in the same way.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a reader and writers at one frame memory bank
     - readers are served first, with rotating priority within the readers and within the writers; the order is free, and no word is lost or delayed past the throughput stated above
   * - two lanes enqueuing on one connection in one cycle
     - both are enqueued, in the order given under Ingress lanes
   * - an enqueue and a dequeue of one connection
     - the dequeue is served first when both wait; a frame enqueued is never dequeued before its enqueue completes
   * - two ports naming one connection in their calendars
     - the connection's frames leave only on the egress port recorded with its queue (the port of its latest enqueued frame); the other port's slot is idle
   * - a label entry written while frames with that label are in flight
     - a frame keeps the entry that its word 0 was looked up with
   * - a calendar slot written while its port is about to use it
     - the port uses the old or the new connection for that pass; the next pass uses the new one
   * - a slot freed and allocated in one cycle
     - a freed slot is allocated again no sooner than 2 cycles later; which free slot a lane receives is free
   * - word 0s of two or more lanes that meet the last free slot in one cycle
     - one of those frames takes the slot and the others are counted under ``no_slot``; which lane gets it is free
   * - a slot freed while a frame's slot check is pending
     - the frame may take that slot or be counted under ``no_slot``
   * - lanes passing the cap check of one port in one cycle
     - checks are serialized, one a cycle, so no admission passes the cap
   * - the response frame and a calendar slot on port 0
     - the response goes first, and the calendar slot follows one period later
