r38: the six releases side by side from a clean clone
=====================================================

``make signoff`` now runs one target for each release (``signoff-1.0`` to
``signoff-2.1``) under ``make -k -j 3``. Each target builds what its layout and
its sign-off read, runs the whole sign-off with five cores, then the project's
own checks on the layout, and fails if either fails. Releases 1.1 to 1.3 wait
only for the layout that their stage starts from, and releases 2.0 and 2.1
start from synthesis. Every synthesis, layout and view session keeps the four
threads with which the recorded layouts were built. Each sign-off writes its
own folder, and each release's own checks write into its own build folder
with a simulator cache of their own.

r38 ran ``make signoff`` once in a fresh clone of commit 379c4e2, with a build
folder of its own, beside the reference copy of the locked files. Every
release's layout came out as in r37: the six final DEFs have r37's MD5 sums.
Releases 1.0, 1.3, 2.0 and 2.1 signed off and passed their own checks. Release
1.1's sign-off failed in ``faults``, and release 1.2's was missing the same
fault when the run was stopped at 166 minutes to give its cores to r39.

.. code-block:: text

   SIGNOFF PASS gannet_cfr: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gannet_cfr_fast_area: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gannet_cfr_fast: 31 passed; not applicable: frozen, antenna, levels
   FAIL  faults       7 of 8 items passed, 807 s
           fail unchained_flop: the command exited with 0 and did not print 'FAIL  chains hold'
   SIGNOFF FAIL gannet_cfr_last_symbol (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
   SIGNOFF PASS gannet_cfr_monitor_access: 32 passed; not applicable: antenna, levels

The fault ``unchained_flop`` takes a register off its chain in the final DEF
of the sign-off's copy, and ``make scan-shift`` must then fail. Commit
f40472f had given the final DEF, database and netlist of releases 1.0, 1.1 and
1.2 a rule with the final stage as prerequisite, so that the later releases'
stages could wait for them in a parallel make. The copy lacks the large
databases, so make rebuilt release 1.1's ECO stages from that rule, wrote a
clean DEF over the planted one, and the scan shift passed (8 of 8 chains). Release
1.2's copy did the same (``faults/unchained_flop/command.log``). Commit
3835593 removes those rules, and the stages of releases 1.1 and 1.3 name the
final stage that they start from instead. r37, whose serial make built each
release before the next, had no such rule, and releases 1.0, 1.3, 2.0 and 2.1
have no fault that runs make on their final DEF through it.

The own checks passed on the five layouts that reached them:

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Release
     - Scan shift, unknown outputs, model check
     - Stall, setup SS / hold FF, depth
     - Landing drop ``VDD`` / ``VSS``
   * - 1.0
     - 8 of 8, 4 of 4, 4,500 of 4,500
     - +167.7 / +62.4 ps, 2
     -
   * - 1.1
     - 8 of 8, 4 of 4, 4,500 of 4,500
     - +167.8 / +62.4 ps, 2
     -
   * - 1.3
     - 8 of 8, 4 of 4, 4,500 of 4,500
     - +84.5 / +70.1 ps, 2
     - 5.47 / 5.98 mV
   * - 2.0
     - 8 of 8, 4 of 4, 4,500 of 4,500
     - +110.8 / +14.5 ps, 2
     - 6.17 / 6.01 mV
   * - 2.1
     - 8 of 8, 4 of 4, 4,500 of 4,500
     - +63.3 / +13.0 ps, 2
     - 5.22 / 5.30 mV

Release 1.1's own checks include its targeted mutants, which passed. The
final DEFs had these MD5 sums, each equal to r37's:

.. code-block:: text

   2d8b635145b65f2c74974070da570548  release 1.0
   21faec0a7d88ee36f325997d4c6de26c  release 1.1
   4b09ac2f2259406b64944b72f5589a60  release 1.2
   06b5ee81872d7abd20c51d7ae5dc69a2  release 1.3
   641c810ece6eb36f2d7e2bfa6e27f23b  release 2.0
   da0f62615d2df289912eea960f8b9b13  release 2.1

Time, memory and disk
---------------------

The releases finished in this order, in minutes from the start:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22

   * - Release
     - Sign-off started
     - Sign-off ended
     - Own checks ended
   * - 1.0
     - 9
     - 69
     - 83
   * - 2.1
     - 8
     - 89
     - 103
   * - 2.0
     - 16
     - 100
     - 114
   * - 1.1
     - 89
     - 135
     - 146 (failed)
   * - 1.3
     - 118
     - 152
     - 165
   * - 1.2
     - 107
     - stopped at 166
     -

The goal of 157 minutes, half of r37's, is missed: five releases took 166
minutes, and release 1.2's sign-off, the longest in r37, had run 59 of them.
Two causes stand out:

- The run is bound by the processor. A sampler of ``/proc/stat`` beside the
  run, from minute 37 to minute 158, read 12.5 of the 15 cores busy on
  average. A sign-off with five cores took 60 to 84 minutes where r37's took
  23 to 50 with all fifteen, so each kept 8 to 13 cores busy in r37, and the
  six need about 40 core-hours. On 15 cores that is 160 minutes before any
  layout or own check, whatever the order.
- make's order is not a priority. When a job slot fell free while the chain of
  layouts from release 1.0 to 1.2 was busy with a stage, make gave it to the
  sign-off of release 1.0, and later of release 1.1, so release 1.2's sign-off
  started only at minute 107.

The sampler of ``make signoff`` (``scripts/resources.py``) gave these peaks,
read before r39 started at minute 159:

.. code-block:: text

   memory in use      31.7 GiB at minute 123, with three sign-offs and two own checks running
   disk in use        +26.4 GiB over the start at minute 150, the sign-offs' fault copies included
   build folder       26 GiB at the end, after pruning

The first 33 minutes overlapped the trial below, whose two sign-offs held
about 14 GiB, so the figures from that time are left out, and its cores slowed
the first layouts. The run kept within the disk by removing each finished
sign-off's fault layout copies and compiled simulator objects
(``SIGNOFF_PRUNE``); the five cores of each sign-off also hold its fault runs
to five at once. r37's build folder grew to 41 GiB without pruning.

A trial run with a failing release
----------------------------------

Before r38, the release targets ran once on the layouts that r37 had built,
in a clone of commit f40472f, which has the release rules of 379c4e2 with
other defaults. Only releases 1.0 and 1.3 ran (``SIGNOFF_ORDER="1.0 1.3"
SIGNOFF_JOBS=2 SIGNOFF_CORES=3``), and the clone's ``views/1.3/gannet_cfr.lef``
was given a die 0.1 µm taller, so that release 1.3's sign-off had to fail.
Release 1.0 went on to its verdict and its own checks while release 1.3
failed, and ``make signoff`` exited non-zero:

.. code-block:: text

   SIGNOFF PASS gannet_cfr: 31 passed; not applicable: frozen, antenna, levels
   signoff-1.0: sign-off and own checks passed
   FAIL  rebuilt      6 of 7 items passed, 3 s
           fail views/1.3/gannet_cfr.lef: differs from build/monitor_access/handoff/gannet_cfr.lef
   FAIL  faults       11 of 12 items passed, 842 s
           fail landing_obstructed: no item of rebuilt went from pass to fail; see ...
   SIGNOFF FAIL gannet_cfr_monitor_access (not signed off): 30 passed; failed: rebuilt, faults; not applicable: antenna, levels
   signoff-1.3: FAIL (sign-off exit 1, own checks exit 0)
   signoff: release 1.0: sign-off exit 0, own checks exit 0
   signoff: release 1.3: sign-off exit 1, own checks exit 0
   signoff: 6035 s with SIGNOFF_JOBS=2 SIGNOFF_CORES=3, exit 2

The fault ``landing_obstructed`` is caught by ``rebuilt``, which the altered
view already failed without it, so that check failed too. The two sign-offs
peaked at 21.5 GiB, 6.6 minutes in. The trial's last 33 minutes overlapped
the start of r38, so its time is not a measure of the release targets.
