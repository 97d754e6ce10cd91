Slew: global-route estimate against extraction
==============================================

Run close-1 ended with 72 slew misses at SS (worst 375.6 ps against 320, at ``_074087_/B2``), 20 at TT and 19 at FF. Its global-route stage had left 11 misses in its own estimate (worst 347.3 ps), and the ECO stage repairs no slew (runs/eco_4.rst). This record compares the two estimates pin by pin and gives the change of commit 00d4340.

What was compared
-----------------

Two OpenSTA sessions at SS in mode ``func``, with the slew limit set to 150 ps so that ``report_check_types -max_slew -violators`` lists every pin above it: one on close-1's global-route database with the global-route estimate (the flow's layer RC), one on close-1's final database with its extraction (final.spef). Pins of the same name were matched.

- 25,050 pins above 150 ps in the estimate, 26,783 after extraction, 22,676 in both.
- Over the 5,261 matched pins above 200 ps in the estimate, extracted slew over estimated slew has a median of 1.00, a 90th percentile of 1.14 and a maximum of 1.49.
- All 72 misses after extraction are pins that the estimate put between 233.8 and 272.4 ps, that is under the placement stage's target of 288 ps (the 10% margin). The worst, ``_074087_/B2``, was 258.7 ps in the estimate and 375.6 ps extracted.
- The 72 pins sit on 11 nets, of 129 to 217 um of routed wire each (``report_wire_length`` on the final database). The worst net, ``net15233`` (a ``BUFx10`` driving 9 select pins of the bank write-data muxes), has 192.3 um: 98.3 um on M3, 39.8 on M6, 27.3 on M5, 15.2 on M4 and 11.7 on M2.

Change
------

The estimate is good on the median and poor on a few long nets, and the misses fall in a narrow band (233.8 to 272.4 ps estimated). The repair on global routes (flow/global_route.tcl) now works to a slew margin of 30% (224 ps), below the whole band, and runs a second pass after timing repair, which in close-1 left 11 pins over the limit in the stage's own estimate. 1,287 pins were above 224 ps in close-1's estimate.

A wire-length limit on the same repair (``repair_design -max_wire_length 120``, run G on close-1's tree stage database, four threads) was tried first, as it would act on the long nets alone; its first pass had not finished after 17 minutes, against a few seconds for the margin alone, and the run was stopped.

The result is read in run close-2.
