Gannet-CFR verification plan
============================

The self-checking testbench ``tb/gannet_cfr_tb.sv`` drives the block at its
ports and compares every egress beat with the bit-exact model in ``model/``.
Each run reads one case from ``tests/cases``, which ``model/make_cases.py``
writes from the model: the register setup, the ingress beats, the expected
egress beats, the APB operations issued at given ingress beats and the final
read-backs. The expected stream never depends on the ingress rate or on
egress backpressure, so a case can run at any rate.

Bench runs
----------

The same twelve runs are the sign-off's bench and run in ``make bench``. The
run names are their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it shows
   * - ``+case=workload +gap=39 +figures``
     - Three symbols at the nominal rate, the last at the peak-list limit with
       four iterations. Prints the cycles and stall cycles of that symbol and
       the latency, and gives the activity for power.
   * - ``+case=smoke +bp=200``
     - Three symbols with back-to-back ingress and long stretches of
       ``m_axis_tready`` low. Beats before the first strobe are dropped.
   * - ``+case=framing``
     - Symbols cut 1, 100 and S − 1 beats early, unframed beats, ``sym_num``
       of 200 and 255, and the ``FRAMING_ERRORS`` count.
   * - ``+case=collisions``
     - Apply passes at odd word distances, peaks at both ends of the symbol,
       the last-word push and the clamped excess.
   * - ``+case=saturation``
     - Full-scale samples that saturate the scale and the apply.
   * - ``+case=bypass``
     - Schedule bypass bits and ``ITERATIONS`` of 0.
   * - ``+case=config_live``
     - Configuration and table writes during traffic, and an access to the
       table in use that waits with ``pready`` low.
   * - ``+case=range``
     - Refused writes, unmapped addresses, read-only registers and reserved
       bits.
   * - ``+case=reset_core_a +reset=core +case2=reset_core_b``
     - ``rst_n`` in mid-traffic with a write in flight, then the reset values
       and an APB access in the first ``pclk`` cycle after the reset. The
       ingress is idle at the release; the ingress reset bench below offers a
       beat through it.
   * - ``+case=reset_apb +reset=apb``
     - ``presetn`` while a table write waits, ``pready`` low under
       ``presetn``, and a write in the first ``pclk`` cycle after each of two
       releases, just before and just after an edge.
   * - ``+case=table_stall +gap=0``
     - Table 1 rewritten while three symbols at the peak-list limit stall on
       table 0, then used by a later symbol.
   * - ``+case=refill_gaps +gap=0 +race``
     - Thirteen symbols at one beat a cycle with 0 to 7 unframed beats between
       them, so that drain reads and refill writes meet on one buffer macro.
       Figure reads run back to back while the symbols end (see
       `LAST_SYMBOL`_).

``make bench-lanes2`` runs ``+case=smoke2`` on the two-lane build, and
``make lanes3-refused`` checks that three lanes stop elaboration.

Ingress reset bench
-------------------

``tb/gannet_cfr_reset_tb.sv`` is a bench of its own beside the twelve runs,
for an ingress beat in the first cycles after ``rst_n``. It runs the cases
``reset_ingress_a`` and ``reset_ingress_b`` of ``tests/cases``, which
``model/make_cases.py`` writes. Table 0 is loaded and ``ITERATIONS`` is 1;
two symbols and 300 beats of a third are sent, and ``rst_n`` falls eight
beats before the end, with the egress running. The bench offers the next
beats until the block is in reset (``s_axis_tready`` low), and from then on
offers the first beat of ``reset_ingress_b``, which carries the strobe of sym
0, with ``s_axis_tvalid`` high. ``rst_n`` stays low for five ``pclk`` periods
and rises at a given phase of ``clk``, and the beat stays offered until it is
taken. The bench checks that:

- ``s_axis_tready`` is low while ``rst_n`` is low, from the fourth ``clk``
  cycle after the fall, and at the first two ``clk`` edges after the pin
  rises;
- the offered beat is taken only at an edge where ``s_axis_tready`` is high,
  and within 64 edges of the release;
- the egress of ``reset_ingress_b`` is bit-exact against the model from its
  beat 0: sym 0 is released unprocessed (``ITERATIONS`` is 0 after the
  reset), ``THRESHOLD0`` is written early in sym 0 and ``ITERATIONS`` in the
  middle of sym 1, so sym 1 and 2 are processed with the table that the reset
  kept. A beat that the block took before ``s_axis_tready`` rose would be a
  second strobe and would shift every later sample, so the egress shows it;
- the egress before the reset is a prefix of ``reset_ingress_a``'s, and
  ``CORE_RESET`` clears at the end.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Release of ``rst_n`` and traffic
   * - ``+case=reset_ingress_a +case2=reset_ingress_b +phase=10``
     - 10% of the ``clk`` period after a rising edge, one beat a cycle
   * - ``+case=reset_ingress_a +case2=reset_ingress_b +phase=35 +gap=2``
     - 35%, a beat every three cycles
   * - ``+case=reset_ingress_a +case2=reset_ingress_b +phase=60 +bp=20``
     - 60%, egress backpressure in stretches of up to 20 cycles
   * - ``+case=reset_ingress_a +case2=reset_ingress_b +phase=85 +gap=1 +bp=5``
     - 85%, a beat every two cycles and short backpressure

The runs are the ``[[extra_bench]]`` of every release's sign-off
configuration. ``make bench-reset``, ``make eco-bench-reset``, ``make
fast-bench-reset`` and ``make area-bench-reset`` run them in the simulator on
the sources of release 1.0, of release 1.1 (which releases 1.2 and 1.3
share), and of releases 2.0 and 2.1, in CI and in the own checks of the
release run. In each run the block took the offered beat at the
fourth ``clk`` edge after the release, the same edge at every phase, since the
simulation has no delays. The sign-off runs the extra bench in its coverage
and mutants checks, where every run must pass with no mutant on, but not as
items of its bench check, which takes only the design description's bench of
at most twelve runs, all of which the locked run list holds, and not on the
netlists (``reset_ingress_bench`` in ``signoff/pending``).

The grade's targeted mutants ``cfr_egress.sv:210 1'b0 to 1'b1`` (263) and
``cfr_egress.sv:210 reset of ingress_ready removed`` (1120), which the twelve
runs do not reach, fail every run of the bench on egress beat 0 and are
caught by the first (``make fast-mutants FAST_MUTANTS_ONLY="263 1120"``,
r40). The planted fault ``ingress_ready_reset_high`` of releases 2.0 and 2.1
gives ``ingress_ready`` a reset value of 1. In the sign-off's faults check it
must fail ``make fast-bench-reset`` (``make area-bench-reset``) on egress beat
0. Run on release 2.0's sources with the fault in place, the sign-off's
coverage and mutants checks each stopped with an error on the bench's first
run, so the whole sign-off fails on it too (r40).

LAST_SYMBOL
-----------

Release 1.1 adds the read-only register ``LAST_SYMBOL`` at 0x038. It names
the symbol that ``SYMBOL_CYCLES``, ``STALL_CYCLES`` and ``SYMBOL_PEAKS``
describe and is updated in the same ``clk`` cycle as they are, so software
reads ``LAST_SYMBOL``, then the figures, then ``LAST_SYMBOL`` again, and the
figures belong to one symbol when both reads are equal. The model keeps the
register as well, and ``tests/cases/range`` now expects a write to 0x038 to be
ignored with OKAY and a read to return 0 before any symbol.

