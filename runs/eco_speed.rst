ECO detailed route: cost and reach
==================================

The ``shift`` session of the ECO stage routes the open nets of both ECO sessions among the kept wires. In run route-3 it took about 70 minutes, of which 61 went to the detailed router, for 849 open nets. Runs eco-dev-a and eco-dev-b repeated that session at six threads on copies of route-3's eco_func.odb and detail_route.spef, each in a build folder of its own. The repair before the route gave the same 69 hold buffers and the same wirelength as in route-3, so every run routes the same 849 open nets around the same 383 new, moved or resized cells.

Cause
-----

Most of the router's time does not depend on the number of nets that it routes. Pin access runs over every instance of the design, and iterations 0 and 1 visit every tile of the die, because both rip up in "all" mode. A tile costs about one CPU second to set up and check whether or not anything in it is routed. Route-3's second pass took 8.7 minutes for pin access and 8.8 and 9.2 minutes for iterations 0 and 1, for six nets:

.. code-block:: text

   ECO: 4 markers after the first pass, 6 nets routed again
   [INFO DRT-0267] cpu time = 01:09:04, elapsed time = 00:08:42, ...   (pin access)
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0267] cpu time = 01:04:05, elapsed time = 00:08:47, ...   (iteration 0)
   [INFO DRT-0267] cpu time = 01:06:56, elapsed time = 00:09:09, ...   (iteration 1)

That pass was also spent on markers that the ECO did not cause. The four markers left by pass 1 are end-of-line keep-outs on M4 at x = 18.239 um, at the read-data pins of lane 0's upper FIFO, and detail_route.odb already carries six of the same kind there. Since iterations 0 and 1 check the whole die, every ECO route finds them again.

The router moves far fewer nets than it is allowed to. An open net is routed in iteration 0. A kept net with global routes keeps its wires unless a marker names it. A kept net without them can still be rewritten in the later iterations, but the router does not move it out of an open net's way. Against the database just before the route, route-3 changed the wires of 188 of its 39,432 kept nets with global routes. With every kept net's global routes removed, as in run eco-1, an open net whose pin lies under a kept M2 wire has nowhere to go, and the router leaves a short. Run eco-dev-b repeated that on route-3's database. After 10 iterations it had 23 shorts on M2, each between an open net and a kept net and each on top of a new or moved cell, mostly the new hold buffers. Each marker below is shown with the new or moved cell under it:

.. code-block:: text

   Short  M2  (168.331,94.536)-(168.359,94.554)  _018990_ (kept)  net24056 (open)  on hold24071
   Short  M2  (6.187,42.696)-(6.215,42.714)      _012268_ (kept)  net24127 (open)  on hold24142
   Short  M2  (162.814,92.016)-(162.923,92.034)  clknet_leaf_1113_clock_regs (kept)  net24050 (open)  on hold24065

The global routes of the open nets were not too narrow: the blocking wire sits over the pin itself, so the open net cannot reach the pin without the kept net moving. Widening the neighbourhood does not address that. Route-3's tiles avoided the shorts only because they also held these nets, among 39,000 others. Only 73 of the 188 kept nets that route-3 moved have a wire on M1 to M3 over a new, moved or resized cell or a pin on a cell beside one. The others lie elsewhere along the open nets' paths, and eco-dev-a routes the open nets around them instead.

Fix
---

The ``shift`` session now keeps the global routes of the open nets and of the kept nets that can stand in the way of one: a wire on M1, V1, M2, V2 or M3 over a new, moved or resized cell widened by two sites on each side, or a pin on a cell that touches that widened box. This gives 1,867 kept nets instead of 39,432, and it contains every kept net of eco-dev-b's 23 shorts. Every other kept net loses its global routes. The second pass is gone, since the only markers that it ever had to fix predate the ECO. One pass of 20 iterations remains.

Most of the time saved comes from dropping the second pass. The smaller neighbourhood hardly changes the cost of iterations 0 and 1, which visit every tile anyway. What it changes is the number of kept nets that the router moves (86 against 188).

Results
-------

Times are for the whole detailed route (pin access, track assignment and all iterations), at eight threads in route-3 and six in the eco-dev runs. Rerouted nets are those whose wires differ from the database before the route, open nets plus kept nets. Slack is after the stage's own extraction. ``shift`` hold is from eco.rpt, and ``func`` timing was run separately on eco.odb with eco.spef.

