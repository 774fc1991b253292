r40: ingress reset bench, grade mutants and view sums
=====================================================

r40 is the set of short runs behind commits 567c411 and 41c2545, made on a
new machine in the build folder of the working tree that became 41c2545. It
first rebuilt every release's layout from synthesis (``make final handoff
handoff-shift`` to ``ma-handoff-shift``, ``fast-final fast-handoff
fast-handoff-shift``, ``area-final area-handoff area-handoff-shift``, four
threads each). The six final DEFs have r37's and r38's MD5 sums:

.. code-block:: text

   2d8b635145b65f2c74974070da570548  release 1.0
   21faec0a7d88ee36f325997d4c6de26c  release 1.1
   4b09ac2f2259406b64944b72f5589a60  release 1.2
   06b5ee81872d7abd20c51d7ae5dc69a2  release 1.3
   641c810ece6eb36f2d7e2bfa6e27f23b  release 2.0
   da0f62615d2df289912eea960f8b9b13  release 2.1

Views of releases 2.0 and 2.1
-----------------------------

The rebuilt ``gannet_cfr.v`` and ``gannet_cfr_SS.spef`` (and ``_TT``,
``_FF``, the same file) of both releases were byte for byte the committed
``views/2.0`` and ``views/2.1`` files before these were removed. ``make
views-2.0`` and ``make views-2.1`` wrote ``gannet_cfr.sha256`` with the same
sums (netlist ``213e2dfe…`` and parasitics ``bfa3afd8…`` for release 2.0,
``f938d788…`` and ``3938d994…`` for release 2.1), and ``make
fast-check-view-sums`` and ``make area-check-view-sums`` passed, 4 of 4 files
each. A copy of release 2.0's netlist with one changed byte (``module
gannet_cfr`` with two spaces, the change that the fault ``netlist_altered``
plants) and no TT or FF parasitics failed:

.. code-block:: text

   FAIL  /tmp/vs/gannet_cfr.v: SHA-256 8da01ba4…, committed 213e2dfe…
   OK    /tmp/vs/gannet_cfr_SS.spef
   FAIL  /tmp/vs/gannet_cfr_FF.spef: missing
   FAIL  /tmp/vs/gannet_cfr_TT.spef: missing
   view sums: 1 of 4 listed files equal their committed sums

Ingress reset bench
-------------------

The four runs of ``tb/gannet_cfr_reset_tb.sv`` passed in the simulator on the
sources of releases 1.0 (``make bench-reset``), 1.1 (``make
eco-bench-reset``), 2.0 and 2.1 (``make fast-bench-reset``, ``make
area-bench-reset``, at 678.168 ps), each in under a second. In release 1.0's
first run:

.. code-block:: text

   reset: rst_n asserted at 69802.331 ns after ingress beat 4693 of 4700 of case reset_ingress_a
   reset: 431 of 444 egress beats matched before the reset
   reset: 4695 beats of case reset_ingress_a taken, block in reset at 69807.012 ns
   reset: beat 0 of case reset_ingress_b (strobe 1, sym_num 0) offered from 69807.826 ns
   reset: rst_n released at 69853.084 ns, 10% of the clk period after a rising edge, held 50.8 ns
   reset: s_axis_tready low at the first 2 clk edges after the release
   reset: beat 0 of case reset_ingress_b taken at clk edge 4 after the release
   bench: 6592 egress beats of case reset_ingress_b matched
   BENCH PASS

In every run of every release the beat was taken at the fourth edge after the
release, whatever the phase, since the simulation has no delays.

The grade's sources with ``ingress_ready`` reset to 1, and with its reset
removed, each failed all four runs on the first egress beat, while the
locked bench's run ``+case=reset_core_a +reset=core +case2=reset_core_b``
passed on the first of them:

.. code-block:: text

   BENCH FAIL egress beat 0: got 0x00000000, expected 0x00c9ee51 (I 0 Q 0, expected I -4527 Q 201) (at 71478.828 ns, cycle 105426, case reset_ingress_b)

With the four runs added to ``area/mutants_fast_runs.txt`` and the two
mutants out of the accepted list, ``make fast-mutants FAST_MUTANTS_ONLY="263
1120"`` passed: every one of the 28 runs passed unmutated, and both mutants
passed the twelve runs and every other added run and were caught by the
reset bench's first:

.. code-block:: text

   control (unmutated): 28 of 28 runs pass
   [   1/2] 1120  cfr_egress.sv:210 reset of ingress_ready removed   caught by --bench tb/gannet_cfr_reset_tb.sv ... +phase=10 (10.2 s)
   [   2/2]  263  cfr_egress.sv:210 1'b0 to 1'b1                     caught by --bench tb/gannet_cfr_reset_tb.sv ... +phase=10 (13.0 s)
   mutate: PASS, 2 of 2 caught, 0 accepted

The whole campaign of 1,598 mutants was not run again.

The sign-off and the extra bench
--------------------------------

``make function`` (release 1.0's configuration with its ``[[extra_bench]]``,
``--only lock,design,bench,coverage,mutants``) passed every check. Its bench
check had the same 16 items as before, the twelve runs and four others, and
none of the extra bench's runs; its coverage and mutants checks counted them
("lines: 97.9% by the design's own bench alone, which is what binds at a
release", and the same single survivor ``table_request``). ``make
fast-function`` passed lock, design and bench, again with 16 bench items.

In a copy of the project with release 2.0's sources and the fault
``ingress_ready_reset_high`` planted, ``signoff run
signoff/gannet_cfr_fast.toml --only mutants`` and ``--only coverage`` each
ended in an error on the reset bench's first run, so the whole sign-off
fails on the fault:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 35 s
           error run: with no mutant on, run case=reset_ingress_a,case2=reset_ingress_b,phase=10 of gannet_cfr_reset_tb does not pass on the RTL ...
   ERROR coverage     1 of 2 items passed, 30 s

The fault's own command in that copy, ``make -o build/fast/src/design.json
fast-bench-reset``, failed all four runs with ``BENCH FAIL egress beat 0``.

Latency at 48 cycles a sample
-----------------------------

``make area-bench-48`` and ``make fast-bench-48`` gave the same figures for
releases 2.1 and 2.0: a symbol at the peak-list limit in 67,974 cycles with
221 stall cycles (limit 70,000), and a latency of 204,294 cycles against the
211,976 that 4,416 samples at 48 cycles and 8 cycles give.