The testbench computes the expected value itself, so no other case holds
expected values of the register. Two cases were changed to reach more of it.
``saturation`` numbers its symbols 114 and 115, and ``reset_core_a`` processes
sym 1 on table 3 (see `Mutants of the release 1.1 change`_). The testbench
keeps every ``ITERATIONS`` and ``SCHEDULE`` write that it has made since
``rst_n``, with the beat from which the write applies, and from
these it decides for each complete symbol whether it is processed and with
which table. A symbol with the bypass bit, with ``ITERATIONS`` of 0 or with a
``sym_num`` of 140 or more is released unprocessed and changes neither the
figures nor ``LAST_SYMBOL``.

Every figure read of the bench is such a sequence of five reads. A run makes
one after the resets, one after each symbol's first release, and one at the
end, and ``+case=refill_gaps +gap=0 +race`` makes them back to back through
its whole traffic. Each read of ``LAST_SYMBOL`` is checked as follows.

- Reserved bits read 0, and the register reads 0 while ``VALID`` is clear.
- It names the last processed symbol that is sure to have ended, or a later
  processed one whose last beat was taken before the read ended. A symbol is
  sure to have ended once the beat that releases its first sample has been
  taken, and at the end of a case once the engine is idle.
- It never names an earlier symbol than a previous read did.

When both reads are equal, the figures must equal those read at every other
such sequence for that symbol, and 0 where no symbol has been processed
since ``rst_n``. When the reads differ, an update fell between them, and
each figure must equal the value of one of the symbols named by the two
reads, so a figure read across the update is whole, either old or new.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it adds for ``LAST_SYMBOL``
   * - every run
     - The reset value after power-up, every processed symbol in turn, the
       exact value at the end of the case, and a write of 0xFFFFFFFF that
       answers OKAY and changes nothing.
   * - ``+case=config_live``
     - Symbols 3 and 4 on table 0, symbol 5 on table 1, and the bypassed
       symbol 6, after which the register keeps naming symbol 5.
   * - ``+case=collisions``
     - Eight symbols on table 2.
   * - ``+case=saturation``
     - Symbols 114 and 115 on table 1, the only processed numbers with bits 5
       and 6 set.
   * - ``+case=bypass``
     - A bypassed first symbol, which leaves ``VALID`` clear, ``ITERATIONS``
       of 0, and bypassed and processed symbols in turn.
   * - ``+case=framing``
     - A complete symbol with ``sym_num`` 200 and cut symbols, none of which
       updates it.
   * - ``+case=reset_core_a +reset=core +case2=reset_core_b``
     - Sym 1 on table 3, the only processed symbol with both table bits
       set, which a figure read in mid-traffic just before ``rst_n`` still
       names. Then a read of ``LAST_SYMBOL`` in the first ``pclk`` cycle after
       the reset, which must end with ``pslverr``, the reset value once
       transfers are served again, and a first symbol after the reset that is
       not processed and leaves ``VALID`` clear.
   * - ``+case=refill_gaps +gap=0 +race``
     - Reads through the ends of twelve processed symbols and one bypassed
       one. While each symbol is processed, the bench also rewrites its
       schedule entry with both table bits inverted and the bypass bit set,
       which must not change the table in ``LAST_SYMBOL``. The run fails when fewer than
       four sequences straddle an update, when one of them cannot be judged,
       or when fewer than four entries are rewritten.

The reads straddle each update, but the bench cannot see from the pins
whether a read was taken in the update cycle itself, and no run forces that.

The bench takes its cases from ``tests/cases`` beside its own source file, so
the copy that ``make eco-src`` builds in ``build/last_symbol/src`` reads its
own vectors. To run it on that copy, give ``scripts/run_bench.py`` the
simulator command that ``tools/sim.mk`` sets as ``SIM_RUN``.

.. code-block:: text

   make eco-src
   python3 scripts/run_bench.py --sim "SIM_RUN" --out build/bench-eco \
       --design build/last_symbol/src/design.json

The runs are taken from ``tb/runs.txt`` beside the design description. On the
RTL of release 1.0, where 0x038 is unmapped, every run of this bench fails at
its first read of ``LAST_SYMBOL``.

Mutants of the release 1.1 change
---------------------------------

The sign-off's mutants check draws its mutants over the whole RTL, so it need
not reach the few lines that release 1.1 adds. ``make eco-mutants`` mutates
exactly the RTL lines that ``eco/last_symbol/rtl.patch`` adds, each in a fresh
copy of ``build/last_symbol/src``, and runs the release 1.1 bench on each
mutant in the order of ``tb/runs.txt`` until a run fails. A mutant is caught
when a run fails or hangs for 120 s. Before the mutants, every run must pass
on the unmutated copy. The results go to ``build/last_symbol/mutants``:
``mutants.csv`` gives each mutant's line, change, verdict and first failing
run, ``summary.txt`` the counts and survivors, and ``diffs/`` and ``runs/``
the change and logs of each mutant. The target fails when the unmutated bench
fails, when a mutant can't be built, or when a mutant survives that
``eco/mutate_patch_accepted.toml`` does not list with a reason.

The mutants are derived from the form of each added line. Declarations, port
connections and comments carry none, because a connected signal is mutated
where it is loaded or read.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Kind
     - Mutants
     - Change
   * - register bit
     - 33
     - Each bit of ``last_number``, ``last_table`` and ``last_valid`` stuck
       at 0, stuck at 1 or inverted in every assignment, reset included
   * - lost reset
     - 3
     - Reset assignment of each register removed
   * - reset value
     - 11
     - Each bit of each reset value inverted
   * - update value
     - 1
     - The constant that sets ``VALID`` inverted
   * - update guard
     - 17
     - Each condition over the new registers (``rst``, ``start``,
       ``active``, ``finish && processed``) inverted, stuck at 1 or stuck at
       0, each term of ``finish && processed`` inverted or dropped, and
       ``&&`` turned into ``||``
   * - read value
     - 33
     - Each reserved bit of the read value set, each field stuck at 0 or at
       all ones, each multi-bit field reversed, and each pair of neighbouring
       operands swapped
   * - decode
     - 18
     - ``ADDR_LAST_SYMBOL`` one word up or down, each of its other bits
       inverted, and the case item removed

For the guard mutants the three new registers are moved into an
``always_ff`` block of their own under the same conditions, so that a
condition changes for them alone. That copy without a mutant must also pass
every run.

