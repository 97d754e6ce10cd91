ECO function-1: the runt fix on release 1.2's layout
====================================================

The first runs of the functional ECO stage (flow/eco_function.tcl, doc/flow.rst, Functional ECO) on close-4's final database, which is release 1.2's. Each ran ``make eco-flow ECO_BASE=/var/cache/osu_xc_close4/flow`` in the working tree of /work/main, with build/eco/flow as its build folder, from the commits named below or from the working tree just before them. The patched RTL is release 1.2's with eco/frame_writer_runt_cause.patch and the bench has eco/bench_unmapped_runts.patch.

Function on the patched RTL
---------------------------

``make eco-function`` (run eco-function-2, commit 99fa03b's content) passed all six checks that it runs:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 177 s
   PASS  faults       8 of 8 items passed, 166 s

Coverage was 99.8% of lines and 99.25% of branches, mutants 28 of 30 and 20 of 20 in control logic. The new fault ``eco_lane0_load_start`` (``load_start`` of lane 0 tied to 0 on top of the patch) was caught by the second phase of ``unmapped_runts``: ``counter 2 read 479, expected 500 to 500``. The mutant that survived release 1.2's bench is therefore caught by the ECO's.

The cones
---------

scripts/eco_cones.py compared the patched RTL's netlist (64,613 cells) with release 1.2's (64,931) on 4,096 random patterns:

.. code-block:: text

   endpoints 29776 in the new netlist, 29712 in the old
   renamed registers 706
   changed 72
   added 64 (registers 32)
   removed 0
   cone cells 788

The 72 changed inputs are the D pins of 18 registers in each frame writer (``header_state[0]``, ``header_label[0..5]``, ``header_parity``, ``header_runt``, ``header_complete``, ``header_is_open``, ``pending_valid``, ``event_parity``, ``event_runt``, ``parity_owed[0..1]`` and ``runt_owed[0..1]``), and the 32 new registers are ``late_valid``, ``late_parity`` and ``late_label[0..5]`` of each lane. No register outside the frame writers changed. The 706 renamed registers are two numbered ones and 704 of egress port 0's buffer, whose words synthesis named in another order in the two netlists; paired by name alone, they would have looked changed and their cones would have been copied too.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - eco-layout-1
     - first version
     - stopped by hand: the dead-gate sweep removed 1,564 cells, 1,269 of them the clock tree's dummy loads (``clkload*``), which drive nothing by design. The sweep now keeps every cell that drove nothing before the patch.
   * - eco-layout-2
     - sweep fixed: 295 cells removed, 1,198 nets to route
     - the detailed router stalled at 120 markers from its eighth iteration, 102 of them shorts on M2 between kept nets and new nets or new registers; stopped by hand
   * - eco-layout-3
     - commit 75d1bf3: the kept nets in markers are routed afresh in another attempt
     - attempt 1 ended with 395 markers and sent 188 kept nets to attempt 2. Attempt 2 routed afresh also every kept net with a wire across a new cell, but the incremental global route gave 885 of them no guides, and they fell back to guides on M1 to M3; stopped by hand.
   * - eco-layout-4
     - a pin of each such net taken off and put back, to make the incremental route route it
     - the incremental route still left 758 nets without guides; stopped by hand
   * - eco-layout-5
     - those nets given guides on M1 to M7 over their pins
     - 22,224 markers after the first iteration, 7 after the fourth; then killed by the kernel for memory (44 GB) in the router's guide-tile iterations, while eco-layout-6 ran beside it
   * - eco-layout-6
     - no rip-up of kept nets across new cells; instead each movable kept net gets guides rebuilt from its own wires (THREADS=6)
     - 0 markers in one attempt (3,353, 369, 291, 39, 11, 11, 0); but setup at SS -233.5 ps (TNS -13.5 ns) on the new cones
   * - eco-layout-7
     - commit 0c6ca6d: the resizer sizes and buffers the new cones on placement estimates, with every cell and net of the release dont_touch, before routing (THREADS=12)
     - 0 markers in one attempt; setup at SS -73.2 ps after the patch session and +2.0 ps after the threshold-voltage stage (below)

The router moves no net without guides. The release's ECO sessions keep guides only on the nets that they let the router move and clear the others, so in release 1.2's final database almost no kept net has guides, and the kept wires under a new cell could not be moved: that is the stall of eco-layout-2. Guides rebuilt from each movable net's own wires give the router back the freedom that the release's ECO sessions had, without rerouting those nets.

Timing of the new cones
-----------------------

On eco-layout-6's extraction, the new cones missed setup by up to 233.5 ps at SS, where the same 72 endpoints had 169.5 to 479.6 ps of setup slack in the release (eco_function_before.rpt and eco_function_after.rpt). The worst path ran from ``g_lane[0].u_frame_writer.finish_head_reg`` through 13 copied gates to ``header_parity_reg``, with x1 cells taking 116 to 174 ps each at nets of many loads:

.. code-block:: text

   118.0  586.7 ^ eco__077366_/Y (AO21x1_ASAP7_75t_R)
   123.6  710.3 ^ eco__077367_/Y (AO32x1_ASAP7_75t_R)
   116.4  957.4 ^ eco__080045_/Y (AND3x1_ASAP7_75t_R)
   125.5 1082.9 v eco__080046_/Y (NOR2x1_ASAP7_75t_R)
   174.2 1257.0 ^ eco__080105_/Y (NAND2x1_ASAP7_75t_R)
  -233.5   slack (VIOLATED)

The copied gates are synthesis's, which the release's placement and repair had sized and buffered. The ECO's electrical rounds repair slew and hold, and its threshold-voltage stage only swaps masters, so neither could close this. eco-layout-7 adds the repair to the patch session itself.

eco-layout-7
------------

``make eco-flow ECO_BASE=/var/cache/osu_xc_close4/flow THREADS=12`` on commit 0c6ca6d's scripts, started at 06:11 and through the final stage at 07:19 (68 minutes), with the views after it.

On placement estimates the resizer found the cones at -148.2 ps and left them at +7.8 ps, with 8 buffers and 6 cells resized (5 of them to another threshold voltage); it could touch nothing of the release. Routed and extracted, the same cone path read -73.2 ps, so the estimate was 81 ps optimistic for the new nets. The router reached 0 markers in one attempt, with 1,355 movable kept nets given guides from their wires.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - patch session (flow/eco_function.tcl)
     - 27
     - 828 cells added (820 of the cones and registers, 8 of the resizer), 295 removed, 1,206 nets routed again, 0 markers; setup at SS -73.2 ps (TNS -226 ps), hold +18.9 ps at SS and +4.6 ps at FF
   * - electrical and hold round 1
     - 31
     - one slew miss at SS (322.1 ps against 320 at ``_101243_/A1``) mended by a repeater, 5 hold buffers from the resizer; then no slew, capacitance or hold miss at SS, TT or FF in either mode (hold +5.1 ps at FF in ``func``, +4.8 ps in ``shift``)
   * - threshold-voltage stage
     - 3
     - 37 cells on 6 failing paths swapped to SL: setup at SS +2.0 ps, hold +17.7 ps at SS and +3.7 ps at FF
   * - final stage
     - 7
     - fill, GDS, extraction

The 72 changed register inputs had 169.5 to 479.6 ps of setup slack and at least 25.7 ps of hold slack in the release; after the patch session they had -73.2 to 430.2 ps of setup slack (eco_function_before.rpt and eco_function_after.rpt in the build folder).

Sign-off of eco-layout-7
------------------------

``signoff run signoff/osu_xc_eco.toml --record --out build/signoff/osu_xc_eco`` (run eco-signoff-1, commit 0c6ca6d's configuration, 07:21 to 08:14) on eco-layout-7's final database, with release 1.2's final database (close-4) as the ``[frozen]`` start:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 671 s
   FAIL  equiv        5 of 6 items passed, 1156 s
         fail registers: 556 of 13324 registers' next states differ from the synthesised netlist: g_lane[0].u_frame_writer.frame_doomed_reg, g_lane[0].u_frame_writer.frame_slot_valid_reg, g_lane[0].u_frame_writer.head_bank_q[0]_reg, g_lane[0].u_frame_writer.head_bank_q[1]_reg, g_lane[0].u_frame_writer.head_bank_q[2]_reg and 551 more
   FAIL  rtl          5 of 6 items passed, 1882 s
         fail registers: 1339 of 13359 registers' next states differ from the RTL: g_lane[0].u_frame_writer.frame_doomed, g_lane[0].u_frame_writer.frame_slot_valid, g_lane[0].u_frame_writer.head_bank_q[0], g_lane[0].u_frame_writer.head_bank_q[1], g_lane[0].u_frame_writer.head_bank_q[2] and 1334 more
   FAIL  ir           0 of 2 items passed, 2174 s
   SIGNOFF FAIL osu_xc_eco (not signed off): 27 passed; failed: equiv, rtl, ir; not applicable: antenna, rebuilt, levels, record

Every other check passed: bench, coverage, mutants, faults (8 of 8), gatesim, size, structure, crossings, placement, macros, grid, routing (0 markers), drc and lvs, slack (setup +2.0 ps at SS, hold +3.7 ps at FF), corners, parasitics, electrical, clocks, sdc, constrained, exceptions and the goals. Its figures went to runs/signoff.csv under ``osu_xc_eco``. The frozen figures against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - ECO goal
   * - cells added
     - 834
     - at most 1,500
   * - cells removed
     - 295
     - \-
   * - cells resized
     - 18
     - \-
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,635
     - at most 3,700

Ports, pins, pin order and outline showed no change beyond the excepted ``core_clk`` pin. On the same GDS, ``--only drc --seed 3`` and ``--seed 5`` (runs eco-drc-3 and eco-drc-5, 4 cores each) passed; on release 1.2's GDS both had failed on rule M5.W.3 at the ``core_clk`` pin.

The equiv failures have two causes. 164 of the 556 registers are frame-writer registers (``header_slot``, ``head_slot_q``, ``stage_used``, ``stage_live``, ``head_bank_q``, ``stage_write_pointer`` and six single registers in each lane) whose next state the patch changes only under rare conditions, such as a pending frame that ends while the late register is held; on 4,096 random patterns their values agreed, so scripts/eco_cones.py took them as unchanged and copied no cone for them. The other 392 are egress port 0's buffer registers and its ``tx_data0`` and ``tx_parity0`` registers: the new synthesis names the buffer's words in another order, and sign-off pairs registers by name, so the same name stands for different registers in the layout and in files.synth. The rtl failure was not analysed further; its first names are the same frame-writer registers.

Fixes, not yet run on the layout:

- scripts/eco_cones.py now proves every endpoint that simulated equal with Yosys (``equiv_make`` and ``equiv_simple`` on the two netlists cut at the same points). On the same two netlists (run eco-cones-proof-1) it proved 29,476 endpoints equal and left 164 unproved, exactly the 164 frame-writer registers of sign-off's list. The patch then holds 236 changed inputs and the 32 new registers, with 4,086 gates in their cones against 788 before, so the goal of at most 1,500 added cells, set from the simulation's count, no longer fits the patch: it is now at most 5,000 (the proved cones and a fifth more for the resizer and the electrical rounds), and nets routed again at most 8,000.
- The script writes the new netlist with its renamed registers under the layout's names (synth_names.v), which the ECO's configuration now names as ``files.synth``.

eco-layout-8
------------

``make eco-flow ECO_BASE=/var/cache/osu_xc_close4/flow THREADS=12`` on commit 6eafc81, with the proved cones: 4,118 cells added (4,086 gates and 32 registers), 268 register and macro inputs rewired and 2,371 dead cells removed. The resizer found the new cones at -394.8 ps on placement estimates (1,516 endpoints) and the session stopped in its first setup pass:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_078166_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _000518_
   Error: eco_function.tcl, 456 RSZ-3006

The session opens every net that reaches a new cell to the resizer, and ``_000518_`` is a release net that feeds both new cells and held ones; splitting its loads with a buffer needs the held pins too. Not yet fixed: the next attempt opens to the resizer only the nets whose every pin is on a new cell, so that boundary nets keep their drivers and loads. The patch is also five times eco-layout-7's, because each changed register gets its whole fan-in cone; reusing the release's gates where a cone's net is proved equal to an existing one would shrink it, and is not written.

eco-layout-9
------------

The same run with only the nets whose every pin is on a new cell opened to the resizer (a working-tree change to flow/eco_function.tcl after 12b283d, not committed). It stopped in the same setup pass the other way round:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm eco__071474_/A of dont_touch net _000130_
   Error: eco_function.tcl, 468 ODB-0372

Sizing a new cell disconnects its pins, so the nets at the cones' edges must stay open; splitting a net's loads needs every load open. The next attempt keeps every net that reaches a new cell open and runs the setup repair without buffering, gate cloning and buffer removal (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), so that it only sizes and swaps the new cells, as the release's ECO stage does on routed databases. Neither that nor the reuse of the release's gates is written yet; the committed stage is eco-layout-8's.

eco-layout-10
-------------

eco-layout-8 with the setup repair limited to sizing and threshold-voltage swaps (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``, in a scratch clone of 1ebb6fc, not committed). The resizer ran through: 183 new cells resized (49 up, 134 to another threshold voltage), the cones from -394.8 to -133.6 ps on placement estimates, which eco-layout-7 showed to be about 80 ps optimistic once routed. 5,491 nets were then to be routed, and the incremental global route had not ended after 25 minutes when the run was stopped by hand at the session's end. Copying whole cones does not close here: most of the 4,086 gates repeat release logic that placement and repair had timed. The next step is to reuse the release's net wherever a cone's net is proved equal to one, so that only the logic that the patch changes is copied.

eco-cones-reuse-1
-----------------

scripts/eco_cones.py of commit ca50c4e, run alone on close-4's synth.v and final.v and on the patched netlist (7 minutes, one core). Each net of the new cones is looked up by its value among the 46,674 distinct functions of the layout's nets, as it is or inverted, and the copy stops at a net so found once Yosys has proved the pair on the two netlists cut at registers, macros and ports:

.. code-block:: text

   eco_cones: 29476 endpoints proved equal, 164 not
   eco_cones: 46674 distinct functions among the layout's nets, 0 nets not valued
   eco_cones: 186 reused nets proved equal, 141 not
   ...
   eco_cones: 1 reused nets proved equal, 0 not
   eco_cones: 236 endpoints changed, 64 added (32 registers), 0 removed, 1252 cells copied from their cones, 788 layout nets reused, 124 inverters

Nine proof rounds dropped 543 pairs that were equal on the 4,096 random patterns but not proved, most of them nets of the frame writers whose function changes only under the rare conditions of the patch. The copy shrinks from 4,086 gates to 1,252 gates and 124 inverters.

eco-layout-11
-------------

``make eco-flow ECO_BASE=/var/cache/osu_xc_close4/flow THREADS=12`` on commit ca50c4e, the first run with reuse: 1,408 cells added (1,252 copied gates, 124 inverters and 32 registers), 268 register and macro inputs rewired, 907 dead cells removed. The resizer, limited to sizing, took the new cones from -261.0 to -46.7 ps on placement estimates (142 cells resized, 111 of them to another threshold voltage). The first attempt stopped in detailed routing with DRT-1231 on a register's D pin (``g_lane[1].u_frame_writer.flush_free_slot[1]_reg/D``); the second, with that net routed afresh, reached 0 markers (14,587, 845, 667, ..., 29, 1, 1, 0). Extracted, setup had collapsed:

.. code-block:: text

   ss: setup worst -1696.2 ps, total -483726.6 ps; hold worst 18.9 ps, total 0.0 ps
   ff: setup worst -744.7 ps, total -5014.1 ps; hold worst -0.7 ps, total -0.7 ps

The worst path runs from ``header_state[2]`` through the release's ``_078166_`` (AND3x1, 390.8 ps) and 16 new cells, three of which take 453.5, 681.3 and 333.9 ps, into ``head_slot_q[3]``. Delays of that size come from long, heavily loaded new wires. Of the several layout nets that carry one function (a buffer tree, a cloned gate), this version took the one with the fewest loads, which is often a far branch of a buffer tree, so new cells were placed between a far driver and their own loads. The run was stopped in its first electrical check, and make deleted eco.odb with it, so the wires were not examined further. The next version takes the layout net whose driver is nearest to the registers that the new net feeds (read from final.def); on placement estimates the same patch then reads -194.8 ps before sizing and -5.9 ps after, the worst path being a release path into bank 11 that reads +0.1 ps extracted in release 1.2 (scratch run eco-estimate-1).

eco-layout-12
-------------

The same make target on commit e1dc0b1, with the nearest layout driver: 1,232 cells added (1,080 copied gates, 120 inverters, 32 registers), 753 dead cells removed, the new cones from -194.8 to -5.9 ps on placement estimates, and 2,318 nets to route. The worst new-cone path on estimates (-0.9 ps into ``g_lane[2].u_frame_writer.head_slot_q[5]``) spent 138.1 ps in a release INVx1, ``_077225_``, whose net the patch had given 13 new loads (21 in all, 18.4 fF, 279 ps of slew). The resizer cannot size a release cell, so the next version feeds the new loads of a reused net through a new buffer when there are four or more. The first attempt stopped in detailed routing with DRT-1231 on ``g_lane[1].u_frame_writer.flush_free_slot[1]_reg/D``, as in eco-layout-11, and the run was stopped by hand at the start of its second attempt, in favour of eco-layout-13.

eco-layout-13
-------------

Commit 5d08b7a, with a new buffer in front of the new loads of each reused net that gets four or more: 1,287 cells added (1,080 copied gates, 120 inverters, 55 buffers, 32 registers), 753 dead cells removed, 2,372 nets to route. On placement estimates the resizer took the design from -196.4 to +0.1 ps (56 cells resized, 41 of them to another threshold voltage), with no new-cone path below +0.1 ps. The first attempt again stopped with DRT-1231 on ``flush_free_slot[1]_reg/D``; the second reached 0 markers (12,302, 733, 466, 15, 0). Extracted, setup collapsed again:

.. code-block:: text

   ss: setup worst -1130.4 ps, total -37598.1 ps; hold worst 18.9 ps, total 0.0 ps
   ff: setup worst -319.6 ps, total -1272.4 ps; hold worst -1.4 ps, total -1.5 ps

The worst path, into ``g_lane[0].u_frame_writer.head_slot_q[4]``, shows where: new nets of one load carry 77.0 and 24.8 fF, and a release AND3x1's net with four loads 57.0 fF, where the estimate had a few fF. That is a few hundred micrometres of wire for a net inside one frame writer. The incremental global route had reported ``[WARNING GRT-0115] Global routing finished with congestion``. The session sets the release's layer adjustments (a quarter of M2 to M5 held back for the detailed router) before it, and on the routed database the kept wires of the frame writers' region already use most of the tracks, so the global router saw the region as overflowed and took new nets around it; the detailed router follows those guides. The next run routes the ECO without the adjustments. The run was stopped in its electrical checks; eco.odb was kept (/var/cache, not committed) for sign-off's ``equiv`` and ``rtl`` checks alone (run eco-logic-13).

eco-logic-13: equiv and rtl on eco-layout-13's patch
----------------------------------------------------

Sign-off's ``equiv`` and ``rtl`` alone (``signoff run --only equiv,rtl`` with its own ``--out``, on a copy of the ECO's configuration that names eco-layout-13's eco.odb and its synth_names.v; 151 s and 316 s):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 151 s
           fail registers: 144 of 13306 registers' next states differ from the synthesised netlist: g_lane[0].u_frame_writer.frame_slot_valid_reg, ...
   FAIL  rtl          5 of 6 items passed, 316 s
           fail registers: 1318 of 13359 registers' next states differ from the RTL: ...
           note: 578 registers of the final netlist have no partner: _111405_, _111406_, g_port[1].u_egress_port.buffer_q[0][100]_reg, ...

The 144 are frame-writer registers that the patch does change (``header_slot``, ``head_slot_q``, ``stage_used``, ``head_bank_q``, ``stage_live`` and others). The reuse had taken layout nets whose proofs rested on pairs that failed: ``equiv_simple`` proves each ``$equiv`` cell with the cells in its cone taken as equal, and scripts/eco_cones.py proved only the new pairs of each round. It now proves every pair in use again in each round and takes the patch from the first round that proves all of them (the endpoint proof likewise; its second round proved all 29,476 endpoints).

``rtl`` differs on the same frame-writer registers and, apart from them, on every buffer register of egress ports 1 to 3 and on their ``tx_data`` and ``tx_parity`` registers (960, 192 and 24), with 578 of the layout's registers left without a partner, as in eco-signoff-1. These registers, their cells and their cones are release 1.2's, untouched by the patch. With the frame writers right (eco-logic-4, below) sign-off paired them and ``rtl`` passed, so their failure here followed from the frame writers' and was not a fault of their own.

eco-cones-reuse-4 and eco-logic-4
---------------------------------

scripts/eco_cones.py with the proof repeated until a round proves every pair (14 minutes): the endpoints in two rounds (29,476 proved and 164 not, then 29,476 and 0), the reused nets in seven rounds (the last: 730 proved, 0 not). The patch copies 1,443 gates and adds 121 inverters and 68 buffers, with the 32 registers 1,664 cells, and 1,143 cells are left dead. The patch session cut after the resizer (scratch, as eco-estimate-1) read -244.0 ps before sizing and -3.9 ps after, on placement estimates. Sign-off's ``equiv`` (against the new netlist under the layout's names) and ``rtl`` (against the patched RTL) on that placed database both passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 68 s
   PASS  rtl          6 of 6 items passed, 410 s

eco-layout-14
-------------

Commit 7fa2979, eco-layout-13's patch (before the proof fix) with the incremental global route free of the release's layer adjustments. The global route still reported ``GRT-0115`` (congestion). Three attempts were needed: DRT-1231 on ``flush_free_slot[1]_reg/D`` in the first and on ``g_lane[1].u_frame_writer.stage_data[641]_reg/SI`` in the second; the third reached 0 markers (11,699, 841, ..., 6, 0). Extracted:

.. code-block:: text

   ss: setup worst -777.5 ps, total -16738.2 ps; hold worst 19.0 ps, total 0.0 ps
   ff: setup worst 16.6 ps, total 0.0 ps; hold worst 2.6 ps, total 0.0 ps

Better than eco-layout-13's -1,130.4 ps but far from closing. The worst path, into ``g_lane[3].u_frame_writer.head_bank_q[3]``, still carries routed loads that the estimate did not see: a release buffer's net with 20 loads at 52.2 fF, a release NAND2x1's net with 5 loads at 35.9 fF (573.5 ps of slew), and a new single-load net at 27.2 fF. Reused release nets are routed again whole once they get new loads, and new and rerouted nets alike go around the frame writers' full tracks. The run was stopped after the patch session (its patch is eco-layout-13's, which ``equiv`` rejects). Not yet tried: feeding every reused net's new loads through a new buffer beside its driver, so that the release net keeps its route and gains one short branch; steering new nets to M6 and M7, which carry little of the release's wiring (51,717 um on M7 against 234,088 um on M3); and placing new cells away from the most crowded gcells.

eco-layout-15
-------------

``make eco-flow THREADS=12`` in a clone of commit b6b3579, the corrected patch (every reused net proved in one round) with the route free of layer adjustments: 1,664 cells added, 1,143 removed (the list in eco/removed_cells.txt), 2,802 nets routed again, -244.0 ps before sizing and -3.9 ps after on placement estimates. The detailed router needed the same three attempts as eco-layout-14 (DRT-1231 on ``flush_free_slot[1]_reg/D``, then on ``stage_data[641]_reg/SI``) and reached 0 markers. Extracted:

.. code-block:: text

   ss: setup worst -877.6 ps, total -63042.3 ps; hold worst 18.9 ps, total 0.0 ps
   ff: setup worst -119.3 ps, total -207.8 ps; hold worst 1.6 ps, total 0.0 ps

The worst path ends at ``g_lane[1].u_frame_writer.write_urgent_reg``. Its last new gate stands 23 um from the register, and the routed net between them is 300.1 um long (41.4 fF); a new inverter's single-load net 24 um long in placement is 231.7 um routed, and the release net ``_036389_``, whose pins span 48 um, 308.4 um (read from eco.odb with the database's wire lengths). The new cells are where the estimate put them; the routes go around the full tracks of lane 1's frame writer (near x = 96 to 144 um, y = 100 um) and come back. The run was stopped after the patch session. The causes to work on next are in the router's resources, not in the patch: steering new nets to M6 and M7, giving the kept nets of the crowded gcells back to the global router so that it can spread the load, and feeding reused release nets through a buffer at their driver so that they keep their routes.

eco-grt-1: what the incremental global route counts
---------------------------------------------------

A scratch OpenROAD session on the placed patch of eco-logic-4 (eco-layout-15's patch, placed and sized, before any routing) destroyed the wires of the 2,802 nets that eco-layout-15 routed and ran the global router without adjustments, once as the stage did (``-start_incremental``, the edits, ``-end_incremental``) and once as a plain ``global_route``. The plain route routed exactly the 2,802 nets without wires (``Routed nets: 2802``), left the resources of every layer unreduced and ended without overflow: 39,972 um of global routes, at most 1.63% of M2's resources used, 33 s at eight threads. It reads the kept nets' detailed wires as no load at all. The incremental route instead counts them: in eco-layout-15's database the new net ``eco_net__000044_``, whose two pins stand 23 um apart at y = 100 um, has guides (gcells of 0.57 um) that run west to x = 78 um, down to the die's south edge and back. The detailed router follows its guides, so the detours of eco-layout-13 to 15 were the global router's.

eco-route-1 and eco-route-2
---------------------------

Two scratch runs of the patch session (flow/eco_function.tcl with a plain ``global_route`` of the open nets in place of the incremental one; seven threads each, side by side), on eco-layout-15's patch and with eco-layout-15's two access nets (``_023209_``, ``_008428_``) routed afresh from the start, so each needed one attempt. eco-route-1 routed the open nets on M4 to M7 globally, to spare M2 and M3 (guides on the lower layers only over the pins); eco-route-2 on M2 to M7, as the release routes.

.. code-block:: text

   eco-route-1 (M4-M7): markers 11795, 1035, 811, 137, 6, 0
     ss: setup worst -742.8 ps, total -15813.1 ps; hold worst 18.9 ps
     ff: setup worst 65.5 ps, total 0.0 ps; hold worst 3.7 ps
   eco-route-2 (M2-M7): markers 8733, 1581, 1388, 195, 62, 30, 26, 25, 25, 0 (30 min)
     ss: setup worst -74.8 ps, total -3287.9 ps; hold worst 18.8 ps
     ff: setup worst 136.5 ps, total 0.0 ps; hold worst 4.8 ps

eco-route-1's worst path still has new single-load nets of 27.9 fF and a release NAND2x1 net of 30.1 fF: guides kept off M2 and M3 make the detailed router climb and come back at each pin through the crowded M4 and M5 of the frame writers. In eco-route-2 the 2,802 nets are 32,892 um long routed, against 59,050 um in eco-layout-15 (database wire lengths); ``eco_net__000044_`` is 35.3 um long (300.1 um in eco-layout-15) and ``_036389_`` 60.8 um (308.4 um). Its worst path, from ``g_lane[3].u_frame_writer.header_state[2]`` to ``head_bank_q[3]``, is 16 cells deep, eleven of them new, with no net above 17 fF: the estimate's -3.9 ps against -74.8 ps routed is now the cones' depth and the estimate's usual optimism, not the route. The electrical check after it found three slew misses at SS (``eco__080149_/C`` 333.6 ps, ``eco__100466_/A1`` 330.3 ps, ``_080061_/Y`` 330.2 ps, against 320 ps) and no hold miss. The plain global route went into the stage (commit fe74360); the scratch run continues with the electrical rounds, the threshold-voltage stage and the final stage below.

eco-layout-16: eco-route-2 through the rounds, and its sign-off
---------------------------------------------------------------

eco-route-2's database taken on, in the same scratch build, by the stages that ``make eco-flow`` runs after the patch session (scripts/eco_rounds.sh without its first session, then flow/eco_vt.tcl and flow/final.tcl; twelve threads, scripts of commit 7401f4b, which equal fe74360's). The electrical check found three slew misses at SS in both modes and no hold miss; each of two electrical rounds sized one release inverter that drives new loads (``_080061_``, then ``_080060_``, INVx1 R to INVx2 SL; 10 and 2 nets routed again, markers 55, 1, 0 and 76, 7, 0) and the hold repair put in 4 buffers. After round 2 the check found no slew, capacitance or hold miss in either mode. The threshold-voltage stage swapped 328 cells to SL in its first pass (82 paths under 0 ps) and 6 in its second, and took no swap back for hold. Minutes: patch session 46 (seven threads, one attempt, patch taken from the first run), checks and two rounds 59, threshold-voltage stage 9, final stage 9.

.. code-block:: text

   after the patch session:  ss: setup worst -74.8 ps, total -3287.9 ps; hold worst 18.8 ps
                             ff: setup worst 136.5 ps; hold worst 4.8 ps
   after the rounds:         ss: setup worst -74.8 ps, total -3249.3 ps; hold worst 18.8 ps
                             ff: setup worst 136.5 ps; hold worst 5.1 ps
   after the Vt stage:       ss: setup worst 5.4 ps, total 0.0 ps; hold worst 18.8 ps
                             ff: setup worst 136.5 ps; hold worst 2.5 ps

Sign-off on it (run eco-signoff-16): ``signoff run`` with its own ``--out`` on a scratch copy of the ECO's configuration whose ``files`` name this build's final.odb, final.gds and synth_names.v (46 minutes). Every check passed except two: ``ir``, whose 'tool:' row is on the pending list under the ECO's configuration's name and so did not match the scratch copy's, and ``record``, which has no row for a scratch run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 294 s
   PASS  frozen       6 of 6 items passed, 626 s
           note: pins: frozen.except allows 1 changes
           note: placement: frozen.except allows 1143 changes
   PASS  electrical   13 of 13 items passed, 1258 s
   PASS  slack        42 of 42 items passed, 1265 s
   PASS  drc          3 of 3 items passed, 1410 s
   PASS  rtl          6 of 6 items passed, 1435 s
   FAIL  ir           0 of 2 items passed, 1617 s
           fail drop/VDD: 7.5403 % (at most 3), 52.8 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 109.344)
           fail drop/VSS: 8.9586 % (at most 3), 62.7 mV at g_lane[1].u_lane_receiver.u_fifo_ram_lo.u_macro (15.2, 108.576)
   PASS  clocks       22 of 22 items passed, 1923 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL scratch (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, levels

.. list-table:: eco-signoff-16, from its report.json
   :header-rows: 1

   * - figure
     - value
     - ECO goal or bar
   * - cells added
     - 1,668 (the patch's 1,664 and 4 hold buffers)
     - at most 2,000
   * - cells removed
     - 1,143
     - \-
   * - cells resized
     - 261 (threshold-voltage swaps and the two inverters)
     - \-
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 4,467
     - at most 6,000
   * - setup, func, SS / TT / FF
     - +5.401 / +88.4 / +136.5 ps
     - >= 0
   * - hold, func, SS / TT / FF
     - +18.8 / +8.3 / +2.488 ps
     - >= 0
   * - ``core_clk`` insertion at SS
     - 285.0 ps
     - \-
   * - power
     - 169.26 mW (release 1.2: 169.19 mW)
     - \-

The project's checks on the same layout (``make eco-check-all`` with ``ECO_FLOW`` and ``ECO_SIGNOFF`` pointed at the scratch build) all passed:

.. code-block:: text

   PASS xprop: no unknown tx_valid, tx_sof or scan_out in 790 cycles after the reset acted
   PASS slvt: SLVT 13.99% of 73971 cells (limit 35.0%), LVT 22469, RVT 41154, SLVT 10348, in final.odb
   PASS clocks: core_clk insertion 337.7 ps, skew 55.3 ps, macro pin slew at TT 18.1 ps (u_frame_memory.g_bank[2].u_bank.u_ram.u_macro/clk), rx_fclk0 141.0 ps, 10.1 ps, 17.4 ps, ...
   PASS lane_sheet: worst window 126.6 ps (lane 3 at SS, limit 450.0 ps), sheet in build/checks/eco/lane_sheet.rst, from final.odb
   PASS utilization: floorplan 48.26% (target 48% +/- 3), placed 51.99%, core 314.064 x 187.110 um, aspect 1.678, die 318.384 x 191.430 um
   PASS scan: all 16 chains (13199 registers) shift the stream through with their lengths and inversions
   PASS ir: VDD 1.46% (10.2 mV), VSS 1.44% (10.1 mV), limit 3.0%, cells 38.0 mW and macros 43.9 mW, in final.odb

This is the first routed layout of the ECO that passes ``equiv``, ``rtl``, ``frozen``, ``slack``, ``electrical`` and ``clocks`` together. It is a scratch run, not the release: its patch session ran at seven threads with the access nets of eco-layout-15 given from the start, and the stages were run by hand in order. The release 1.3 run (``make signoff`` in a fresh clone) has not been made.

eco-layout-17 and eco-signoff-17: the ECO by make in a fresh clone
------------------------------------------------------------------

``make eco-flow THREADS=8`` in a fresh clone of commit fe74360 with an empty build folder whose ``flow`` is release 1.2's close-4 build (the ECO's base), then ``signoff run signoff/osu_xc_eco.toml`` with its own ``--out`` (not recorded). The patch session needed one attempt: with the plain global route the detailed router raised no DRT-1231, where eco-layout-14 and 15 needed three. Minutes: synthesis 1.3, cone proofs 15.6, patch session 38, checks and two electrical rounds 64 (one release inverter sized and one repeater in the first, one inverter in the second), threshold-voltage stage 11 (335 swaps in one pass), final stage 5.

.. code-block:: text

   after the patch session:  ss: setup worst -76.2 ps, total -3471.6 ps; hold worst 18.8 ps
                             ff: setup worst 133.3 ps; hold worst 4.6 ps
   after the Vt stage:       ss: setup worst 0.8 ps, total 0.0 ps; hold worst 18.8 ps
                             ff: setup worst 133.4 ps; hold worst 2.5 ps

   FAIL  equiv        6 of 7 items passed, 222 s
           fail pending/registers: nothing fails under the pending row osu_xc_eco:equiv:registers: remove the row
   FAIL  rtl          6 of 7 items passed, 1186 s
           fail pending/registers: nothing fails under the pending row osu_xc_eco:rtl:registers: remove the row
   OPEN  ir           0 of 2 items passed, 1275 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL osu_xc_eco (not signed off): 28 passed; failed: equiv, rtl; open: ir; not applicable: antenna, rebuilt, levels

Every other check passed, ``frozen``, ``slack``, ``electrical``, ``clocks``, ``drc``, ``goals`` and ``faults`` among them. ``equiv`` and ``rtl`` passed on the layout and failed only on their pending rows, which nothing failed under any more; commit adb2aad removed both rows, after eco-signoff-16. Figures from report.json: 1,669 cells added (at most 2,000), 1,143 removed, 263 resized, 0 moved, 4,448 nets rerouted (at most 6,000); setup +0.791 ps at SS, +85.3 ps at TT, +133.4 ps at FF; hold +18.8, +8.3 and +2.477 ps; ``core_clk`` insertion 285.0 ps at SS; 169.26 mW. The setup margin at SS is thin by the threshold-voltage stage's construction: it swaps cells until no path misses, so it stops just above 0 ps (eco-layout-16 stopped at +5.4 ps). Like eco-layout-16 this is not the release run: it is the ECO alone on a copy of close-4, at eight threads, where the release run uses twelve.

eco-logic-17: equiv and rtl on eco-layout-17 without the old rows
-----------------------------------------------------------------

The same clone moved to commit 07f96fd, whose pending list no longer has the ``equiv`` and ``rtl`` rows, and ``signoff run signoff/osu_xc_eco.toml --only equiv,rtl`` with its own ``--out`` on eco-layout-17's final database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 61 s
   PASS  rtl          6 of 6 items passed, 338 s
   SIGNOFF PARTIAL osu_xc_eco (not signed off): 2 passed; not run: ...

With eco-signoff-17's other results, the ECO's configuration at this commit would leave only the ``ir`` row open on that layout; no full sign-off run has been made at this commit.
