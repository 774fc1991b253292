r07: stall net and the peak-list-limit symbol
=============================================

The stall register (``u_engine.u_peak_finder.u_queue.stall``) feeds the enables
of the engine's clock gates and, through an AND with each request, the enables
of the engine's buffer and table SRAM clock gates. ``make stall-report`` times
the paths that start at it on the routed design of r08 with its extracted
parasitics, one corner per session. The layout of r04 gave 152.7 ps and
15.2 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Buffer depth
     - Loads
   * - SS
     - 162.5
     - 45.3
     - 3
     - 17
   * - FF
     - 455.1
     - 17.5
     - 3
     - 17

So one stall register serves without replicas. The SRAM pins are timed by
typical-only views, so these figures are estimates.

The workload run of the bench (``+case=workload +gap=39``) sends one symbol at
the peak-list limit with W = 4 at the nominal rate, 32 peaks accepted in every
one of its four iterations and 132 dropped. It took 68,007 cycles including 265
stall cycles, against the limit of 70,000; the latency from its first input beat
to its first output beat was 170,246 cycles against 176,648.