The figures below come from two runs of ``make eco-mutants`` on commit
6d3f06a with the present ``eco/last_symbol/model.patch``, which renumbers the
symbols of ``+case=saturation`` and processes sym 1 of ``reset_core_a`` on
table 3. The 116 mutants took 35 s and 36 s, with four mutants side by side at
two simulator threads each. Most were caught by the first run,
``+case=workload +gap=39 +figures`` (98), and the rest by ``+case=framing``
(6), ``+case=collisions`` (6), ``+case=saturation`` (3) and ``+case=bypass``
(1). The target passes with the two accepted survivors.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 14 14

   * - Kind
     - Mutants
     - Caught
     - Accepted
     - Survived
   * - register bit
     - 33
     - 33
     - 0
     - 0
   * - lost reset
     - 3
     - 3
     - 0
     - 0
   * - reset value
     - 11
     - 11
     - 0
     - 0
   * - update value
     - 1
     - 1
     - 0
     - 0
   * - update guard
     - 17
     - 15
     - 2
     - 0
   * - read value
     - 33
     - 33
     - 0
     - 0
   * - decode
     - 18
     - 18
     - 0
     - 0
   * - total
     - 116
     - 114
     - 2
     - 0

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Survivor
     - Verdict
     - Reason
   * - guard ``start`` stuck at 0
     - accepted
     - The egress raises ``start`` only after it has counted the previous
       symbol's ``done``, two cycles after ``finish``, when the engine is
       idle. ``start`` and ``active`` are never high together (the engine
       asserts this in every run), so the new registers load in the same
       cycles.
   * - guard ``active`` stuck at 1
     - accepted
     - ``finish`` is ``state == FINISH`` and ``active`` is ``state != IDLE``,
       so ``finish`` implies ``active`` and no load changes.

The two accepted survivors rest on these arguments from the RTL, not on a
proof.

With the vectors committed at 6d3f06a, ``last_number[5]`` and
``last_number[6]`` stuck at 0 survived, because no processed symbol of the
twelve runs had a ``sym_num`` with bit 5 or 6 set (the processed numbers were
0 to 17, 20 to 27, 30, 31 and 128). ``+case=saturation`` now numbers its two
symbols 114 and 115 in place of 30 and 31, still on table 1. Both numbers are
below 140 and leave the same remainder modulo 7 as before, so the prefixes and
the expected egress are unchanged, and the run catches both mutants.

The campaign runs in the four-state simulator, where the three lost-reset
mutants are caught at the first read after power-up, which returns an unknown
value. With every register starting at 0 they can only be caught by the
``rst_n`` of ``+case=reset_core_a +reset=core +case2=reset_core_b``. Every
symbol processed before that reset used table 0, so a ``last_table`` without
reset went unseen. Sym 1 of ``reset_core_a`` is now processed on table 3, and
the figure read just before ``rst_n`` names it (0x00010301), because sym 2 is
still in processing at the reset. In a two-state run of the three lost-reset
mutants, in which the unmutated copy first passed all twelve runs, that run
caught each of them, because ``LAST_SYMBOL`` read 0x00000001, 0x00000300 or
0x00010000 in place of 0 once transfers were served after the reset. With the
vectors of 6d3f06a, that run passed in two-state with ``last_table`` left
without reset.

The campaign was seen to fail on bad inputs. With the failures of the
``LAST_SYMBOL`` checks in the bench turned into messages, 34 mutants survived
without a listed reason. With ``VALID`` expected at bit 17, all twelve runs
failed on the unmutated copy and no mutant was run. A simulator command that
refused to build one mutant gave ``not built`` and a failed target, and one
that stalled another mutant's run was stopped after the timeout and counted
as a hang.

Probes
------

Two runs only show their hazard if it actually occurs. ``make bench-probes``
binds counters into the design (``tb/probes``) for the project's own
simulator runs and fails when a count stays under its minimum. It also fails
when any engine clock gate or engine macro enable is on in a stalled cycle,
which the ports cannot show, because a repeated read in a stall returns the
same word. The sign-off never compiles the probes.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Run
     - Count
     - Minimum
     - Seen
   * - ``+case=table_stall +gap=0``
     - writes of table 1 in stalled cycles
     - 10
     - 15
   * - ``+case=refill_gaps +gap=0``
     - refill writes waiting for a drain read
     - 100
     - 950
   * - both runs
     - cycles with the stall high and an engine enable on
     - none allowed
     - 0

Assertions in the RTL stop a run when a buffer macro is read and written in
one cycle by the engine, when a word is read before its write-back, when the
stream reaches into the engine's buffer, and when a waiting refill word would
be replaced.

Own checks on netlists and layouts
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Check
   * - ``make xcheck-rtl``, ``make xcheck``
     - Four-state simulation of the RTL and of the placed or final netlist,
       in which no control output is unknown after reset
   * - ``make scan-shift``
     - A pattern shifted through each of the eight chains of the placed or
       final netlist
   * - ``make check-floorplan``
     - Outline, utilization, keep-out, macro orientation and clearances,
       channels, pin edges and order, SLVT share, routing layers and chains
   * - ``make stall-report``
     - The stall net's worst setup and hold slack and buffer depth from routed
       timing at SS and FF
   * - ``make check-models``, ``make check-models-eco``
     - Every port arc of the ``func`` and ``shift`` timing models, at three
       clock slews, three data slews and three loads, timed from each model
       and from the routed block with its parasitics, at SS, TT and FF,
       within 2 ps or 2% (4,500 comparisons a layout, r15 and r16)
   * - ``make own-checks``, ``make own-checks-eco``
     - All of the above on the final layout of release 1.0 and of release
       1.1, with the targeted mutants of the release 1.1 change
       (``make eco-mutants``) in the second
   * - ``make equiv``
     - The detailed-placement netlist proved equal to the RTL with
       ``test_mode`` and ``scan_en`` held low

Planted faults
--------------

Each hazard that the RTL guards against, and each of the own checks above,
has a planted fault in ``tests/faults``, listed as a ``[[fault]]`` of
``signoff/gannet_cfr.toml``. A patch plants a test bug in the RTL, and a
script damages a copy of a built DEF in place. The sign-off's ``faults``
check plants each one in a copy of the project and its build and passes only
if the named bench run or own check fails on it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Hazard
     - Caught by
   * - ``stall_sample_gate``
     - stall missing from the engine's sample register clock gate
     - ``+case=workload +gap=39 +figures``
   * - ``stall_buffer_enable``
     - stall missing from one buffer macro's enable
     - ``make bench-probes`` only (``stalled_enables``)
   * - ``refill_before_drain``
     - refill write before the drain read (R15)
     - ``+case=refill_gaps +gap=0 +race``
   * - ``stall_gates_every_table``
     - host writes to an unused table lost in a stall (R14)
     - ``+case=table_stall +gap=0``
   * - ``pready_reset_high``
     - ``pready`` high under ``presetn`` and just after it (R16)
     - ``+case=reset_apb +reset=apb``
   * - ``stalled_peak_list``
     - peak list writes stopped by the stall (R2)
     - ``+case=workload +gap=39 +figures``
   * - ``short_pass_gap``
     - gap between passes one cycle short (R1)
     - ``+case=collisions``
   * - ``cut_takes_engine_buffer``
     - symbol after a cut written into the engine's buffer (R6)
     - ``+case=framing``
   * - ``late_window_dropped``
     - window open at sample 2047 never pushed (R4)
     - ``+case=collisions``
   * - ``unclamped_excess``
     - excess not clamped at zero (R12)
     - ``+case=collisions``
   * - ``iterations_unchecked``
     - ``ITERATIONS`` above its range accepted (R7)
     - ``+case=range``
   * - ``high_symbol_processed``
     - ``sym_num`` of 140 or more processed (R7)
     - ``+case=framing``
   * - ``core_reset_unflagged``
     - ``rst_n`` leaves ``CORE_RESET`` clear (R8)
     - ``+case=reset_core_a +reset=core +case2=reset_core_b``
   * - ``first_strobe_error``
     - first strobe after reset counted as an error (R13)
     - ``+case=framing``
   * - ``egress_credit_over``
     - one ingress credit more than the egress FIFO holds (R11)
     - ``+case=smoke +bp=200``
   * - ``rotated_macro``
     - a table macro turned by 90 degrees
     - floorplan check on the placed DEF
   * - ``overlapping_macro``
     - the peak list moved onto a buffer macro
     - floorplan check on the placed DEF
   * - ``keepout_wire``
     - an M5 wire over the keep-out moved down to M3
     - floorplan check on the routed DEF
   * - ``broken_chain``
     - scan chain 3 cut at its middle flop's ``SI``
     - ``make scan-shift``, chain trace
   * - ``stuck_scan_enable``
     - ``SE`` of one scan flop tied low
     - ``make scan-shift``, shift simulation
   * - ``unreset_register``
     - reset cut from the ``m_axis_tvalid`` register
     - ``make xcheck``

