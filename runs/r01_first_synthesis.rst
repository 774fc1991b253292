r01: first synthesis
====================

The whole RTL was synthesized at the SS corner with the functional constraints
(``make synth``). The cell count decides the lane count, which is the only
sizing parameter.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with macros (µm²)
     - Timing estimate
   * - 4
     - 33,772
     - 6,534
     - 15,965
     - met, 0 ps spare
   * - 2
     - 25,586
     - 5,313
     - 14,781
     - met, 2 ps spare

The plan calls for about 35,500 synthesized cells, so four lanes come nearest and
stay the default. Standard cells take about 4,660 µm², close to the planned
4,600 µm², and the floorplan sizes the die from this figure. Registers are about
50% above the plan's 4,300, mostly scan pipeline copies of the samples and the
sample squares, which the scan's one-cycle window loop needs.

Not checked here: placed timing and the scan flop area, which come in r02.
