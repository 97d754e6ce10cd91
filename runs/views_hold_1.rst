Views-hold-1: Liberty models for hold
=====================================

Up to close-2 the block's Liberty models had one clock-to-output arc for each output, from the late arrival, and the integration note told the chip not to use them for hold at the egress pins. Run views-hold-1 adds a hold model for each corner (osu_xc_ss_min.lib, osu_xc_ff_min.lib) and judges it against the block's early timing.

We copied close-2's final.odb, final.spef, final.gds, final.v and final.def into our own build folder and ran, with ``THREADS=4`` and ``-o DIR/final.odb``, ``make views``, ``make views-compare`` and ``make views-compare-cases`` from commit 2eb3620 (the flow, views and comparison scripts of this record). A few OpenROAD sessions on the same database, outside make, timed single ports for the findings below.

What write_timing_model writes
------------------------------

We read close-2's setup models against OpenSTA's paths on its final database, with one corner loaded and the derates taken off.

- Outputs. Each output pin has one ``rising_edge`` arc against its clock, with a rise and a fall table over the load, and no arc for the early arrival. The tables are the late arrival. The model's group figures are within 0.8 ps of the block's late arrival at both corners, while the block's early arrival is 17.6 to 20.2 ps (SS) and 9.7 to 11.4 ps (FF) before them. For ``tx_data1[49]`` at 10 fF and SS, the model reads 398.5 ps (rise) and 396.4 ps (fall), and the block's earliest arrival is 379.6 and 377.8 ps.
- Inputs. Each data input has a ``setup_rising`` and a ``hold_rising`` arc. The hold constraint is the late arrival of the capture clock plus the register's hold time less the early data arrival: for ``rx_data0[0]`` falling at SS, 110.16 + 4.01 - 27.15 = 87.02 ps, which is the model's figure. The setup constraint takes the late data and the early capture clock (-50.89 ps rising). The input arcs of ``rx_*`` and ``tx_credit*`` are therefore right for hold, and the hold model keeps them.
- Clocks. Each clock pin has a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc.
- Loads. A tool that reads the model adds the output pin's own capacitance to the chip's load: read back in OpenSTA on a top level with propagated clocks, ``tx_data0[63]`` at 10 fF was timed at 10.452 fF, its pin's 0.4516 fF included.

The hold model is the setup model with every output's delay and slew tables timed again from the early arrival, in a session of its own for each corner (flow/views_min.tcl). Each table entry is timed with the port load set to the table's load less the pin's capacitance.

A trap of OpenSTA
-----------------

The first hold models (commit 9524eb9) came out 0.9 to 1.5 ps earlier than the block. A port load set after the first timing update made OpenSTA drop the extracted parasitics of the port's net, so the output buffer was timed against the bare load:

.. code-block:: text

   load set before timing:  10.575 fF  43.893  376.111 v output19524/Y (BUFx4_ASAP7_75t_L)
                                        1.674  377.785 v tx_data1[49] (out)
   load set after timing:   10.000 fF  44.075  376.293 v output19524/Y (BUFx4_ASAP7_75t_L)
                                        0.000  376.293 v tx_data1[49] (out)

Invalidating the delays (``sta::delays_invalid``) changed nothing, and reading final.spef again restored 377.785 ps. The session now reads the extraction again after each of the seven loads, which costs about 30 s a load. In this run ``make views`` took 33 minutes, the hold-model sessions 12 (SS) and 9 minutes (FF) of it, on a machine shared with three other flow runs.

.. list-table:: Earliest output, hold model less block without derates (ps)
   :header-rows: 1

   * - port group
     - SS, first model
     - FF, first model
     - SS and FF, extraction read again
   * - ``tx0``
     - -1.2
     - -1.0
     - 0.0
   * - ``tx1``
     - -1.5
     - -1.2
     - 0.0
   * - ``tx2``
     - -0.9
     - -0.9
     - 0.0
   * - ``tx3``
     - -1.4
     - -0.9
     - 0.0

The comparison sessions set the load in the constraints, before the first timing, and were not affected. The setup model's session sets no output load.

Comparison
----------

Without derates and uncertainty, at 10 fF on the outputs (views_compare/compare.csv):

