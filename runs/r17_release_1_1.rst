r17: release 1.1 from a clean clone
====================================

Release 1.1 is commit 0501b87. ``make signoff`` ran once in a fresh clone of
that commit, with a build folder of its own. It rebuilt release 1.0 from
synthesis to the final DEF, GDS, pictures and hand-off views, applied the
patches to a copy of the sources, synthesized the patched RTL, found the patch
against release 1.0's final netlist, placed and routed it, wrote release 1.1's
final layout and views, and then ran the whole sign-off and the project's own
checks on release 1.0 and on release 1.1. It took 56 minutes 11 seconds.

Release 1.0
-----------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  faults       21 of 21 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gannet_cfr: 30 passed; not applicable: lock, frozen, antenna, levels

The figures equal those of r11, r13 and r14, and the views built in the clone
equal those in ``views/``. The own checks passed:

.. code-block:: text

   floorplan check          0 failed
   scan shift               8 passed, 0 failed, chains hold every scan flop
   unknown outputs          4 passed, 0 failed
   STALL corner SS setup_slack_ps 167.7 hold_slack_ps 128.9 buffer_depth 2 loads 17
   STALL corner FF setup_slack_ps 455.9 hold_slack_ps 62.4 buffer_depth 2 loads 17
   check_models: 4500 passed, 0 failed

Release 1.1
-----------

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       18 of 18 items passed
   figures: bench_symbol_cycles=68007 bench_stall_cycles=265
            bench_latency_cycles=1.7025e+05 synth_cells=33582
            die_area_um2=31493 core_area_um2=30538 cell_area_um2=5822.1
            wire_length_um=3.6155e+05 power_mw=41.462 period_ns=0.8138
            setup_slack_ns=0.041709 hold_slack_ns=0.009766
            timed_endpoints=28359 exceptions=16 excepted_endpoints=4704
            max_delays_ns=10.814
   SIGNOFF PASS gannet_cfr_last_symbol: 31 passed; not applicable: lock, antenna, levels

The clone found the same patch as r16 (52 gates and 11 registers in two
rounds), and its figures equal the recorded ones of r16, so ``record`` passed
on all 18. The frozen figures were again 63 cells added, none removed, resized
or moved, and 118 nets rerouted. The seven views built in the clone equal
those in ``views/1.1``, and its abstract equals ``views/gannet_cfr.lef``. The
own checks passed:

.. code-block:: text

   floorplan check          0 failed, chains hold all 6545 scan flops once
   scan shift               8 passed, 0 failed, chain 6 with 931 flops
   unknown outputs          4 passed, 0 failed
   STALL corner SS setup_slack_ps 167.8 hold_slack_ps 128.9 buffer_depth 2 loads 17
   STALL corner FF setup_slack_ps 455.9 hold_slack_ps 62.4 buffer_depth 2 loads 17
   check_models: 4500 passed, 0 failed
   eco-mutants: 116 mutants, 114 caught, 2 accepted, 0 survived

``.ci/run`` on a fresh clone, with an empty environment and home folder,
passed in 5 minutes at dd99980 and in 4 minutes 40 seconds at c215043, which
holds 0501b87 and this record, the sign-off's lock, design and bench checks on
the patched sources of release 1.1 included.

What failed on the way
----------------------

The first clean-clone run, of commit dd99980, failed ``rebuilt`` in the
release 1.1 sign-off on one item, because ``make signoff`` did not build the
frozen table that the configuration compares with the committed one. The ECO's
layout target now builds it, and the run above is the second. The other 30
checks of release 1.1 and the whole of release 1.0 had passed in that run.

What was not checked
--------------------

- ``lock`` was not applicable in the clone, which holds no reference copy of
  the locked limits. The same limits file passed ``lock`` in r16.
- ASAP7 has no antenna rules, and ``levels`` has no hardened part to judge.
- The SRAM timing views are typical only, so every slack on a path through an
  SRAM pin, the SRAM clock latencies, the power and the IR drop are
  estimates.
- The DRC deck ran on 68 of the die's 340 windows, and the markers of the 14
  rules that stock blocks break too were not judged. LVS traced the GDS's
  metal and vias to the cells' pins, with the SRAMs as their LEF pins, and
  extracted no device.
- The ``rtl`` check rests 926 compare points on random cycles rather than a
  proof, in both releases.
- The sign-off's mutant draw has no mutant in the release 1.1 change. The
  targeted campaign covers it, and two of its mutants are accepted on
  arguments from the RTL, not proved.
