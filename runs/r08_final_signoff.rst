r08: whole sign-off after the ECO stage
=======================================

The design was rebuilt from synthesis to the final views with the frozen RTL
(42c2fda) and the ECO stage that clears stray router markers (ac31b77), and the
whole sign-off ran with ``--record`` in 17 minutes 7 seconds.

.. code-block:: text

   PASS  lock, size, placement, structure, design, bench, grid, coverage,
         crossings, equiv, macros, electrical, parasitics, slack, corners, lvs,
         mutants, gatesim, clocks, constrained, exceptions, sdc, power, rtl,
         drc, ir, goals
   OPEN  routing      5 of 13 items passed
   N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: bench_symbol_cycles=68007 bench_stall_cycles=265
            bench_latency_cycles=1.7025e+05 synth_cells=33845
            die_area_um2=31519 core_area_um2=30564 cell_area_um2=5770.5
            wire_length_um=3.2446e+05 power_mw=41.512 period_ns=0.8138
            setup_slack_ns=0.034165 hold_slack_ns=0.007072
   SIGNOFF OPEN gannet_cfr (not signed off): 27 passed; open: routing

The ECO stage found 10 stray markers on 10 nets after detailed routing and
cleared them in one round; KLayout's DRC now passes. The routing check is open on
the 1,499 markers at the turned pulse tables' pin edges, which stand in
``signoff/pending`` (record r06). The figures are written to ``runs/signoff.csv``.

.. list-table:: Before and after the ECO stage
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - Stray router markers
     - 7
     - 0
   * - KLayout DRC markers
     - 3
     - 0
   * - Setup slack at SS (ps)
     - 32.5
     - 34.2
   * - Hold slack at FF (ps)
     - 10.7
     - 7.1
   * - Power on the workload (mW)
     - 41.5
     - 41.5

The project's own checks on this layout (``make own-checks``) passed: the
floorplan, keep-out, pin, Vt and chain check (0 failed, SLVT 9.3% of 37,739 cells, utilisation 56.1%), the scan
shift through all eight chains, no unknown control output after reset, and the
stall net at 162.5 ps of setup slack at SS and 17.5 ps of hold slack at FF through
three buffer stages to 17 loads.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 6d35d2b, with its own build folder,
rebuilt everything from synthesis and gave the same verdict with the recorded
figures held: ``SIGNOFF OPEN gannet_cfr (not signed off): 28 passed; open:
routing``, with ``record`` passing on all 18 figures, in 23 minutes 38 seconds.
The own checks that follow it passed with the same figures, the stall net
included.
