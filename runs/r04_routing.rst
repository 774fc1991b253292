r04: clock tree and routing
===========================

The flow ran from the placed design through the clock tree, global and detailed
routing, fill, the ECO stage and the final views (``make final handoff``,
2 minutes 29 seconds on 8 threads). Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Other
   * - detailed placement
     - 0 / 0 (−8.2 / −45.7 before setup repair)
     - +19.1, ideal clocks
     - 16,927 µm², 55%
   * - clock tree
     - 0 / 0
     - −23.9, then +12.0 after 1,449 hold buffers
     - clk latency 234.9 to 250.0 ps, skew 15.1 ps, slew 37.9 ps
   * - global route
     - 0 / 0
     - −0.2, then +12.0 after 711 buffers
     - overflow 0, usage 11.7%, 404,191 µm
   * - detailed route, extracted
     - 0 / 0
     - +11.0
     - 1,147 router markers
   * - ECO, extracted
     - setup slack +26.8
     - +11.0
     - no repair needed

Clock tree
----------

The first tree took the SRAM clock pins off before the build and hung them back
on the register tree afterwards. Each SRAM sits behind its own clock gate, which
the builder then placed as a leaf with no sinks, and the SRAM clocks arrived at
345 ps against about 230 ps at the registers; hold repair at FF needed 3,278
buffers. The kept tree leaves the SRAM pins on their gated nets, so the builder
balances them as gated branches about 20 ps after the register leaves, and hold
repair needed about 1,400 buffers.

Routing
-------

Global routing on M2 to M7 ended with no overflow. The first detailed route
stopped because 567 SRAM pins lay half a track off the M4 rows; the floorplan now
moves each SRAM onto the tracks. The detailed route then left 1,147 markers,
1,131 of them on the pin edges of the turned pulse tables 2 and 3 (record r06).

The first sign-off of electrical rules found 93 ports that met logic with no
buffer between; placement now buffers every port (100 input and 76 output
buffers), and the electrical check passes.

Final figures: 38,031 cells without taps and fill, 11.0% SLVT, 17,166 µm² of
cells and macros, 56% utilisation.
