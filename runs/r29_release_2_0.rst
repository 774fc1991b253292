r29: release 2.0 from a clean clone
===================================

Release 2.0 is commit 63ff1e8. ``make signoff`` ran once in a fresh clone of
that commit, with a build folder of its own. It rebuilt release 1.0 from
synthesis, applied the release 1.1 ECO, the release 1.2 recovery and the
release 1.3 monitor stage, synthesized and laid out the speed grade from its
patched sources, wrote each release's layout and views, and then ran the
whole sign-off and the project's own checks on all five. It took 167 minutes
54 seconds. The clone stood beside the reference copy of the locked files, so
``lock`` was judged in all five configurations.

.. code-block:: text

   SIGNOFF PASS gannet_cfr: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gannet_cfr_last_symbol: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_low_power: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_monitor_access: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_fast: 31 passed; not applicable: frozen, antenna, levels

Releases 1.0 to 1.3
-------------------

The final DEFs of the four releases equal those of r23 byte for byte, so the
flow's hooks for the grade and the settings-driven strap pairs of the power
stage leave them unchanged. All four passed ``record`` and their own checks,
with the figures of r23.

Release 2.0
-----------

The grade's final DEF and netlist equal those of r28, so its views equal
``views/2.0`` and its figures those recorded in r28.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      12 of 12 items passed, 3 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 944 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  gatesim      24 of 24 items passed, 1050 s
   PASS  faults       30 of 30 items passed, 308 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=67974 bench_stall_cycles=221 ... synth_cells=40001 die_area_um2=31493 ... power_mw=56.691
            period_ns=0.67817 setup_slack_ns=0.027019 hold_slack_ns=0.009137
   SIGNOFF PASS gannet_cfr_fast: 31 passed; not applicable: frozen, antenna, levels

The own checks passed on the grade's layout:

.. code-block:: text

   Cells 6002.8 um2, macros 11303.9 um2, core 191.700 x 159.300 um, die 194.400 x 162.000 um, utilisation 56.7% (the specification asks for 53%)
   floorplan check          utilisation 61.7% routed, SLVT share 12.2% of 47400 cells, 7 chains on clk of 1205 flops, 1 on pclk of 94
   scan shift               8 passed, 0 failed
   unknown outputs          4 passed, 0 failed
   STALL corner SS registers 5 setup_slack_ps 110.8 hold_slack_ps 39.6 buffer_depth 2 loads 21
   STALL corner FF registers 5 setup_slack_ps 355.8 hold_slack_ps 14.5 buffer_depth 2 loads 21
   check_models: 4500 passed, 0 failed (largest difference 4.27 ps)
   PASS  corridor  0 M5 shapes or V4/V5 cuts of 0 nets within 0.024 um (0.072 um for wide M5) of the corridor
   PASS  landings  6 supply pin shapes on M5 over the keep-out for 6 straps crossing it
   rail landings  R worst    added   spread    along     near anywhere      sum
   VDD         3    7.762   12.420    5.202    2.207    3.964    4.796    6.171  PASS
   VSS         3    7.844   12.550    5.274    2.144    3.869    5.012    6.013  PASS

Starting utilization missed the specification's 53% and is listed with its
cause in the README; the outline is kept. The figures of power, drop and of
paths through an SRAM pin rest on the SRAMs' typical views and are estimates.

Not run here: the equivalence of the grade's placed netlist, which reaches no
verdict with the clock gate copies (``tools/README.rst``), and CI, which ran
separately on the later commits.