The faults of ``LAST_SYMBOL`` are in ``eco/last_symbol/faults``. Each patch
applies to ``cfr_engine.sv`` in the copy that ``make eco-src`` builds. With the
present ``model.patch`` each was applied to that copy by hand, its run below
failed, and the patch was taken out again. The sign-off's ``faults`` check was
not run on them with these vectors.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Error
     - Caught by
   * - ``last_symbol_late``
     - names the processed symbol before the last one
     - ``+case=config_live``
   * - ``last_symbol_never_valid``
     - ``VALID`` never set
     - ``+case=reset_core_a +reset=core +case2=reset_core_b``
   * - ``last_symbol_valid_at_reset``
     - ``VALID`` set by ``rst_n``
     - ``+case=reset_core_a +reset=core +case2=reset_core_b``
   * - ``last_symbol_table_swapped``
     - the two table bits swapped
     - ``+case=config_live``
   * - ``last_symbol_live_table``
     - table taken from the schedule entry at the end of processing
     - ``+case=refill_gaps +gap=0 +race``
   * - ``last_symbol_bypass_updates``
     - a symbol released unprocessed updates the register
     - ``+case=bypass``
   * - ``last_symbol_at_start``
     - updated at the start of processing, ahead of the figures
     - ``+case=refill_gaps +gap=0 +race``

Release 1.2 keeps the seven faults of ``LAST_SYMBOL`` and the register left
off its chain, now planted in the 1.2 layout, and adds four faults of the
recovery stage, in ``recovery/faults``. The builds of the first two run the
stage again on release 1.1's layout as the copy holds it (``make -o``), so
that the copy does not rebuild releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Error
     - Caught by
   * - ``recovery_not_applied``
     - the stage runs with no slack threshold, so no cell is swapped
     - ``rebuilt``: the timing models differ from ``views/1.2``
   * - ``setup_guard_dropped``
     - the setup guard band set to −30 ps
     - ``slack``: setup at SS missed
   * - ``clock_buffer_swapped``
     - one leaf buffer of the ``clk`` tree swapped to RVT in the final DEF
     - ``frozen``: the clock tree differs from release 1.1's
   * - ``abstract_keeps_rvt``
     - the abstract keeps its RVT implant obstructions
     - ``rebuilt``: the abstract differs from release 1.1's

A fault cannot name the ``goals`` check, so the first fault is caught through
the views. A layout without swaps, built by hand with the same patch, failed
the three power goals of release 1.2 in a sign-off run limited to power,
frozen and goals (r19).

Release 1.3 keeps the seven faults of ``LAST_SYMBOL``, the register left off
its chain and the swapped clock buffer, each now planted in the 1.3 layout,
and adds three faults of the monitor stage, in ``monitor/faults``. The
recovery stage's own faults stay with release 1.2, because release 1.3 starts
from release 1.2's final layout and does not run that stage.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Error
     - Caught by
   * - ``corridor_wire``
     - one rerouted net keeps an M5 wire in the middle of the corridor
     - ``make ma-check-access``: ``FAIL  corridor``
   * - ``cell_moved``
     - a cell under the corridor moved by one site, as a reroute that
       legalised its neighbours would
     - ``frozen``: the placement differs from release 1.2's
   * - ``landing_obstructed``
     - the abstract obstructs M5 over a landing again
     - ``rebuilt``: the abstract differs from ``views/1.3``

The access check (``monitor/check_access.py``) reads the final DEF and the
abstract with its own parser. It was also seen to fail on an abstract with an
obstruction over a landing, on one with a signal pin moved, and on release
1.2's DEF and abstract, and to pass a wire exactly at the corridor's spacing
and fail it 1 nm closer (r22). Its V4 search ignores cut spacing, end of line
and minimum area, and it judges only M5, V4 and V5 near the corridor.

Three hazards have no planted fault. The stall term in a table's read enable
never acts, because tables are read only in apply passes and the stall is
raised only during scans, so no state can show its loss. A front end that
starts only on a setup phase hangs on every back-to-back transfer, so its
fault would not test the reset. A gap bound one word short (509 in place
of 508) changes nothing, because the parity condition already excludes the
added case, so the ``short_pass_gap`` fault shortens the write-back delay in
the rule instead. The stall missing
from a buffer macro's enable is caught only by the probes, which the
sign-off's bench does not include, so that fault names ``make bench-probes``
as its command.

Release 2.0
-----------

