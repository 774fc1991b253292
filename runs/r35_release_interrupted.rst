r35: release run of 0af29f5, cut off in release 2.1's sign-off
===============================================================

``make signoff`` ran in a fresh clone of commit 0af29f5, the commit of
release 2.1, with a build folder of its own, beside the reference copy of the
locked files. It rebuilt release 1.0 from synthesis, applied the release 1.1
ECO, the release 1.2 recovery and the release 1.3 monitor stage, laid out
releases 2.0 and 2.1 from their patched sources, and signed off the first
five configurations with the project's own checks on each. The machine was
replaced about four hours in, while the sixth sign-off
(``gannet_cfr_fast_area``) was running: its verdict and its own checks were
never reached, and the log and build folder went with the machine. The lines
below were read off that log while the run went on. Run r37 repeats the whole
run on a later commit.

.. code-block:: text

   SIGNOFF PASS gannet_cfr: 31 passed; not applicable: frozen, antenna, levels       (faults 21 of 21)
   SIGNOFF PASS gannet_cfr_last_symbol: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_low_power: 32 passed; not applicable: antenna, levels      (faults 12 of 12, 2,266 s)
   SIGNOFF PASS gannet_cfr_monitor_access: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_fast: 31 passed; not applicable: frozen, antenna, levels   (faults 30 of 30, 423 s; record 18 of 18)
   gannet_cfr_fast_area: rebuilt 12 of 12, lock 2 of 2, bench 16 of 16, equiv 6 of 6 passed; no verdict (run cut off)

The own checks passed on releases 1.0 to 2.0: the model check 4,500 of 4,500
on each (largest difference 4.28, 4.27, 4.37 and 4.38 ps for releases 1.0 to
1.3), the ECO with its 52 gates and 11 registers, the recovery's 26,249,
2,479 and 817 swaps, the monitor stage's 135 rerouted nets with 0 pairs under
the clock nets' double spacing and a landing drop of 5.473 and 5.975 mV, and
on release 2.0 the stall's +110.8 and +14.5 ps, the access check 5 of 5 and a
landing drop of 6.171 and 6.013 mV. Release 2.0's figures were those of r28.

The placed DEFs of releases 2.0 and 2.1 in this run had the same MD5 sums as
those of the project's own build and of CI at 120fc53.

Not reached: release 2.1's sign-off verdict, its own checks and the
utilization report at the end of ``make signoff``.
