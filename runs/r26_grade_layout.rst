r26: the grade's first layout and sign-off
==========================================

The grade's sources of r25 were laid out to GDS by the grade's flow
(``make fast-final fast-handoff fast-handoff-shift``) and signed off once with
``--record`` (``signoff run signoff/gannet_cfr_fast.toml --record``, 26 min).
The router left no violation, the flow's own timer with joint input timing
read +21.4 ps of setup at SS and +10.5 ps of hold at FF on the extracted
layout (``make fast-flow-slack``), and the abstract equalled
``views/1.3/gannet_cfr.lef``. The sign-off passed 29 checks, slack among them
with +26.5 ps of setup at SS and +10.5 ps of hold at FF, and failed
``faults``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 224 s
   PASS  ir           2 of 2 items passed, 1281 s
   FAIL  faults       28 of 30 items passed, 290 s
           fail last_symbol_at_start: no item of bench:run/case=refill_gaps,gap=0,race went from pass to fail ...
           fail last_symbol_live_table: no item of bench:run/case=refill_gaps,gap=0,race went from pass to fail ...
   figures: ... synth_cells=40001 ... power_mw=56.826 period_ns=0.67817 setup_slack_ns=0.026512 hold_slack_ns=0.010512
   SIGNOFF FAIL gannet_cfr_fast (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Two faults of ``LAST_SYMBOL`` were not caught, because the grade's design
description was copied from release 1.0's, whose bench list runs
``refill_gaps`` without ``+race``. The run that catches them was never run.
``make fast-src`` now takes release 1.1's description, with its 12 runs, and
moves its paths onto the grade's copy (``fast/design.py --move``).

The IR check passed against the sign-off's limit of 2%, but the worst drop on
``VSS`` was 6.97 mV, above the block's share of 6.3 mV (``VDD`` 5.81 mV). It
lay at the west end of the rows east of buffer B's odd macro (x 89.4 to
90.6 um, y 94.77 um), which start 4 um from the nearest ``VSS`` strap at
93.39 um, so their rails were fed from one end only:

.. code-block:: text

   Worstcase IR drop: 5.81e-03 V    (VDD)
   Worstcase IR drop: 6.97e-03 V    (VSS)
   VSS 8 terminals over 6.3 mV, x 89.37 to 90.558 um at y 94.77 um: fillers, the row's end cap, a clock leaf buffer and an egress cell

The sign-off's own IR script, run on a copy of the routed database with one
added M5 strap pair at x 90.0 um, read 5.40 mV on ``VSS`` and 5.08 mV on
``VDD``. The power stage (``flow/power.tcl``) takes single strap pairs from the
settings (``strap_m5_added``), which release 1.0 leaves unset, and the grade
adds that pair (r27).

The own checks passed on this layout: floorplan and chains (7 chains of
``clk`` with 1,205 flops each), scan shift 8 of 8, unknown outputs 4 of 4,
the access check 5 of 5 and the model check, 4,500 of 4,500. The stall report
failed to run, because the change of ``scripts/stall_report.tcl`` for several
stall registers had dropped its buffer-depth walk; that was fixed before r27.
