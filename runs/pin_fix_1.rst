Pin-fix-1: the core_clk pin narrowed on close-4's final database
================================================================

The drc runs with seeds 3 and 5 on release 1.2's GDS failed on rule M5.W.3 at the ``core_clk`` pin (runs/close_4.rst). Read on close-4's final.odb: the pin is an M5 rectangle from x = 159.144 to 159.192 um (0.048 um, twice M5's minimum width) and y = 0 to 0.4 um, and the router reaches it with a via to M6 (VIA56) centred at x = 159.180, y = 0.336 um, whose M5 enclosure runs from x = 159.157 to 159.203 um. The merged M5 shape therefore has edges of 0.048 um at y = 0 and y = 0.4, where the markers are. No M5 wire of the net touches the pin; the net's M5 wires start at y = 0.324 um (x = 159.264 to 159.288) and 0.576 um (x = 159.168 to 159.192).

flow/clock_pin_fix.tcl (procedure ``narrow_pin_to_access``) gives a port's pin box on a layer the layer's minimum width, centred on the track of the vias and wires of its net that land on it, and keeps its y extent. It changes no wire and no cell, and it stops when the port has not exactly one box on the layer or when what lands on the pin is not centred on one track. It is meant for the ECO stage on release 1.2's routed database; no stage of the flow calls it yet.

Trial, by hand: in one session, close-4's final.odb, ``narrow_pin_to_access core_clk M5`` (``core_clk pin on M5: x 159.168 to 159.192 um, was 159.144 to 159.192 um``), write_db, write_def and the GDS by the final stage's KLayout command, into a scratch build folder; then ``signoff run signoff/osu_xc.toml --only drc --seed 3 -j 10`` on it, from a clone of commit 0dc0791 whose build folder held that database and GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 872 s

The same 128 windows as close-4's seed 3 run were read (76,337 markers in the rules that stock blocks break too, as there), with no M5.W.3 marker (2 in close-4). Only drc ran on the trial database: the frozen, routing, lvs and timing checks of the changed pin have not been run.
