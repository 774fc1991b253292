r24: speed grade baseline at 678.168 ps
=======================================

Release 1.1's patched sources, unchanged, were synthesized with the grade's
constraints (``constraints/gannet_cfr_fast_func.sdc``, clk at 678.168 ps) and
laid out by release 1.0's flow with the grade's settings
(``make fast-cts``, folder ``build/fast``): release 1.3's outline of
194.4 x 162.0 µm, the same macro row, pins and grid, the monitor corridor
blocked on M5, V4 and V5 from the floorplan on, and the six supply landings
found over the keep-out. The run went through clock-tree synthesis and its
timing repair. The figures below are the flow's own timer with placement
parasitics and joint input timing (``make fast-timing``), so they are
estimates until routing.

.. code-block:: text

   Cells 5076.7 um2, macros 11303.9 um2, core 191.700 x 159.300 um, die 194.400 x 162.000 um, utilisation 53.6%
   Blocked the monitor corridor x 117.804 to 119.820 up to y 73.800 on M5, V4 and V5
   Made 6 supply landings over the keep-out
   [FLOW-040] 35313 cells, 6545 of them registers, area 16146.0

Starting utilization is 53.6% against the specification's 53%. The grade's
netlist has 35,313 cells after synthesis, 5% more than release 1.1's at
813.8 ps (33,591), and the outline is release 1.3's, sized for release 1.0's
netlist.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Placed (ideal clocks)
     - After the tree (propagated)
   * - Setup at SS (ps)
     - -47.7
     - -27.9
   * - Setup at FF (ps)
     - 97.2
     - 90.6
   * - Hold at SS (ps)
     - 13.0
     - 25.1
   * - Hold at FF (ps)
     - -0.8
     - 12.0
   * - Cells (registers 6,545)
     - 37,834
     - 39,856
   * - Buffers
     - 1,418
     - 3,480
   * - SLVT cells
     - 13.8%
     - 13.7%
   * - Utilization
     - 56%
     - 57%

The 100 worst setup endpoints at SS after the tree, grouped by unit:

.. code-block:: text

   Worst setup endpoints at SS by unit
   unit                                         endpoints failing  worst ps  worst path starts at
   u_egress                                            89      89     -27.9  m_axis_tready
   u_engine.g_lane[*].u_lane                           10      10      -9.9  u_engine.u_pulse_fetch.coef_q[15]$_DFF_P_/QN
   u_engine.u_peak_finder.u_scan                        1       1      -2.7  u_engine.u_peak_finder.u_scan.square[2][3]$_DFF_P_/QN
   100 endpoints, 100 failing, worst -27.9 ps

The egress holds 89 of them. Each starts at the ``m_axis_tready`` port,
which has 366 ps of the period outside the block and reaches the output data
registers through the egress FIFO's read selection. The apply lanes' products
(from the pulse fetch's coefficients) and one scan comparison follow. Hold at
FF is met by 12.0 ps, the repair's margin.

The stall's enable at each clock gate that it reaches, with propagated clocks,
setup at SS and hold at FF:

.. code-block:: text

   gate	setup_SS_ps	hold_FF_ps
   u_engine.u_apply_gate.u_icg/ENA	89.2	244.7
   u_engine.u_fetch_gate.u_icg/ENA	121.7	220.7
   u_engine.u_sample_gate.u_icg/ENA	174.3	214.2
   u_engine.u_sequencer_gate.u_icg/ENA	135.0	234.6
   u_pulse_tables.u_table0.u_clock_gate.u_icg/ENA	148.5	201.9
   u_pulse_tables.u_table1.u_clock_gate.u_icg/ENA	165.9	194.3
   u_pulse_tables.u_table2.u_clock_gate.u_icg/ENA	153.0	200.9
   u_pulse_tables.u_table3.u_clock_gate.u_icg/ENA	167.9	194.9
   u_symbol_buffers.g_buffer[0].g_macro[0].u_sram.u_clock_gate.u_icg/ENA	106.7	210.9
   u_symbol_buffers.g_buffer[0].g_macro[1].u_sram.u_clock_gate.u_icg/ENA	122.3	213.9
   u_symbol_buffers.g_buffer[1].g_macro[0].u_sram.u_clock_gate.u_icg/ENA	142.6	199.5
   u_symbol_buffers.g_buffer[1].g_macro[1].u_sram.u_clock_gate.u_icg/ENA	151.8	188.5

Every gate enable has at least 89 ps of setup slack at SS and 188 ps of hold
slack at FF.

The same database was then taken on through routing, the flow's ECO stage,
GDS and hand-off (``make fast-final fast-handoff``) and signed off once
(``signoff run signoff/gannet_cfr_fast.toml``, 14 min), to see how far the
unchanged sources reach. The router left 0 violations, the flow's timer read
0.00 ps of negative slack after routing, and the abstract equalled
``views/1.3/gannet_cfr.lef``. The sign-off passed 29 checks and failed only
``record``, which had no row yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 218 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  ir           2 of 2 items passed, 836 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... synth_cells=35304 ... power_mw=49.469 period_ns=0.67817 setup_slack_ns=0.001077 hold_slack_ns=0.009246
   SIGNOFF FAIL gannet_cfr_fast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

So release 1.1's sources close at the new clock with 1.1 ps of setup slack at
SS and no margin for the flow's joint input timing, a later ECO or the chip's
wires. The grade's RTL changes are made for margin at the ports and in the
arithmetic that the report names, and for the apply parity, the stall and its
copies that the plan asks for.
