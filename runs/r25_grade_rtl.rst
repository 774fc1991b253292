r25: the grade's RTL and clock gates, placed and clocked
========================================================

The grade's patch (``fast/rtl.patch``) was applied after release 1.1's to a
copy of the sources (``make fast-src``), synthesized at 678.168 ps and laid out
by the same flow as r24, now with the engine's clock gates copied ahead of the
tree (``fast/gates.tcl``). The figures are the flow's own timer with
placement parasitics, as in r24 (``make fast-timing``).

.. code-block:: text

   [FLOW-040] 40010 cells, 8529 of them registers, area 17072.2
   Cells 6002.8 um2, macros 11303.9 um2, core 191.700 x 159.300 um, die 194.400 x 162.000 um, utilisation 56.7%
   Split u_engine.u_sequencer_gate.u_icg into 256 copies at 1 drivers
   Split u_engine.u_fetch_gate.u_icg into 32 copies at 1 drivers
   Split u_engine.u_sample_gate.u_icg into 8 copies at 1 drivers
   Split u_engine.u_apply_gate.u_icg into 256 copies at 1 drivers

The worst setup slack at SS moved from -47.7 ps placed and -27.9 ps after the
tree to +25.3 ps and +17.3 ps, so placed timing is within 5% of the period
(33.9 ps) with margin. The stall's enable slack is positive at every gate with
propagated clocks at both corners.

Before and after by unit
------------------------

Worst setup slack at SS of each unit among the 100 worst endpoints, in ps.
A dash means that the unit had no endpoint among them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - r24 placed
     - r25 placed
     - r24 tree
     - r25 tree
   * - ``u_egress``
     - -13.0
     - -
     - -27.9
     - -
   * - ``u_engine.u_pulse_fetch``
     - -47.7
     - -
     - -
     - -
   * - ``u_engine.g_lane[*].u_lane``
     - -8.3
     - +25.8
     - -9.9
     - +22.3
   * - ``u_engine.u_peak_finder.u_excess``
     - -1.6
     - +25.3
     - -
     - +25.1
   * - ``u_engine.u_peak_finder.u_scan``
     - +10.1
     - +27.5
     - -2.7
     - +23.0
   * - ``u_engine.u_sequencer``
     - +12.2
     - -
     - -
     - -
   * - ``u_symbol_buffers``
     - -
     - -
     - -
     - +17.3

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - r24 (tree)
     - r25 (tree)
   * - Setup at SS (ps)
     - -27.9
     - +17.3
   * - Setup at FF (ps)
     - +90.6
     - +138.9
   * - Hold at SS (ps)
     - +25.1
     - +24.9
   * - Hold at FF (ps)
     - +12.0
     - +12.0
   * - Stall enable, setup at SS (ps, worst gate)
     - +89.2
     - +183.0
   * - Stall enable, hold at FF (ps, worst gate)
     - +188.5
     - +81.6
   * - Cells
     - 39,856
     - 47,168
   * - Registers
     - 6,545
     - 8,529
   * - SLVT cells
     - 13.7%
     - 13.8%
   * - Starting utilization
     - 53.6%
     - 56.7%

The stall's enable at the gates, worst over each gate's copies:

.. code-block:: text

   u_engine.u_apply_gate.u_icg                                     256 copies  setup SS +236.7  hold FF  +81.6
   u_engine.u_fetch_gate.u_icg                                      32 copies  setup SS +239.8  hold FF  +95.4
   u_engine.u_sample_gate.u_icg                                      8 copies  setup SS +242.8  hold FF +119.9
   u_engine.u_sequencer_gate.u_icg                                 256 copies  setup SS +183.0  hold FF +117.3
   u_pulse_tables.u_table0.u_clock_gate.u_icg                        1 copies  setup SS +198.8  hold FF +141.5
   u_pulse_tables.u_table1.u_clock_gate.u_icg                        1 copies  setup SS +206.7  hold FF +137.7
   u_pulse_tables.u_table2.u_clock_gate.u_icg                        1 copies  setup SS +200.2  hold FF +148.7
   u_pulse_tables.u_table3.u_clock_gate.u_icg                        1 copies  setup SS +186.5  hold FF +148.2
   u_symbol_buffers.g_buffer[0].g_macro[0].u_sram.u_clock_gate.u_icg    1 copies  setup SS +218.5  hold FF +142.1
   u_symbol_buffers.g_buffer[0].g_macro[1].u_sram.u_clock_gate.u_icg    1 copies  setup SS +221.1  hold FF +141.2
   u_symbol_buffers.g_buffer[1].g_macro[0].u_sram.u_clock_gate.u_icg    1 copies  setup SS +234.6  hold FF +134.1
   u_symbol_buffers.g_buffer[1].g_macro[1].u_sram.u_clock_gate.u_icg    1 copies  setup SS +232.4  hold FF +135.2

Each copy drives one group of up to 16 registers through one buffer that the
tree builder adds, where release 1.1's gates drove up to 1,824 registers
through three levels. The enable's hold slack at FF fell to +81.6 ps, because
a copy's clock pin now sees nearly the leaf clock.

Changes and the paths behind them
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Path (r24 or the synthesis report)
     - Change
   * - Egress
     - ``m_axis_tready`` to ``m_axis_tdata`` (-27.9 ps, 89 of the 100
       worst endpoints), ``s_axis_tvalid`` to ``credits`` (-170.7 ps in
       synthesis)
     - Skid register behind the port register, credits counted a cycle late
       with ``s_axis_tready`` decided for both outcomes from registers,
       port flops that drive only their pins
   * - Register file, engine
     - ``u_egress.start_number`` to ``u_pulse_fetch.current_word``
       (-47.7 ps placed)
     - Schedule lookup registered, engine start a cycle later, buffer
       ownership registered
   * - Apply lanes
     - ``u_pulse_fetch.coef_q`` to ``qq_low`` (-9.9 ps)
     - Coefficient and scale registers in each lane, products in nibbles,
       subtract and saturate in two stages and one pad register, so L = 5
   * - Scan
     - magnitude comparison (-2.7 ps)
     - Products of 8 x 4 bits, each half squared in its own stage, compares
       split at bit 16
   * - Excess
     - ``excess`` to ``compensated_low`` (the synthesis's latest path)
     - Gain multiplies in three stages and a queue output register, on the
       clock that ignores the stall
   * - Peak queue
     - stall to the engine gates' enables (plan items S3 and S7)
     - Four kept copies of the stall register, one for each group of gates

Cycle budget
------------

L went from 3 to 5 and C stayed 12. The queue output register shortens the
stalls, so the symbols are shorter than release 1.1's (``make fast-bench
fast-bench-48 fast-bench-dense fast-bench-lanes2``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Symbol cycles (limit 70,000)
     - Stall cycles
     - Latency cycles
   * - Workload at 40 cycles a sample, r24 sources
     - 68,007
     - 265
     - 170,246 (limit 176,648)
   * - Workload at 40 cycles a sample, r25
     - 67,974
     - 221
     - 170,246 (limit 176,648)
   * - Workload at 48 cycles a sample, r25
     - 67,974
     - 221
     - 204,294 (limit 211,976)
   * - Dense symbol, r24 sources
     - 68,973
     - 1,180
     - 170,246
   * - Dense symbol, r25
     - 68,940
     - 1,136
     - 170,246

The latency limit at 48 cycles a sample is this project's reading of the
specification's 4,416 samples plus 8 cycles.

Two lanes build and pass ``+case=smoke2``. Each new assertion was seen to fail
on its fault patch: L = 6 stops elaboration, L = 6 without that check fires
the two-access assertion in every run, an excess stage held by the stall fires
the stall-length assertion, and a stall copy a cycle late fires the copy
comparison (the last two in the workload, collisions, config_live, reset_apb
and table_stall runs).

What was not run here: routing, the sign-off and the equivalence check of the
new netlist; they follow in the layout runs.