The speed grade runs the locked bench unchanged on its own sources
(``build/fast/src``, release 1.1's with ``fast/rtl.patch``), with the
clock period of 678.168 ps. Its own runs stand beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Run
   * - ``make fast-bench``
     - The twelve runs, with the workload's symbol and latency cycles checked
       against 70,000 and 176,648
   * - ``make fast-bench-48``
     - The workload at 48 cycles a sample (``+gap=47``), latency against
       4,416 x 48 + 8 = 211,976 cycles
   * - ``make fast-bench-dense``
     - A symbol with 32 peaks in 32 consecutive words in every iteration
       (``fast/cases/dense``, made by ``fast/make_dense_case.py`` from the
       model and compared by ``make fast-cases-check``), against 70,000
   * - ``make fast-bench-lanes2``
     - Two lanes, ``+case=smoke2``
   * - ``make fast-bench-probes``
     - The hazard probes bound into the grade's design
   * - ``make fast-equiv-synth``
     - The synthesized netlist proved equal to the grade's RTL with
       ``test_mode`` and ``scan_en`` held low (in CI)
   * - ``make fast-equiv``
     - The placed netlist against the grade's RTL. The checker reached no
       verdict in 180 s or 900 s, so this target fails and stays out of CI.
   * - ``make fast-equiv-merged``
     - The placed netlist with its clock gate copies merged back
       (``scripts/merge_gate_copies.tcl``) proved equal to the grade's RTL
       (in CI); see below
   * - ``make own-checks-fast``
     - Floorplan with the chains balanced within one flop for each clock,
       scan shift, unknown outputs, the stall report over the stall register
       and its copies at SS and FF, the model check, the access check of
       release 1.3 and the landing drop, on the grade's final layout

The checker reaches no verdict on the placed netlist as laid out, with a copy
of each stalled engine gate for every group of sixteen neighbouring
registers (``make fast-equiv`` on release 2.0, ``make area-equiv`` on release
2.1; the row ``grade_placed_equivalence`` of ``signoff/pending``). ``scripts/merge_gate_copies.tcl`` rewrites that netlist into one
that it can prove, by two steps that change no register's clock, enable or
data: every clock gate input moves to its canonical net (through buffers, a
pair of inverters in a row, and a cell of the same function with the same
canonical inputs, which the placer's repair makes when it copies an enable's
driver), and gates of one cell type with the same three input nets are
joined into the first by name, which takes the name of the gate that was
copied. Registers, macros and the logic ahead of their data pins stay as
placed. ``scripts/check_cell_functions.py`` reads the kit's slow Liberty of
the three threshold flavours and fails where a cell that the buffer or
inverter pattern names has another function, or where a pair of cells that
the merge joined differ on any input; it was seen to fail on a buffer
pattern that names AND2 cells, an inverter pattern that names NOR2 cells, a
NAND2 joined with a NOR2 and a cell not in the Liberty. On releases 2.0 and
2.1 the merge joins 548 and 292 copies back into their four gates, and both
results prove EQUIVALENT in about 20 s (r36). The merged proof fails on
release 2.1's placed netlist with one fetch gate copy on the apply gate's
enable: the checker ends with no proof (INCONCLUSIVE after its 180 s
budget), and gives no counterexample (``make area-equiv-merged-fault``).
The argument that the merge keeps the function is written here, not proved
by a tool.

The grade's RTL adds three simulation assertions: no buffer macro is read and
written in one cycle, the stall never stays high for more than C cycles
without a queue pop, and the four stall copies equal the stall in every cycle
outside scan shift. Elaboration refuses an even ``APPLY_LATENCY``.

Its faults are listed in ``signoff/gannet_cfr_fast.toml``. The four faults of
the assertions and the elaboration check, with a credit fault for the grade's
egress, are in ``fast/faults``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Hazard
     - Caught by
   * - ``even_latency``
     - L = 6 (S1)
     - elaboration, in every run
   * - ``even_latency_unchecked``
     - L = 6 with the elaboration check taken out
     - the two-access assertion, in every run
   * - ``stall_held_excess``
     - an excess stage held by the stall (S2)
     - the stall-length assertion in ``+case=collisions``
   * - ``stall_copy_broken``
     - one stall copy a cycle late (S7)
     - the copy comparison in ``+case=collisions``
   * - ``egress_credit_over``
     - two ingress credits more than the egress holds (R11)
     - ``+case=smoke +bp=200``
   * - ``short_pass_gap``, ``stall_buffer_enable``, ``stall_sample_gate``,
       ``unclamped_excess``
     - release 1.0's hazards, written anew because their lines changed
     - as in release 1.0, the probes for ``stall_buffer_enable``
   * - ``unbalanced_chains``
     - two flops moved from chain 0 to chain 1
     - the floorplan check with ``--balance``
   * - ``corridor_wire``
     - a signal wire in the corridor
     - ``make fast-check-access``
   * - ``unchained_flop``, ``landing_obstructed``
     - as in release 1.3
     - scan shift, ``rebuilt``

The other 17 faults of releases 1.0 and 1.1 still apply to the grade's
sources, and ``make fast-faults`` moves them into ``fast/faults/inherited``
(``make fast-faults-check`` compares the committed copies). Release 1.0's
credit fault is left out, because the grade's egress holds 17 words, one more
than its credits, so a single extra credit no longer overflows it.

The sign-off command checks the rest: the bench on the RTL and on both
netlists, coverage, mutants, equivalence, crossings, timing, layout, power,
IR drop, DRC and LVS.

Mutants of the speed grade's change
-----------------------------------

``make fast-mutants`` mutates exactly the RTL lines that ``fast/rtl.patch``
adds, each in a fresh copy of ``build/fast/src``, and runs the grade's bench on
each mutant at the grade's clock of 0.678168 ns. The runs of ``tb/runs.txt``
come first, then those of ``area/mutants_fast_runs.txt``, and a mutant stops at
its first failing run. A mutant is caught when a run fails, hangs for 60 s,
trips one of the grade's assertions, or reports figures above the limits that
``make fast-bench`` checks (70,000 engine cycles a symbol, and 4416 samples
plus 8 cycles of latency). A build that the sequencer's own check of
``APPLY_LATENCY`` refuses also counts as caught. Before the mutants, every run
must pass on the unmutated copy.

The results go to ``build/fast/mutants``. ``mutants.csv`` gives each mutant's
line, verdict and first failing run, ``summary.txt`` the counts, survivors and
what each added line gave, and ``diffs/`` and ``runs/`` the change and logs of
each mutant. The target fails when a run fails on the unmutated copy, or when a
mutant survives or can't be built without an entry in
``area/mutants_fast_accepted.toml``. Each entry gives a class (equivalent,
slower, not reached or not built) and a reason argued from the RTL. To run a
few mutants again, give their numbers in ``FAST_MUTANTS_ONLY``.

Release 1.1's ``eco/mutate_patch.py`` can't serve the grade's patch. Its rules
cover only the line forms of the ``LAST_SYMBOL`` change, and it stops at the
first line of the grade's patch that it can't place (a signed declaration in
``cfr_apply_lane.sv``). It also runs the bench at the default clock, without
defines or probes. ``area/mutate_grade.py`` reuses its reading of the patch and
its preparation of a copy, and adds rules for the grade's line forms.

Three mutants run side by side with one simulator thread each. The
simulator's builds run several threads of their own, so the target pins the
campaign to the four cores of ``FAST_MUTANTS_CPUS`` (``0-3``).

Mutants
~~~~~~~

Declarations, port connections, comments, block heads and ends carry no
mutant, because a signal is mutated where it is loaded or read. The simulation
checks (the ``ifndef SYNTHESIS`` blocks, ``always_ff`` blocks of assertions
alone and the sequencer's elaboration check) carry none either, because a
weaker check can't fail on a design that meets it. Of the 666 added lines, 116
are declarations, 111 comments, 75 block structure, 40 checks and 19 port
connections.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Kind
     - Mutants
     - Change
   * - register bit
     - 603
     - Bit 0 and the top bit of each register that an added line loads,
       stuck at 0, stuck at 1 or inverted in every added assignment
   * - lost reset
     - 16
     - Added reset assignment removed
   * - reset value
     - 16
     - Added reset constant changed by one
   * - signal bit
     - 12
     - Bit 0 and the top bit of a plain combinational copy stuck or inverted
   * - guard
     - 91
     - Each added ``if`` condition inverted, stuck at 1 or stuck at 0, and
       each of its terms inverted or dropped
   * - logic term
     - 124
     - Each term of a one-bit ``assign`` or blocking assignment inverted or
       dropped
   * - ternary
     - 30
     - Each choice inverted, stuck at 1 or stuck at 0
   * - operator
     - 173
     - ``+`` and ``-``, ``&`` and ``|``, ``&&`` and ``||``, ``==`` and
       ``!=`` swapped, ``<`` to ``<=`` and back, shifts reversed
   * - negation
     - 30
     - ``!``, ``~`` or unary ``-`` removed
   * - constant
     - 240
     - Each constant one up and one down (a one-bit constant inverted),
       including parameters, the arctangent tables and loop bounds
   * - index
     - 263
     - Each constant select one up or down within the declared range, each
       bound of a part-select moved by one, each indexed part-select's base
       moved by one

Cast widths, replication counts and loop variables are not mutated. All 1598
mutants were run, so no sample rule was needed.

Runs
~~~~

The twelve runs of ``tb/runs.txt`` caught 1217 mutants. The seven runs of
``area/mutants_fast_runs.txt`` caught 50 more. The first five are the runs of
``make fast-bench-lanes2``, ``fast-bench-probes``, ``fast-bench-48`` and
``fast-bench-dense``. The last two were added for the survivors.

.. list-table::
   :header-rows: 1
   :widths: 66 12

   * - Added run
     - Caught
   * - ``--define GANNET_LANES=2 +case=smoke2``
     - 41
   * - ``--probes +case=table_stall +gap=0 +probe_min_stall_table1_writes=10``
     - 2
   * - ``--probes +case=refill_gaps +gap=0 +probe_min_refill_waits=100``
     - 0
   * - ``+case=workload +gap=47 +figures``
     - 0
   * - ``--cases fast/cases +case=dense +gap=39 +figures``
     - 0
   * - ``--define GANNET_LANES=2 +case=collisions``
     - 4
   * - ``+case=workload +gap=0 +bp=5``
     - 3

The two-lane runs reach the sequencer's two-lane gap rule and scan position,
the probe run the buffer macros' enable in a stalled cycle, and the run at full
ingress rate the output stage's skid register. Nineteen more runs caught no
survivor and were left out. They were the workload at ``+gap=0`` alone and
with ``+bp=200`` and ``+bp=1000``, smoke, collisions, saturation and framing at
``+gap=0`` with ``+bp`` of 2 to 300, the framing, saturation, bypass and
core-reset cases and ``smoke2 +gap=0 +bp=5`` on two lanes,
``+case=collisions +race``, the core reset at ``+reset_beat=6000``, and the APB
reset at ``+gap=0``. The runs with ``+bp`` of 100 or more were tried on the
ingress and egress survivors only.

Results
~~~~~~~

The figures below come from one run of ``make fast-mutants`` on 4e14f3b. It
took 39 minutes (2343 s) for 1598 mutants and averaged 3.6 busy cores. The
target passed.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 16 14

   * - Kind
     - Mutants
     - Caught
     - By added runs
     - Accepted
   * - register bit
     - 603
     - 494
     - 0
     - 109
   * - lost reset
     - 16
     - 6
     - 0
     - 10
   * - reset value
     - 16
     - 3
     - 0
     - 13
   * - signal bit
     - 12
     - 12
     - 0
     - 0
   * - guard
     - 91
     - 75
     - 1
     - 16
   * - logic term
     - 124
     - 99
     - 12
     - 25
   * - ternary
     - 30
     - 28
     - 4
     - 2
   * - operator
     - 173
     - 147
     - 11
     - 26
   * - negation
     - 30
     - 30
     - 1
     - 0
   * - constant
     - 240
     - 176
     - 5
     - 64
   * - index
     - 263
     - 197
     - 16
     - 66
   * - total
     - 1598
     - 1267
     - 50
     - 331

The workload run caught most (1038), then ``+case=smoke +bp=200`` (75),
``smoke2`` on two lanes (41), ``table_stall`` (28), ``config_live`` (23),
``collisions`` (22) and ``saturation`` (16). Three mutants of the ingress
block failed first on the workload's figure limits, one of which nothing else
catches, and two were refused by the latency check at elaboration. With the
twelve runs alone and without the figure limits, 1216 were caught and 381
survived.

Reach cases
~~~~~~~~~~~

The campaign above left 140 survivors that no case reached. The last five runs
of ``area/mutants_fast_runs.txt`` were added for them. They take their cases
from ``tests/cases/reach``, which ``area/make_reach_cases.py`` writes from the grade's
model. Each case loads table 0 with a one-tap pulse, 1.0 at offset 0 and zero
elsewhere, so that each scale is subtracted from its own peak alone. Every
scale then shows in the output, and the other samples keep their exact powers
for the compares that follow.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Case
     - Samples
   * - ``reach_even``, ``reach_odd``
     - One iteration at T = 0x6B5A or 0x5D27, two symbols each. A trigger
       sample of power exactly T\ :sup:`2`, T\ :sup:`2` + 1, or the bottom or
       top of the upper half of T\ :sup:`2`, is followed by a larger sample one
       place later and a still larger one W places later. A trigger over the
       threshold gives two peaks and one that is not gives one, so a threshold
       square or a sample power that is off by one changes the output.
   * - ``reach_high``
     - Iteration 0 at 0xFFFF, above every sample, finds no peak. It holds
       samples of power 2\ :sup:`31` and 0x7FFE0002. Iteration 1 at 0x8FFF
       (bits 0, 1 and 15 set) has the trigger groups of the tie cases, with the
       nearest powers below and above T\ :sup:`2`.
   * - ``reach_excess``
     - 76 peaks in three symbols at T = 0x03EB: on the I and Q axes and at -1
       from them, just off the negative I axis with vectoring angles above pi,
       and with vectoring magnitudes or excesses that put the gain product
       within 16 of a carry into bit 16.
   * - ``reach_lanes``
     - Seven symbols at T = 0x03EB. Two samples of one word compete in one
       window, with powers of the same upper half and low halves on either
       side of a bit boundary, or equal, in windows opened in lane 0 and in
       lane 2. In the last symbol a power of 2\ :sup:`31` is followed in its
       word by a power below 2\ :sup:`16`.

``make fast-reach-cases-check`` regenerates the cases and compares them with
``tests/cases/reach``, or with the folder in ``FAST_REACH_DIR``. With one digit of a
line of ``reach_odd/expect.hex`` changed in a copy, the check failed on that
file. ``make fast-bench-reach`` runs the cases on the grade's sources from a
copy of the bench, as ``fast-bench-dense`` runs the dense case, and
``make area-bench-reach`` runs them on release 2.1. Both bench targets are in
CI and pass, and each takes about 5 s with the check.

A run of ``make fast-mutants`` on the 140 alone, with ``FAST_MUTANTS_ONLY``
set to their numbers, took 17 minutes. The 24 runs passed on the unmutated
copy, and 100 of the 140 were caught, all in the reach runs.

.. list-table::
   :header-rows: 1
   :widths: 66 12

   * - Run
     - Caught
   * - ``--cases tests/cases/reach +case=reach_even``
     - 39
   * - ``--cases tests/cases/reach +case=reach_odd``
     - 8
   * - ``--cases tests/cases/reach +case=reach_high``
     - 23
   * - ``--cases tests/cases/reach +case=reach_excess``
     - 19
   * - ``--cases tests/cases/reach +case=reach_lanes``
     - 11

They are the 54 threshold mutants, the scan without peaks, 26 of the 27 tie
mutants, 7 of the 10 quarter turns, 4 of the 14 wrap mutants and 8 of the 22
carry mutants. Of the 40 left, 36 were shown equivalent and one slower, as the
next section gives, and three stay not reached. A full run of
``make fast-mutants`` with the reach runs then took 46 minutes (2758 s) and
passed. It caught 1367 of the 1598 mutants, 150 of them in the added runs, and
accepted 231. Two of those, the reset value of ``ingress_ready``, are now
caught by the ingress reset bench, whose four runs close the list of added
runs (r40, run for those two mutants alone), so 1,369 are caught and 229
accepted.

Survivors
~~~~~~~~~

Each survivor is listed with its reason in
``area/mutants_fast_accepted.toml``. The table sums them by class.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Class
     - Mutants
     - Reasons
   * - equivalent
     - 196
     - Bits that a value's range keeps at 0 or that a narrower register cuts
       off (47), loads that nothing reads before the next load (47), resets
       whose value is reloaded before use (19), equal copies of the stall and
       of the lanes' coefficients (14), parity of the gain products and an
       excess below the compensation's carry (14), position bits below the lane
       number (12), wrap branches that no vectoring angle takes or that rotate
       alike (10), parameter defaults that an instance overrides (9), gap
       counters with the same comparisons (7), angles that are always even (6),
       quarter turns that meet after the first micro-rotation (3), symbol
       numbers of 140 and above that the engine skips (3), one credit that the
       skid register absorbs (2), a stall check bound that the fixed pop
       interval never meets (2), bit 31 of a power in the lane compare (1)
   * - not reached
     - 1
     - The sequencer's clock gate at power-up
   * - slower
     - 31
     - A stricter launch rule (13), ready held low one or two credits
       earlier or in more cycles (12), the stall held until the next pop (3),
       one more cycle through the store (1), the gap count wrapping (1), a
       two-lane rule that allows odd gaps but never an earlier launch (1)
   * - not built
     - 1
     - ``WRITE_PAD`` of 0, which is not legal SystemVerilog

The equivalent and slower survivors rest on arguments from the RTL, not on a
proof. Some of the equivalent ones also rest on runs of the model's CORDIC over
every input near the negative I axis and every compensated excess, made once
by a script that the project does not keep. The one
that is not reached is a fault that a real design would show, but no case or
run argument reaches it. The sequencer's gate without ``rst`` would
leave the sequencer unreset in hardware that powers up in ``IDLE``. The
four-state simulator resets it all the same, because it treats the unknown
enable at power-up as a clock edge.

Bad inputs
~~~~~~~~~~

With an accepted table that lacks the entry for the lanes' coefficient copies,
the target fails on those four survivors::

   make fast-mutants FAST_MUTANTS_ACCEPTED=<table without that entry> \
       FAST_MUTANTS=<other folder> FAST_MUTANTS_ONLY="2 35 36 37 38"

   mutate: FAIL, 4 survivors not accepted, 0 mutants not built (.../summary.txt)
     not accepted: cfr_apply_lane.sv:61 real_part[0] to real_part[1]
     not accepted: cfr_apply_lane.sv:62 imag_part[0] to imag_part[1]
     not accepted: cfr_apply_lane.sv:63 imag_part[1] to imag_part[0]
     not accepted: cfr_apply_lane.sv:64 real_part[1] to real_part[0]

Release 2.1
-----------

Release 2.1 runs the same bench on its own sources (``build/fast_area/src``,
the grade's with ``area/rtl.patch``) at the grade's clock, and its runs match
the grade's one for one (``make area-bench``, ``area-bench-48``,
``area-bench-dense``, ``area-bench-lanes2`` and ``area-bench-probes``). Its
cycle figures equal release 2.0's in every run, because no change moves a
cycle. Two benches compare the changed units with the grade's, cycle by
cycle, on random stimulus:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Run
   * - ``make area-compare``
     - The release's apply lane against the grade's for 400,000 cycles of
       random scales, coefficients, conjugation, samples and scale loads,
       with -32768, 32767, -2048, 2047, -1 and 0 drawn often, and the
       release's scan against the grade's on 2,000 scans as the sequencer
       runs them, each with one of five kinds of samples: any, with extremes
       and repeated values for ties, tiny values beside a tiny threshold,
       values next to the threshold, -32768 in both halves beside a large
       threshold, and a shared I with small Q (13,082 peaks). Every output
       must be equal.
   * - ``make area-compare-anytime``
     - The scans again, with iteration starts and threshold changes at
       random cycles inside them, which the sequencer never does. It passes
       only if the scan's protocol assertions fire.
   * - ``make area-equiv-stitched``
     - The netlist after chain stitching, before the gate copies, proved
       equal to the release's RTL (in CI)
   * - ``make area-equiv-merged``
     - The placed netlist with its clock gate copies merged back, proved
       equal to the release's RTL (in CI)
   * - ``make area-equiv-merged-fault``
     - The same with one copy of the fetch gate moved onto the apply gate's
       enable; passes only if the proof fails (in CI)
   * - ``make area-check-utilization``
     - Starting utilization against 53.0%, and the routed figure against
       release 2.0's 61.7% less the points that the starting figure fell
   * - ``make own-checks-area``
     - Release 2.0's own checks on the release's final layout

``make area-compare`` fails on a lane whose rounding constant is 1,536 in
place of 512 (222,712 of 400,000 cycles differ) and on a scan whose squaring
rows lose their square bits (6,059 differences).

The scan adds two assertions: no scan data, push or finish is in flight at an
iteration start, and the threshold's square and the window length hold while
a scan is in flight. The release's move of the scan's delay stage rests on
both.

The faults of ``signoff/gannet_cfr_fast_area.toml`` are the grade's. ``make
area-faults`` moves the grade's own faults and the inherited ones onto the
release's sources into ``area/faults`` (``make area-faults-check`` compares the
committed copies), except the late window fault, whose line changed with the
scan's output register and which ``area/own_faults`` holds written anew. Two
faults of the release's arithmetic stand beside them:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Hazard
     - Caught by
   * - ``lane_increment_lost``
     - the increment of the top digit's row lost from the lanes' I sum
     - every run, ``+case=collisions`` named
   * - ``square_sign_row_lost``
     - the row 2w lost from a negative half's square
     - ``+case=saturation`` and ``+case=table_stall`` only
   * - ``late_window_dropped``
     - a window open at sample 2047 never pushed (R4)
     - ``+case=collisions`` and seven other runs

The square fault is caught by two runs only: a square that is too small for
negative samples changes a peak only where it decides a window or a
comparison.

Mutants of the release 2.1 change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make area-mutants`` mutates exactly the lines that ``area/rtl.patch`` adds, as
the grade's and release 1.1's changes are mutated, and runs the release's bench
on each mutant until a run fails. Every survivor then runs through the lane or
scan comparison against the grade's unit (``make area-mutants-compare``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Outcome
     - Apply lane
     - Scan
     - Total
     - Share
   * - Mutants
     - 220
     - 153
     - 373
     - 100%
   * - Caught by the bench
     - 196
     - 121
     - 317
     - 85.0%
   * - Caught by the comparison with the grade's unit
     - 4
     - 24
     - 28
     - 7.5%
   * - Equivalent, with a reason in ``area/mutants_area_accepted.toml``
     - 20
     - 8
     - 28
     - 7.5%

The first comparison bench caught 16 of the 56 survivors. Its scans then gained
four kinds of samples that the bench's cases hardly reach (tiny values beside a
tiny threshold, values next to the threshold, -32768 in both halves beside a
threshold whose square needs bit 31, and a shared I with small Q, whose squares
differ in the low half only), and it caught 28. The other 28 change no output:
bit 0 of the carry-save sum, which no carry leaves, indices and widths that
fall outside a vector, bit 31 of a square that only 2\ :sup:`31` sets, the
reset of the two output registers, and the position bit that the lane's number
replaces. Among the bench's survivors that the comparison caught are the
lane's mutants of the top digit's increment in the Q part: they change an
output only where bits 9 and 11 of a Q coefficient differ, and no bench run
showed a difference.

