r11: whole sign-off passes
==========================

Three changes followed r10 and the second review of the new floorplan:

- The die is exactly 1.2:1. Equal margins of 1.35 um around a 1.2:1 core had
  given 194.2 x 162.3 um (1.1965:1). The floorplan script now picks the row
  count, 590 rows, so the die is 194.4 x 162.0 um and the core 191.7 x 159.3 um
  at 53.1%. The row ends 2.83 um above the keep-out and the channel of tables 0
  and 1 opens 2.75 um over its columns.
- The mouth rule allows half a channel, 5 um, over the keep-out's columns. At 3
  um the row had no legal place for a netlist 1.5% smaller.
- Each port net with one buffer is marked do-not-touch after ``buffer_ports``.
  The first try marked the ``scan_en`` net too, which feeds its own trunk of 22
  buffers, and the ECO stage then reported seven slew misses on the trunk
  inputs (324 ps against 320 ps). Ports with more than one load stay free.

The RTL gained one assertion in the ingress (commit 7bca7a2), so synthesis ran
again and gave the same 33,845 cells. The flow from synthesis to the hand-off
views took 2 minutes 20 seconds, and the whole sign-off ran with ``--record``
in 18 minutes 45 seconds.

.. code-block:: text

   PASS  lock, size, design, structure, placement, bench, grid, coverage,
         crossings, equiv, macros, parasitics, electrical, slack, corners, lvs,
         routing, exceptions, constrained, clocks, sdc, gatesim, power,
         mutants, ir, drc, rtl, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record
   figures: bench_symbol_cycles=68007 bench_stall_cycles=265
            bench_latency_cycles=1.7025e+05 synth_cells=33845
            die_area_um2=31493 core_area_um2=30538 cell_area_um2=5814.2
            wire_length_um=3.6059e+05 power_mw=41.465 period_ns=0.8138
            setup_slack_ns=0.041709 hold_slack_ns=0.009766
   SIGNOFF PASS gannet_cfr: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The worst setup path at SS runs inside the scan lanes
(``u_scan.square[1][1]`` to ``u_scan.compare_over[1]``). The worst hold path
at FF is a scan-in of the excess unit (9.8 ps). The mutants check kept the one
survivor that r03 explains (``table_done`` with ``table_request`` stuck at 1).

The project's own checks passed on the final layout (``make own-checks``, 4
minutes 28 seconds). The floorplan check passed with SLVT on 11.2% of 38,352
cells and 56.3% utilization. The scan shift passed through all eight chains,
and no control output was unknown after reset. The stall net had 167.7 ps of
setup slack at SS and 62.4 ps of hold slack at FF, through two buffer stages
to 17 loads.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r08
     - r10
     - r11
   * - Verdict
     - OPEN (routing)
     - FAIL (electrical, stale pending rows)
     - PASS
   * - Router markers
     - 1,499
     - 0
     - 0
   * - Setup slack at SS (ps)
     - 34.2
     - 39.1
     - 41.7
   * - Hold slack at FF (ps)
     - 7.1
     - 6.5
     - 9.8
   * - Static IR drop, worst rail
     - 0.74%
     - 0.69%
     - 0.64% (4.5 mV)
   * - Power on the workload (mW)
     - 41.5
     - 41.4
     - 41.5
   * - Placed cells
     - 37,739
     - 38,517
     - 38,352

The SRAM timing views are typical only, so every slack on a path through an
SRAM pin, and the power and drop that rest on the specification's macro
figures, are estimates. The DRC deck ran on 68 of the die's 340 windows, as
the sign-off command chooses.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit be4819b, with its own build folder,
rebuilt everything from synthesis in 34 minutes 30 seconds and gave the same
figures. With the recorded figures to compare, the verdict was
``SIGNOFF PASS gannet_cfr: 29 passed``, the record check included, and the
own checks and the stall report repeated the figures above. ``.ci/run`` on
another fresh clone, with an empty environment and home folder, passed in 7
minutes 47 seconds.
