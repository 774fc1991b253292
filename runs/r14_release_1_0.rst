r14: release 1.0 from a clean clone
====================================

Release 1.0 is commit 703793e. ``make signoff`` ran once in a fresh clone of
that commit, with a build folder of its own, and rebuilt everything from
synthesis: the layout to the final DEF and GDS, the pictures, the hand-off
views, the whole sign-off with the figures of ``runs/signoff.csv`` to compare,
and the project's own checks. It took 40 minutes 42 seconds, with ``.ci/run``
running beside it on another clone for the first 8 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       21 of 21 items passed, 254 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=68007 bench_stall_cycles=265
            bench_latency_cycles=1.7025e+05 synth_cells=33845
            die_area_um2=31493 core_area_um2=30538 cell_area_um2=5814.2
            wire_length_um=3.6059e+05 power_mw=41.465 period_ns=0.8138
            setup_slack_ns=0.041709 hold_slack_ns=0.009766
            timed_endpoints=28315 exceptions=16 excepted_endpoints=4704
            max_delays_ns=10.814
   SIGNOFF PASS gannet_cfr: 30 passed; not applicable: lock, frozen,
   antenna, levels

The rebuilt layout gave the figures of r11 and r13 to the last digit, and the
views built in the clone equal the committed ones. The own checks passed:

.. code-block:: text

   floorplan check          0 failed
   scan shift               8 passed, 0 failed
   unknown outputs          4 passed, 0 failed
   STALL corner SS setup_slack_ps 167.7 hold_slack_ps 128.9 buffer_depth 2 loads 17
   STALL corner FF setup_slack_ps 455.9 hold_slack_ps 62.4 buffer_depth 2 loads 17
   check_models: 264 passed, 0 failed

``.ci/run`` on a fresh clone of the same commit, with an empty environment
and home folder, passed in 8 minutes 6 seconds, the equivalence check of the
placed netlist and the early sign-off included.

What was not checked
--------------------

- ``lock`` was not applicable in the clone, which holds no reference copy of
  the locked limits. The same limits file passed ``lock`` in r13.
- ``frozen`` and ``levels`` have nothing to judge in a flat block without
  frozen parts, and ASAP7 has no antenna rules.
- The SRAM timing views are typical only, so every slack on a path through an
  SRAM pin, the SRAM clock latencies, the power and the IR drop are
  estimates.
- The DRC deck ran on 68 of the die's 340 windows, and 41,680 markers in 14
  rules that stock blocks break too were not judged. LVS traced the GDS's
  metal and vias to the cells' pins, with the SRAMs as their LEF pins, and
  extracted no device.
- The ``rtl`` check rests 926 of 20,845 compare points on 20,000 random
  cycles rather than a proof.
