r39: releases 1.1 and 1.2 signed off again
==========================================

r38 had failed releases 1.1 and 1.2 on the planted fault ``unchained_flop``,
because a make rule of commit 379c4e2 rebuilt their final DEF over the fault
in the sign-off's copy (``runs/r38_release_side_by_side.rst``). Commit
3835593 removes the rule. r39 ran ``make signoff-1.1`` and ``make
signoff-1.2`` side by side in a clone of 3835593 whose build folder was r38's,
so that both releases' layouts are r38's (final DEFs with r37's MD5 sums) and
make found them up to date. Each sign-off had six cores and a folder of its
own (``SIGNOFF_ARGS="--out build/signoff-r39/NAME"``), because release 1.2's
sign-off of r38 was still writing the default folder when r39 started, and
the pruning was left out for the same reason.

Release 1.1 signed off and passed its own checks, and the fault that r38
missed was caught:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 319 s
   SIGNOFF PASS gannet_cfr_last_symbol: 32 passed; not applicable: antenna, levels
   faults/unchained_flop: FAIL  chains hold 6544 of 6545 scan flops, off every chain: u_engine.last_valid$_DFFE_PP_
   scan shift 8 passed, 0 failed; unknown outputs 4 passed, 0 failed
   STALL corner SS registers 1 setup_slack_ps 167.8 hold_slack_ps 128.9 buffer_depth 2 loads 17
   STALL corner FF registers 1 setup_slack_ps 455.9 hold_slack_ps 62.4 buffer_depth 2 loads 17
   check_models: 4500 passed, 0 failed
   mutate: PASS, 114 of 116 caught, 2 accepted survivors
   signoff-1.1: sign-off and own checks passed (2,687 s)

Its figures are r37's: setup +41.7 ps at SS, hold +9.8 ps at FF, 41.46 mW.

Release 1.2 signed off too, with the same fault caught:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 2292 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gannet_cfr_low_power: 32 passed; not applicable: antenna, levels
   faults/unchained_flop: FAIL  chains hold 6544 of 6545 scan flops, off every chain: u_engine.last_valid$_DFFE_PP_
   STALL corner SS registers 1 setup_slack_ps 84.5 hold_slack_ps 150.6 buffer_depth 2 loads 17
   STALL corner FF registers 1 setup_slack_ps 445.0 hold_slack_ps 70.1 buffer_depth 2 loads 17
   scan shift 8 passed, 0 failed; unknown outputs 4 passed, 0 failed
   check_models: 4500 passed, 0 failed
   signoff-1.2: sign-off and own checks passed (4,754 s)

Its figures are r37's: setup +13.4 ps at SS, hold +9.9 ps at FF, 41.05 mW, and
the standard cells' leakage 0.0294 mW at TT.

With r38, every release now has a passing sign-off and own checks on the
layouts of one clean-clone run, but not in one whole run: a release run of
3835593 from a clean clone has not been made.
