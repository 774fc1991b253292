r37: releases 1.0 to 2.1 from a clean clone
============================================

``make signoff`` ran once in a fresh clone of commit f271294, with a build
folder of its own, beside the reference copy of the locked files. That commit
carries release 2.1's sources, constraints, settings and layout scripts as
tagged at 0af29f5 and adds checks and documents only. The run rebuilt release
1.0 from synthesis, applied the release 1.1 ECO, the release 1.2 recovery and
the release 1.3 monitor stage, synthesized and laid out releases 2.0 and 2.1
from their patched sources, and then ran the whole sign-off and the project's
own checks on all six layouts, one sign-off at a time. It took 313 minutes 36 seconds (18,816 s) and ended with exit status 0.
CI ran beside it on later commits.

.. code-block:: text

   SIGNOFF PASS gannet_cfr: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gannet_cfr_last_symbol: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_low_power: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_monitor_access: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_fast: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gannet_cfr_fast_area: 31 passed; not applicable: frozen, antenna, levels

Releases 1.0 to 2.0
-------------------

The stages made what they made in r23 and r29: the ECO added 52 gates and 11
registers, the recovery swapped 26,249 cells from LVT to RVT, 2,479 from SLVT
to LVT and 817 from SLVT to RVT, and the monitor stage rerouted 135 nets. Each
configuration's ``rebuilt`` check found the views equal to the committed ones,
``frozen`` found releases 1.1 to 1.3 on release 1.0's placement, and
``record`` found the figures of the recorded runs (r11, r16, r19, r22 and r28).

.. list-table:: Own checks
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Release
     - Scan shift, unknown outputs
     - Stall, setup SS / hold FF
     - Model check, largest difference
     - Access and landing drop
   * - 1.0
     - 8 of 8, 4 of 4
     - +167.7 / +62.4 ps
     - 4,500 of 4,500, 4.28 ps
     -
   * - 1.1
     - 8 of 8, 4 of 4
     - +167.8 / +62.4 ps
     - 4,500 of 4,500, 4.27 ps
     -
   * - 1.2
     - 8 of 8, 4 of 4
     - +84.5 / +70.1 ps
     - 4,500 of 4,500, 4.37 ps
     -
   * - 1.3
     - 8 of 8, 4 of 4
     - +84.5 / +70.1 ps
     - 4,500 of 4,500, 4.38 ps
     - passed, 0 pairs under the clock rule, 5.47 / 5.98 mV
   * - 2.0
     - 8 of 8, 4 of 4
     - +110.8 / +14.5 ps
     - 4,500 of 4,500, 4.27 ps
     - passed, 6.17 / 6.01 mV
   * - 2.1
     - 8 of 8, 4 of 4
     - +63.3 / +13.0 ps
     - 4,500 of 4,500, 4.24 ps
     - passed, 5.22 / 5.30 mV

Release 2.1
-----------

Release 2.1 signed off in one whole run, with ``faults`` passing 32 of 32
this time (r34 had needed a run of that check alone after the disk filled).
Its views equal ``views/2.1`` and release 1.3's abstract, and its figures
equal those recorded in r34.

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 5 s
   PASS  lock         2 of 2 items passed, 5 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  slack        36 of 36 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 500 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  drc          3 of 3 items passed, 1256 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       32 of 32 items passed, 589 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=67974 bench_stall_cycles=221 ... synth_cells=33891 ... cell_area_um2=6205.6
            wire_length_um=3.4421e+05 power_mw=52.616 period_ns=0.67817 setup_slack_ns=0.028491 hold_slack_ns=0.010139
   SIGNOFF PASS gannet_cfr_fast_area: 31 passed; not applicable: frozen, antenna, levels

The sign-off's mutants check noted the survivors known from r34:
``table_request`` stuck at 1, a term of the sequencer's gap rule stuck at 0,
and bit 6 of ``half_square`` stuck at 0 in the scan's low-half comparison,
which ``make area-compare`` catches.

The own checks passed on the final layout, and the utilization report at the
end of the run gave the known miss:

.. code-block:: text

   Cells 5109.5 um2, macros 11303.9 um2, core 191.700 x 159.300 um, die 194.400 x 162.000 um, utilisation 53.7% (the specification asks for 53%)
   STALL corner SS registers 5 setup_slack_ps 63.3 hold_slack_ps 34.5 buffer_depth 2 loads 25
   STALL corner FF registers 5 setup_slack_ps 335.3 hold_slack_ps 13.0 buffer_depth 2 loads 25
   check_models: 4500 passed, 0 failed
   PASS  corridor  0 M5 shapes or V4/V5 cuts of 0 nets within 0.024 um (0.072 um for wide M5) of the corridor
   PASS  landings  6 supply pin shapes on M5 over the keep-out for 6 straps crossing it
   VDD         3    7.762   12.420    5.202    2.207    3.009    4.396    5.216  PASS
   VSS         3    7.844   12.550    5.274    2.144    3.154    4.410    5.298  PASS
   FAIL  starting utilization 53.7%, goal at most 53.0% (release 2.0 56.7%)
   PASS  routed utilization 57.6%, goal at most 58.7% (release 2.0 61.7% less the 3.0 points that the starting figure fell)

The starting utilization stays in ``signoff/pending``
(``area_starting_utilization``). Figures of power, drop and paths through an
SRAM pin rest on the SRAMs' typical views and are estimates.

The placed DEFs of releases 2.0 and 2.1 have the MD5 sums of r36
(``4eb89df1…`` and ``12e084e1…``). The final DEFs had these MD5 sums, for
later runs to compare with:

.. code-block:: text

   2d8b635145b65f2c74974070da570548  release 1.0  build/gannet_cfr/final/gannet_cfr.def
   21faec0a7d88ee36f325997d4c6de26c  release 1.1  build/last_symbol/final/gannet_cfr.def
   4b09ac2f2259406b64944b72f5589a60  release 1.2  build/low_power/final/gannet_cfr.def
   06b5ee81872d7abd20c51d7ae5dc69a2  release 1.3  build/monitor_access/final/gannet_cfr.def
   641c810ece6eb36f2d7e2bfa6e27f23b  release 2.0  build/fast/final/gannet_cfr.def
   da0f62615d2df289912eea960f8b9b13  release 2.1  build/fast_area/final/gannet_cfr.def

Beside the run
--------------

``make area-equiv``, the equivalence job of ``make fast-equiv`` on release
2.1's placed netlist as laid out, ran in the project's own build folder on a
placement with the same MD5 sum as r36's (``12e084e1…``). It ended undecided
at its 180 s budget, as release 2.0's does, so both placed netlists keep the
row ``grade_placed_equivalence`` in ``signoff/pending`` and rest on the merged
proofs of r36.

Not run here: the targeted mutant campaigns, which need no layout and ran on
their own (``doc/verification.rst``).
