r05: first whole sign-off
=========================

``signoff run`` ran whole on the routed design of r04 (commit f9c6e41, RTL at
b1f27ca) in 25 minutes 49 seconds.

.. code-block:: text

   PASS  structure, design, grid, placement, equiv, parasitics, electrical,
         corners, slack, crossings, lvs, macros, bench, constrained, clocks,
         exceptions, sdc, coverage, gatesim, power, rtl, ir, mutants, goals
   FAIL  routing      5 of 18 items passed
   FAIL  drc          3 of 5 items passed
   ERROR record       runs/signoff.csv has no row for gannet_cfr
   figures: bench_symbol_cycles=68007 bench_latency_cycles=1.7025e+05
            synth_cells=33763 die_area_um2=31519 core_area_um2=30564
            cell_area_um2=5791 wire_length_um=3.2506e+05 power_mw=41.521
            period_ns=0.8138 setup_slack_ns=0.032548 hold_slack_ns=0.010679
   SIGNOFF FAIL gannet_cfr (not signed off): 26 passed; failed: routing, drc, record

Slack passed in both modes at SS and FF: 32.5 ps of setup and 10.7 ps of hold
slack at the worst corner. The SRAM timing views are typical only, so paths that
touch an SRAM are estimates.

Routing failed on 1,135 markers at the pin edges of the turned pulse tables
(record r06) and 7 others: an M2 corner spacing, three minimum areas on M2, M4
and M6, and three V5 cut spacings in front of the tables. The KLayout deck saw
only the M2 corner spacing and the M4 minimum width, because the fakeram has no
GDS and its pins are checked as black-box pins. The 7 stray markers go to the ECO
stage; the table markers stand in ``signoff/pending``. The record item needs a
run with ``--record``.
