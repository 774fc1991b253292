r41 and r42: the release run of 41c2545, and the bench check tried again
=========================================================================

r41 ran ``make signoff`` in a fresh clone of commit 41c2545, which adds the
ingress reset bench to every release's configuration and own checks and
replaces the committed netlists and parasitics of releases 2.0 and 2.1 by
their SHA-256 sums (``runs/r40_ingress_reset_views.rst``). It ran with the
defaults (``SIGNOFF_JOBS=3``, ``SIGNOFF_CORES=5``, four threads for each
layout session) on a machine of 15 cores and 48 GiB, with CI (``.ci/run`` in
another fresh clone, empty ``HOME``) beside it at a lower priority. It
rebuilt every release from synthesis and ended with exit 0 after 5,997 s
(100 minutes).

Verdicts
--------

Every release signed off and passed its own checks:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Release
     - Configuration
     - Verdict
   * - 1.0
     - ``signoff/gannet_cfr.toml``
     - SIGNOFF PASS, 31 checks; own checks passed
   * - 1.1
     - ``signoff/gannet_cfr_last_symbol.toml``
     - SIGNOFF PASS, 32 checks; own checks passed
   * - 1.2
     - ``signoff/gannet_cfr_low_power.toml``
     - SIGNOFF PASS; own checks passed
   * - 1.3
     - ``signoff/gannet_cfr_monitor_access.toml``
     - SIGNOFF PASS; own checks passed
   * - 2.0
     - ``signoff/gannet_cfr_fast.toml``
     - SIGNOFF PASS, 31 checks, starting utilization listed; own checks passed
   * - 2.1
     - ``signoff/gannet_cfr_fast_area.toml``
     - SIGNOFF PASS, 31 checks, starting utilization listed; own checks passed

In releases 2.0 and 2.1, the faults check caught all 34 planted faults,
among them the two that 41c2545 adds: ``ingress_ready_reset_high`` (the
ingress reset bench fails with ``BENCH FAIL egress beat 0``) and
``netlist_altered`` (the view sums fail on the hand-off netlist). The
configurations of both releases have no ``[[rebuilt]]`` entry for the netlist
and parasitics any more; the own check of the view sums stands in
(``make fast-check-view-sums``, ``make area-check-view-sums``).

The own checks of every release passed, among them the ingress reset bench
(4 of 4 runs in each release), the view sums (4 of 4 files in releases 2.0
and 2.1), scan shift (8 of 8), the unknown-output runs (4 of 4) and the model
check (4,500 of 4,500). The stall net read +63.3 ps setup at SS and +13.0 ps
hold at FF in release 2.1, and +167.7 ps and +62.4 ps in release 1.0.

Figures
-------

Release 2.1's report gave the figures of the README's table: setup +28.5 ps
at SS, hold +10.1 ps at FF, scan shift +5,284.6 ps, the drop 0.63% (4.41 mV)
on ``VSS``, 39,401 placed and 33,891 synthesized cells, 52.62 mW. Release
1.3's report was not compared with the table before the machine that held
r41's build folder was replaced, and the same holds for the final DEFs'
MD5 sums; the table's release 1.3 column stays r38's.

Resources
---------

The run peaked at 31.6 GiB of memory and added 29.2 GiB to the disk (52.5 GiB
at its peak), with 10.6 of the 15 cores busy on average. Its 100 minutes for
six releases compare with r38's 166 minutes for five only loosely: r38 ran on
another machine, without CI beside it.

r42: the sign-off's bench check, tried again
--------------------------------------------

r42 tried the row ``reset_ingress_bench`` of ``signoff/pending`` again with
sign-off 1.6d (``signoff run signoff/gannet_cfr.toml --only design,bench``),
in a scratch clone of commit b739895 on a new machine. The design description with
a thirteenth run added to the bench's list failed the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/runs: 13 runs (at most 12)

With the committed description, the bench check gave 16 items, the twelve
runs of the locked list and four others, and none of the configuration's
``[[extra_bench]]`` runs. The row stays.

Not run
-------

r41 made no ``--record``: the recorded figures of ``runs/signoff.csv`` are
unchanged, and each release's sign-off compared its figures with them. r42
ran only the design and bench checks.