.. list-table:: Clock to output, model / block (ps)
   :header-rows: 1

   * - port group
     - SS latest, setup model
     - SS earliest, setup model
     - SS earliest, hold model
     - FF latest, setup model
     - FF earliest, setup model
     - FF earliest, hold model
   * - ``tx0``
     - 451.9 / 452.6
     - 400.8 / 383.2
     - 383.2 / 383.2
     - 276.0 / 276.6
     - 251.7 / 241.9
     - 242.0 / 241.9
   * - ``tx1``
     - 448.0 / 448.7
     - 396.4 / 377.8
     - 377.8 / 377.8
     - 281.1 / 281.7
     - 248.0 / 238.0
     - 238.0 / 238.0
   * - ``tx2``
     - 474.3 / 475.1
     - 404.2 / 384.9
     - 384.9 / 384.9
     - 292.4 / 293.2
     - 256.3 / 245.7
     - 245.7 / 245.7
   * - ``tx3``
     - 452.1 / 452.9
     - 415.7 / 395.6
     - 395.6 / 395.6
     - 283.4 / 284.2
     - 264.4 / 253.0
     - 253.0 / 253.0

.. list-table:: Input hold, hold model / block (ps)
   :header-rows: 1

   * - port group
     - SS
     - FF
   * - ``rx0``
     - 94.0 / 94.0
     - 63.3 / 63.3
   * - ``rx1``
     - 86.4 / 86.4
     - 55.8 / 55.8
   * - ``rx2``
     - 87.1 / 87.1
     - 57.4 / 57.5
   * - ``rx3``
     - 97.2 / 97.2
     - 66.2 / 66.2
   * - ``tx_credit0``
     - 110.0 / 110.0
     - 108.5 / 108.5
   * - ``tx_credit1``
     - 108.4 / 108.4
     - 106.7 / 106.7
   * - ``tx_credit2``
     - 106.5 / 106.5
     - 113.1 / 113.1
   * - ``tx_credit3``
     - 136.1 / 136.2
     - 116.4 / 116.4

``make views-compare`` passed with 48 figures. The largest residual of the setup models is 0.8 ps (``tx3`` latest at SS, as in close-2) and that of the hold models 0.03 ps (``tx0`` earliest at SS), against a limit of 3 ps. The hold model's earliest outputs lie 17.6 to 20.2 ps (SS) and 9.7 to 11.4 ps (FF) before the setup model's, and over all 312 outputs, scan outputs included, its tables at 5.76 fF lie 16.1 to 22.5 ps (SS) and 7.3 to 12.5 ps (FF) before the setup model's.

Bad inputs
----------

``make views-compare-cases`` edits a copy of both hold models with each awk script of tests/cases/views_compare and requires the comparison to fail with the script's message. All four failed as intended:

.. list-table::
   :header-rows: 1

   * - case
     - edit of both hold models
     - first line of the failure
   * - outputs_10ps_late.awk
     - every output delay 10 ps later
     - tx0 early at ss: hold model 393.2 ps, block without derates and uncertainty 383.2 ps (eight lines, every ``tx`` group at both corners)
   * - rx_hold_10ps_short.awk
     - every hold constraint of lane 2 10 ps shorter
     - rx2 hold at ss: hold model 77.1 ps, block without derates and uncertainty 87.1 ps (and 47.4 against 57.5 ps at FF)
   * - credit_hold_arc_removed.awk
     - the hold arc of ``tx_credit2`` removed
     - the model has 0 hold arcs of tx_credit2 against core_clk, not one
   * - truncated.awk
     - the file cut after 5,000 lines
     - .../views_compare/case_truncated_ss.lib does not end where its library group ends

Read back
---------

We read the views of this run into a top level that holds one instance of the block (the LEF and, in OpenSTA, ``read_liberty -max osu_xc_ss.lib`` and ``read_liberty -min osu_xc_ss_min.lib``, then the same at FF), with propagated clocks, 10 fF on ``tx_data1`` and no wiring. The minimum paths took the hold model and the maximum paths the setup model:

.. list-table:: ``tx_data1[49]`` at 10 fF, read back (ps)
   :header-rows: 1

   * - corner
     - rise, min and max
     - fall, min and max
     - block's early arrival, rise and fall
   * - SS
     - 379.6, 398.5
     - 377.8, 396.4
     - 379.6, 377.8
   * - FF
     - 238.0, 248.0
     - 238.7, 248.8
     - \-

The hold check of ``tx_credit2`` read 106.5 ps (SS) and 113.1 ps (FF) of library hold time, the block's own figures.

Not done
--------

- The hold models were not read into the chip's own timing, only into the top level of one instance above. The block's early arrival of ``tx_data1[49]`` at FF was not timed alone.
- Sign-off does not read the views, and CI does not build them.
- The setup models are unchanged. Their latest output stays 0.6 to 0.8 ps before the block's late arrival, which is write_timing_model's own figure.
- Release 1.1's views were made without hold models, and its notes were left as they are.
