r28: the grade's layout with both strap pairs, signed off
=========================================================

The grade's layout was rebuilt from synthesis with the second M5 strap pair at
x 106.95 um (``strap_m5_added {88.65 105.6}``), at commit 302c8f5, and signed
off with ``--record`` (23 min). The abstract equalled
``views/1.3/gannet_cfr.lef``, and the views of this build became
``views/2.0``. The sign-off passed:

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  routing      6 of 6 items passed, 465 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  faults       30 of 30 items passed, 282 s
   figures: bench_symbol_cycles=67974 bench_stall_cycles=221 ... synth_cells=40001 ... power_mw=56.691 period_ns=0.67817 setup_slack_ns=0.027019 hold_slack_ns=0.009137
   SIGNOFF PASS gannet_cfr_fast: 30 passed; not applicable: frozen, antenna, levels, record

Own checks on the same layout:

.. code-block:: text

   ok    utilisation 61.7% within 50 to 62%
   ok    SLVT share 12.2% of 47400 cells is at most 28%
   ok    7 chains on clk hold 1205 to 1205 flops, within one
   ok    1 chains on pclk hold 94 to 94 flops, within one
   STALL corner SS registers 5 setup_slack_ps 110.8 hold_slack_ps 39.6 buffer_depth 2 loads 21
   STALL corner FF registers 5 setup_slack_ps 355.8 hold_slack_ps 14.5 buffer_depth 2 loads 21
   PASS  corridor  0 M5 shapes or V4/V5 cuts of 0 nets within 0.024 um (0.072 um for wide M5) of the corridor
   PASS  landings  6 supply pin shapes on M5 over the keep-out for 6 straps crossing it
   check_models: 4500 passed, 0 failed in 327 s
   Worst max slack at SS: 23.24 ps     (flow's timer, joint input timing)
   Worst min slack at FF: 7.91 ps

Scan shift passed 8 of 8 chains and the unknown-output check 4 of 4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r26
     - r27
     - r28
   * - Setup at SS, sign-off (ps)
     - +26.5
     - +39.2
     - +27.0
   * - Hold at FF, sign-off (ps)
     - +10.5
     - +9.9
     - +9.1
   * - Setup at SS, flow's timer (ps)
     - +21.4
     - +35.5
     - +23.2
   * - Hold at FF, flow's timer (ps)
     - +10.5
     - +10.2
     - +7.9
   * - Drop, ``VDD`` / ``VSS`` (mV)
     - 5.81 / 6.97
     - 4.90 / 5.29
     - 4.80 / 5.01
   * - Drop with the monitor along the landings (mV)
     -
     - 6.28 / 6.32
     - 6.17 / 6.01
   * - Power (mW)
     - 56.83
     - 56.66
     - 56.69
   * - Faults caught
     - 28 of 30
     - 29 of 30
     - 30 of 30

The landing drop (``make fast-landing-drop`` on this sign-off's IR run):

.. code-block:: text

   rail landings  R worst    added   spread    along     near anywhere      sum
   VDD         3    7.762   12.420    5.202    2.207    3.964    4.796    6.171  PASS
   VSS         3    7.844   12.550    5.274    2.144    3.869    5.012    6.013  PASS

Drawn at a single landing point, 1.6 mA would add 12.4 to 12.6 mV, so a
single tap stays limited to 0.3 mA, as in release 1.3. Power, drop and every
slack through an SRAM pin rest on the SRAMs' typical views and are estimates.

Not run here: the equivalence of the placed netlist reached no verdict
(``make fast-equiv``, 900 s), and the grade's CI and the release run follow.
