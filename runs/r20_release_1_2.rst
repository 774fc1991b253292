r20: release 1.2 from a clean clone
====================================

Release 1.2 is commit 15d8f9f. ``make signoff`` ran once in a fresh clone of
that commit, with a build folder of its own. It rebuilt release 1.0 from
synthesis to the final DEF, GDS, pictures and hand-off views, applied the
release 1.1 ECO to it, ran the release 1.2 recovery on release 1.1's final
database, wrote each release's layout and views, and then ran the whole
sign-off and the project's own checks on all three. It took 102 minutes 39
seconds, 29 of them in the faults of release 1.2. The clone stood beside the
reference copy of the locked files, so ``lock`` was judged in all three
configurations.

.. code-block:: text

   SIGNOFF PASS gannet_cfr: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gannet_cfr_last_symbol: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_low_power: 32 passed; not applicable: antenna, levels

Releases 1.0 and 1.1
--------------------

Both gave the figures of r17 and passed ``record`` on 18 of 18, ``rebuilt``
on 4 and 8 items, and ``faults`` on 21 and 8. Release 1.1's patch was again
52 gates and 11 registers in two rounds, with 63 cells added and 118 nets
rerouted. The own checks passed on both layouts, ``make eco-mutants`` with 114
of 116 caught and 2 accepted.

Release 1.2
-----------

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       12 of 12 items passed, 1750 s
   PASS  record       20 of 20 items passed
   figures: ... power_mw=41.048 period_ns=0.8138 setup_slack_ns=0.013381
            hold_slack_ns=0.009917 timed_endpoints=28359 exceptions=16
            excepted_endpoints=4700 max_delays_ns=10.814
            cell_leakage_mw=0.029443 logic_power_mw=11.676
   SIGNOFF PASS gannet_cfr_low_power: 32 passed; not applicable: antenna, levels

The clone made the same swaps as r19 (26,249 LVT to RVT, 2,479 SLVT to LVT,
817 SLVT to RVT), so its figures equal the recorded ones and ``record``
passed on all 20. The frozen figures were 29,545 cells resized, none added,
removed or moved, and no net rerouted. The views built in the clone equal
those in ``views/1.2``, and the abstract equals ``views/1.1/gannet_cfr.lef``.
In the shift mode, ``scan_in[7]`` and ``scan_out[7]`` were timed against
``pclk``: setup +5502.0 and +5443.8 ps at SS, hold +38.4 and +91.8 ps at FF.
The own checks passed:

.. code-block:: text

   floorplan check          0 failed, utilisation 56.3%, SLVT share 2.6%, chains hold all 6545 scan flops once
   scan shift               8 passed, 0 failed
   unknown outputs          4 passed, 0 failed
   STALL corner SS setup_slack_ps 84.5 hold_slack_ps 150.6 buffer_depth 2 loads 17
   STALL corner FF setup_slack_ps 445.0 hold_slack_ps 70.1 buffer_depth 2 loads 17
   check_models: 4500 passed, 0 failed

``.ci/run`` on a fresh clone of 15d8f9f, with an empty home folder, passed in
3 minutes 50 seconds.

What was not checked
--------------------

- ASAP7 has no antenna rules, and ``levels`` has no hardened part to judge.
- The SRAM timing views are typical only, so every slack on a path through an
  SRAM pin, the SRAM clock latencies, the power, the leakage at SS and the IR
  drop are estimates.
- The DRC deck ran on 68 of the die's 340 windows, and the markers of the 14
  rules that stock blocks break too were not judged. LVS traced the GDS's
  metal and vias to the cells' pins and extracted no device, so it does not
  see the RVT implants.
- The ``rtl`` check rests 926 compare points on random cycles rather than a
  proof, in all three releases.
- The goals are not among the checks that a planted fault may name. That
  they fail on a layout without swaps was shown by hand, outside this run
  (``runs/r19_leakage_recovery.rst``).
