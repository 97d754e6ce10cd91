Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func``, with ideal clocks until the clock tree exists and parasitics estimated from placement until routing. A dash means that the stage was not reached or that the figure does not apply yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-depth
     - before fec5ba2
     - synthesis at depths 4, 6 and 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,473 with macros at depth 4
     - `Staging depth <synth_staging_depth.rst>`_
   * - bench-arbitration
     - fec5ba2
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Writer arbitration <bench_writer_arbitration.rst>`_
   * - place-1
     - ac15818
     - detailed placement
     - +10.3
     - 0
     - \-
     - \-
     - \-
     - 9,499 cells and taps, 18,958 macros
     - `First placement <place_1.rst>`_