Open and weak points
--------------------

These are the points that the release runs leave open or weak, for releases
1.0 to 2.1. The README names those that a user of the block must know.

- Starting utilization of release 2.1 is 53.7% against 53% after three
  attempts (r31 to r33), and release 2.0's is 56.7%. Both outlines are kept,
  since the chip's floorplan holds them.
- The scan of release 2.1 meets its data a cycle earlier at an iteration
  start. That is safe because the sequencer starts an iteration with no scan
  in flight and changes the threshold only then, which two simulation
  assertions check in every run; it is not proved.
- The sign-off's mutants check on release 2.1 notes a survivor in the scan's
  comparison between lanes (bit 6 of ``half_square`` stuck at 0), which no
  bench run sees; ``make area-compare`` catches it (518 differences in 2,000
  scans). The squaring fault ``square_sign_row_lost`` is caught by two
  bench runs only.
- The equivalence checker reaches no verdict on the grade's placed netlists
  as laid out, with their clock gate copies (``make fast-equiv``, ``make
  area-equiv``; ``signoff/pending``). They are
  proved instead after a rewrite that merges the copies back into their
  gates and changes no register's clock, enable or data (``make
  fast-equiv-merged``, ``make area-equiv-merged``, in CI, r36); that the
  rewrite keeps the function is argued in ``doc/verification.rst`` and its
  cell functions are checked against the kit's Liberty, not proved by a
  tool. Its fault case ends without a proof rather than with a
  counterexample.
