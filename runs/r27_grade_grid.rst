r27: the grade with a strap pair east of the buffers
====================================================

The layout of r26 was rebuilt from synthesis with release 1.1's design
description and one added M5 strap pair at x 90.0 um, and signed off again
with ``--record`` (24 min). Placement, routing and timing changed little: the
router left no violation, the flow's timer read +35.5 ps of setup at SS and
+10.2 ps of hold at FF. The sign-off passed 29 checks and failed ``faults``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 196 s
   PASS  ir           2 of 2 items passed, 1153 s
   FAIL  faults       29 of 30 items passed, 286 s
           fail refill_before_drain: no item of bench:run/case=refill_gaps,gap=0 went from pass to fail (fail run/case=framing: ...
   figures: ... power_mw=56.659 period_ns=0.67817 setup_slack_ns=0.039208 hold_slack_ns=0.009891
   SIGNOFF FAIL gannet_cfr_fast (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Both faults of ``LAST_SYMBOL`` were caught. The fault ``refill_before_drain``
was caught by the framing run and by ``refill_gaps +gap=0 +race``, but its
entry still named release 1.0's run without ``+race``, which the grade does not
have. The entry now names the racing run.

The drop fell to 4.90 mV on ``VDD`` and 5.29 mV on ``VSS``. The landing-drop
check (``make fast-landing-drop``), with the monitor's 1.6 mA drawn along the
landings, then failed on ``VSS`` by 0.02 mV:

.. code-block:: text

   rail landings  R worst    added   spread    along     near anywhere      sum
   VDD         3    7.778   12.445    5.233    2.228    4.051    4.896    6.279  PASS
   VSS         3    7.860   12.576    5.306    2.160    4.161    5.286    6.321  FAIL
        worst cell within 5.0 um: clkbuf_leaf_20_clk

The worst cell near the keep-out was a clock leaf buffer at x 107.3 um,
y 75.3 um, in the rows between the keep-out and the macro row, midway between
the ``VSS`` straps at 104.19 and 109.59 um. A second strap pair at x 106.95 um,
west of the keep-out and outside the corridor, was added for the next layout
(r28).

The stall report ran on this layout: five stall registers, +103.7 ps of setup
at SS and +10.8 ps of hold at FF, two buffer levels to 21 loads.
