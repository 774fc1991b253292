r02: first placement of the real netlist
========================================

The flow ran from synthesis to detailed placement (``make place``) with the
floorplan of the specification: die 194.2 x 162.3 µm, keep-out at x 107.5 to
125.5 and y 55.9 to 73.9 µm, eight 256x128 macros and the peak list placed by
query, 6,534 scan flops in eight chains.

Cause
-----

The first placed report showed WNS −98 ps and TNS −73 ns, all on paths from the
``scan_en`` port to the scan-enable pins of the flops::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_egress.store[433]$_DFFE_PP_
             -98.16   slack (VIOLATED)

The functional constraints gave ``scan_en`` the 366 ps budget of the stream
inputs, although the block never shifts while it runs. The functional mode now
holds ``scan_en`` at 0 by case analysis, as it holds ``test_mode``, and the shift
mode times the chains at 10 ns. Hold on the chains is repaired in the shift
mode after the clock tree.

A second fault of the first attempt was in the macro queries, which did not
match the wrappers' generated instance names, and is fixed in the settings.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ps)
     - −98.2
     - −8.2
   * - TNS (ps)
     - −73,375
     - −45.7
   * - Worst hold, ideal clocks (ps)
     - −5.6
     - −3.6
   * - Utilisation
     - 55.5%
     - 55.3%
   * - SLVT share
     -
     - 8.4%

The remaining paths are the apply lanes' product registers and the egress output
register, within 1% of the period. No timing repair runs before the clock tree
yet. The early sign-off run on this layout passed lock, placement (taps),
constrained and sdc; two set_max_delay lines on the APB outputs matched no path,
since ``prdata`` is a pclk register, and were removed.

Not run: clock tree, routing, hold at FF.
