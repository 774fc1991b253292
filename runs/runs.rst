Runs
====

Each row is one run of the flow or of the sign-off command. Figures are at the
SS corner unless noted. The SRAM views are typical only, so every timing figure
that involves an SRAM pin is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 9 10 9 9 8 10 9

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
     - Cells
   * - r01
     - 1cba1ba
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 15,965
     - 33,772
   * - r02
     - bcd4484
     - detailed placement
     - −8.2
     - −45.7
     - −3.6
     -
     -
     - 16,898
     - 35,764
   * - r03
     - 5b779e4
     - sign-off on sources
     -
     -
     -
     -
     -
     -
     -

Records
-------

- ``r01_first_synthesis.rst``: cell count at the first synthesis and the lane count.
- ``r02_first_placement.rst``: the scan enable budget and placed timing.
- ``r03_function_signoff.rst``: bench, coverage and mutants on the RTL.