- The monitor's 1.6 mA per rail keeps the block's 6.3 mV share of the drop in
  release 2.0 only when drawn evenly along the landings (6.2 mV on ``VDD``,
  6.0 mV on ``VSS``), as in release 1.3, and that added drop is the project's
  own derivation, not the sign-off's.
- The SRAM timing views are typical only, so every slack on a path through an
  SRAM pin, the SRAM clock latencies, the power and the IR drop are estimates.
- The sign-off's mutants check keeps one survivor in releases 1.0 to 1.3,
  ``table_request`` stuck at 1 in the logic of ``table_done``, which no test
  at the pins can see (``runs/r03_function_signoff.rst``). The release 1.1
  change has targeted mutants instead (``make eco-mutants``): 114 of 116
  caught, two accepted with reasons argued from the RTL but not proved. The
  grade's patch has its own (``make fast-mutants``): 1,369 of 1,598 caught,
  152 of them by added runs (among them the reach cases of
  ``tests/cases/reach``, made for the survivors that no case reached, and
  the ingress reset bench), and 229 accepted, 196 as equivalent and 31 as
  only slower by arguments from the RTL (some of them resting on runs of the
  model made once and not kept), one as not reached (the sequencer's clock
  gate at power-up), and one that does not build. The two that the ingress
  reset bench catches were run alone (r40); the whole campaign has not been
  run again since.