.. list-table::
   :header-rows: 1

   * - run
     - kept nets with global routes
     - passes
     - detailed route (min)
     - CPU (h)
     - nets rerouted
     - markers at the end
     - ``shift`` hold at FF (ps)
     - ``func`` setup at SS, WNS / TNS (ps)
     - ``func`` hold at FF (ps)
   * - route-3
     - 39,432
     - 2
     - 60.9 (33.0 and 27.9)
     - 7.2
     - 924 (736 and 188)
     - 8, FIFO keep-outs
     - 5.0
     - -13.9 / -159.6
     - 5.0
   * - eco-dev-a
     - 1,867
     - 1
     - 44.4
     - 4.1
     - 822 (736 and 86)
     - 5, FIFO keep-outs
     - 5.0
     - -17.5 / -204.2
     - 5.0
   * - eco-dev-b
     - 0
     - 1
     - 88.4
     - 8.2
     - 1,598 (736 and 862)
     - 53, of them 22 shorts
     - 5.0
     - -23.4 / -313.3
     - 5.0

In eco-dev-a pin access took 10.2 minutes, iteration 0 14.8 minutes (6,849 violations) and iteration 1 13.8 minutes (302). By iteration 6 only the six FIFO keep-outs were left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6849.
   [INFO DRT-0267] cpu time = 01:22:15, elapsed time = 00:14:46, memory = 17711.30 (MB), ...
   [INFO DRT-0199]   Number of violations = 302.
   [INFO DRT-0267] cpu time = 01:17:10, elapsed time = 00:13:48, memory = 18443.96 (MB), ...
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 03:06:54, elapsed time = 00:33:58, memory = 18444.11 (MB), ...

The stage took 54 minutes against about 70, at fewer threads.

In eco-dev-b the shorts stayed, and the later stubborn-tile iterations took about eight minutes each for them. It ended with 53 markers, 22 of them shorts, after rewriting the wires of 862 kept nets, and the stage took 96 minutes.

Trials that failed
------------------

- Pin access from the database (``-no_pin_access``). The database keeps the access points of the last detailed route, but not for the cells that the repairs added, and the router stops on the first net that reaches one of them (trial eco-dev-pa, on the database just before the route):

  .. code-block:: text

     stl_vector.h:1149: ... [with _Tp = std::unique_ptr<drt::frPinAccess>; ...]: Assertion '__n < this->size()' failed.
      8# drt::io::GuideProcessor::coverPins(drt::frNet*, std::vector<drt::frRect, ...>&) in /usr/local/bin/openroad.bin

  ``pin_access`` alone took 11.2 minutes at six threads. The 416 unique instance patterns took 19 seconds, and the rest went to the 46,997 groups of abutting cells. Creating a cell inside a session that had already read the design did not give that cell access points either. Reuse within a session still works, which is what a second pass would need.
- A schedule of the project's own through ``-single_step_dr`` and ``drt::step_dr``, so that only iteration 0 visits the whole die and later iterations only visit the tiles with markers (trial eco-dev-steps). With a guess at the arguments of the built-in iteration 0 (size 7, offset 0, 3 maze iterations, costs 8, 0 and 8), 154 nets were left with unconnected pins and the router stopped (``[ERROR DRT-0206] checkConnectivity error.``), with or without ``followGuide``. A first ``detailed_route -droute_end_iter 0`` followed by a single-step run in the same session carries the markers across (7,018), but marker-only iterations then did not bring them down (7,046 at half of the next iteration), and those tiles cover most of the die anyway.
- Iteration 0 with tiles of 21 global cells took 8.0 minutes, against about 16 with tiles of 7 in a like trial. It was only tried through the step interface, which left nets unconnected, as above.

Not checked
-----------

- Route-3's old flow was not run again at six threads, so its times in the table are at eight.
- ``func`` setup in eco-dev-a is 3.6 ps worse than in route-3. The worst path ends at bank 4's ``wd_in[63]`` (-17.5 ps, -13.5 ps in route-3), and 5.1 ps of the difference is in AO222x2 ``_072786_``, fed by net15933, a 127 um open net that both runs route afresh. Its length differs by less than 1 um, so its layers or its neighbours differ. It has not been traced further, nor has it been checked whether the neighbourhood rule makes such differences worse in general.
- Sign-off, the final stage and a full-die ``check_drc`` were not run on eco-dev-a's database. Markers are the router's own, over the tiles that it visited, and iterations 0 and 1 visit them all.
- The two-site margin was not swept, and the rule was tried on route-3's database only.
- The FIFO keep-outs at x = 18.239 um come from the detailed route stage and remain.
