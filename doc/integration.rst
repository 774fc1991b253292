Gannet-CFR integration notes
============================

Gannet-CFR is delivered as one flat hard macro, ``gannet_cfr``, for the ASAP7
kit. This note tells you what you need to place, power, clock and time it in
the chip. The function and the registers are given in the specification and
the interface document.

Hand-off views
--------------

``make final handoff`` builds every view from the repository and the installed
tools. The views land in ``build/gannet_cfr/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gannet_cfr.lef``
     - Abstract with the signal pins, obstructions on M1 to M9 and the
       supply pins on M9
   * - ``gannet_cfr_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, each written in a session with its corner alone, from
       constraints without port drivers
   * - ``gannet_cfr.v``
     - Final netlist, with the scan chains
   * - ``gannet_cfr_SS.spef`` and the other corners
     - Extracted parasitics; ASAP7 has one set of RC rules, so the files agree
   * - ``gannet_cfr.sdc``
     - Functional constraints of the block
   * - ``build/gannet_cfr/final/gannet_cfr.gds``
     - Layout, streamed with the platform's layer map and the cells kept as
       instances

The SRAM macros have typical-only timing views, so the block's timing models
are estimates on every path that passes an SRAM pin.

Outline, pins and keep-out
--------------------------

The block is 194.4 × 162.0 µm. The ingress stream, the frame-timer inputs,
``clk`` and ``rst_n`` are on the west edge. The egress stream is on the east
edge in the same bit order and at the same heights as the ingress, so that
blocks can be chained. The APB port, ``pclk``, ``presetn`` and the test ports
are on the south edge.

The 18 × 18 µm area centred at 60% of the width and 40% of the height, x 107.6
to 125.6 µm and y 55.8 to 73.8 µm, is kept free for the chip's process and
voltage monitor. It holds no cell and no M1 to M4 metal of the block. The
block's M5 to M9 metal crosses it, so the monitor must route on M1 to M4 only.

Power
-----

The supply pins are on M9. Feed them from the chip's M9 straps or bumps over
the whole block. The block's share of the 2% static-drop limit is 1%, 6.3 mV
per rail, and the other 1% is left to the chip's grid up to the block's pins.
The drop inside the block is 4.5 mV, 0.64% of the supply, on the workload. The
block draws 41.5 mW on the workload at 1228.8 MHz, 29.4 mW of it in the SRAMs
at the specification's figures of 3 mW per 256x128 macro and 0.5 mW for the
32x46, so the power and drop figures are estimates.

Clocks and resets
-----------------

``clk`` arrives at the block's registers 225 ps after the pin at SS and 132 ps
at FF, with 14 ps of skew. ``pclk`` arrives after 135 ps at SS. Balance the
chip's tree to these latencies. The two clocks are asynchronous.

``rst_n`` and ``presetn`` are asynchronous at the pins and are synchronised
inside, so they need no timing from the chip. Hold ``rst_n`` low for at least
four ``clk`` cycles and ``presetn`` for at least four ``pclk`` cycles, with both
clocks running, because every register resets synchronously.

Test
----

The scan chains are stitched by location. Chains 0 to 6 hold 920 ``clk``
flops each and chain 7 the 94 ``pclk`` flops. Every chain inverts at each flop,
since the scan flops have only an inverted output. In shift mode hold
``test_mode`` and ``scan_en`` at 1 and run both clocks at 10 ns. ``test_mode``
holds the synchronised resets inactive and ``scan_en`` opens every clock gate.
In functional mode hold both at 0.

Timing budgets
--------------

The port budgets are those of the specification's limits: 366 ps of input delay
on the ingress, frame-timer and ``m_axis_tready`` inputs, 326 ps of output delay
on the egress outputs and ``s_axis_tready``, and 5 ns on APB, each counted from
the mean clock arrival at the block's registers. ``s_axis_tready`` comes from a
register, with no path from ``m_axis_tready``, so chained blocks close their
handshakes within one cycle each.
