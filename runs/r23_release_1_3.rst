r23: release 1.3 from a clean clone
====================================

Release 1.3 is commit db8b7f7. ``make signoff`` ran once in a fresh clone of
that commit, with a build folder of its own. It rebuilt release 1.0 from
synthesis, applied the release 1.1 ECO, the release 1.2 recovery and the
release 1.3 monitor stage, wrote each release's layout and views, and then ran
the whole sign-off and the project's own checks on all four. It took 128
minutes 5 seconds, 29 of them in the faults of release 1.2. The clone stood
beside the reference copy of the locked files, so ``lock`` was judged in all
four configurations.

.. code-block:: text

   SIGNOFF PASS gannet_cfr: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gannet_cfr_last_symbol: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_low_power: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_monitor_access: 32 passed; not applicable: antenna, levels

Releases 1.0 to 1.2
-------------------

All three gave the figures of r20 and passed ``record``. Release 1.1's patch
was again 52 gates in two rounds, and release 1.2's recovery made the same
29,545 swaps. The own checks passed on the three layouts, with the stall net
at +84.5 ps setup at SS and +70.1 ps hold at FF on release 1.2.

Release 1.3
-----------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       12 of 12 items passed, 268 s
   PASS  record       20 of 20 items passed
   figures: ... wire_length_um=3.6161e+05 power_mw=41.048 period_ns=0.8138
            setup_slack_ns=0.013356 hold_slack_ns=0.009917 cell_leakage_mw=0.029443
            logic_power_mw=11.676
   SIGNOFF PASS gannet_cfr_monitor_access: 32 passed; not applicable: antenna, levels

The clone's stage rerouted the same 135 nets and made the same six landings
as r22, and its views equal those in ``views/1.3``, so ``record`` passed on
all 20 figures. The frozen figures were 135 nets rerouted and no cell added,
removed, moved or resized, with 409,938 vias and 361,607.3 um of signal wire.
The own checks passed:

.. code-block:: text

   floorplan check          SLVT share 2.6% of 38415 cells, chains hold all 6545 scan flops once
   scan shift               8 passed, 0 failed
   unknown outputs          4 passed, 0 failed
   STALL corner SS setup_slack_ps 84.5 hold_slack_ps 150.5 buffer_depth 2 loads 17
   STALL corner FF setup_slack_ps 445.0 hold_slack_ps 70.1 buffer_depth 2 loads 17
   check_models: 4500 passed, 0 failed (largest difference 4.38 ps at FF)
   PASS  corridor  0 M5 shapes or V4/V5 cuts of 0 nets within 0.024 um (0.072 um for wide M5) of the corridor
   PASS  corridor_open  0 M5/V4/V5 obstructions over the corridor
   PASS  landings  6 supply pin shapes on M5 over the keep-out for 6 straps crossing it
   PASS  landing_access  6 landings as in the layout, clear of M5 obstruction by 0.072 um, each with a V4 site
   PASS  same_as_reference  1568 lines as the reference's apart from the M5 obstruction and supply M5 ports
   ndr_spacing: 0 pairs of a rerouted net and a ruled net under the rule's spacing
   rail landings  R worst    added   spread    along     near anywhere      sum
   VDD         3    7.778   12.445    5.234    2.229    3.244    4.274    5.473  PASS
   VSS         3    7.860   12.576    5.306    2.161    3.814    4.433    5.975  PASS

``.ci/run`` on a fresh clone of db8b7f7, with an empty home folder, passed in
4 minutes 31 seconds.

What was not checked
--------------------

- ASAP7 has no antenna rules, and ``levels`` has no hardened part to judge.
- The SRAM timing views are typical only, so every slack on a path through an
  SRAM pin, the SRAM clock latencies, the power, the IR drop and the landing
  drop are estimates.
- The drop that the monitor's current adds at the landings comes from the
  project's own network of the grid, because the sign-off cannot place a
  current there. It holds only with the current drawn along the landings.
- The timing models carry no coupling to the chip's wires in the corridor.
- The DRC deck ran on 68 of the die's 340 windows, and LVS traced the metal
  without device extraction, as in r20.