- The ingress reset bench runs in the simulator in CI and the release run's
  own checks, and in the sign-off's coverage and mutants checks, but not as
  items of the sign-off's bench check, which takes only the design
  description's bench, nor on the synthesized and routed netlists
  (``reset_ingress_bench``, a ``tool:`` row in ``signoff/pending``). Its
  release of ``rst_n`` at four phases of ``clk`` gives one outcome, since the
  simulation has no delays.
  Release 2.1's patch (``make area-mutants``): 317 of 373 caught by the
  bench, 28 more by the lane and scan comparisons, 28 equivalent by
  argument.
- The 48-cycle latency limit of 211,976 cycles is the project's reading of the
  specification's 4,416 samples plus 8 cycles; the locked limit holds only
  the bench's 40 cycles a sample.
- The drop share is read in mV: the sign-off states it in percent of its
  0.7 V.
- The stall missing from a buffer macro's enable is caught only by the
  probes (``make bench-probes``, ``make fast-bench-probes``), not by the
  sign-off's bench, because a repeated read in a stall returns the same word.
- The equivalence proofs of CI for release 1.0 compare registers free rather
  than paired, and the sign-off's ``rtl`` check rests its compare points on
  random cycles.
- The sign-off's power adds the specification's SRAM power to what the
  SRAMs' typical views give, so it counts them twice. Release 2.1's tables
  and goal count each SRAM once, at the specification's figure
  (``make area-tables``).
- The timing models of releases 1.3 and 2.0 carry no coupling to the chip's
  wires in the corridor. The sign-off holds the clock nets with a non-default
  rule to the LEF's spacing only; release 1.3's double spacing from its
  rerouted nets rests on ``make ma-ndr-spacing``, and release 2.0 was routed
  with the rule from the start.
- The corridor's routing blockage stands one M5 pitch inside the corridor,
  because the sign-off's checker reads any blockage as wide metal. A later ECO
  router that honours a blockage's effective width must be given the same
  blockage.
- Releases 1.0 and 1.1 keep shift-mode constraints that budget ``scan_in[7]``
  and ``scan_out[7]`` against ``clk``; releases 1.2, 1.3 and 2.0 time them
  against ``pclk`` (R25).
- Releases 1.2 and 1.3 spend most of the setup slack (+13.4 ps at SS), and the
  flow's own report of their layouts reads −10.4 ps with joint input timing.
  Release 2.0 keeps positive setup on both timers.
- A fault cannot name the sign-off's ``goals`` check (r19).
- The abstracts of releases 1.2 to 2.0 leave out the RVT implant layers, as
  release 1.1's does.
- The largest difference of the model check is clock-to-output at the
  heaviest load, and its cause was not found.
- Chain 6 has 931 flops in releases 1.1 to 1.3, and release 2.0's seven
  ``clk`` chains hold 1,205 flops each, so patterns made for release 1.0 fit
  neither.
- Release 2.1's starting utilization is 53.7% against the specification's 53%: the third and
  best attempt left 228 µm² of cells too many, so the miss stands in
  ``signoff/pending`` and the release went on from that layout. The lanes and
  the scan still hold 2,513 µm², mostly adders that every sample needs at this
  clock, and no register of the block passes the rule for merging stages. The
  routed figure fell by 4.1 points to 57.6%, more than the starting figure's 3.0.
- The planted faults that take a register off its chain run make on a final
  DEF, and are caught only while that DEF has no make rule. A rule that made
  the final DEF of releases 1.1 and 1.2 rebuilt it over the fault in the
  sign-off's copy, and the fault went unseen in r38 until the rule was
  removed (r39).
