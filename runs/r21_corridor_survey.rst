r21: monitor corridor survey
============================

The survey ran on release 1.2's final DEF, rebuilt at commit 3cb74e8 with the
same layout as release 1.2 (the DEF equals that of r20 byte for byte), by
``make ma-survey``. ``monitor/corridor.py`` places a corridor of 42 M5 pitches
(2.016 um, 41 usable tracks) at every M5 track position between two strap
pairs over the keep-out, from y 0 to the keep-out's top at 73.8 um, and lists
the nets with an M5 shape, or a V4 or V5 cut, in the corridor or within the
layer's spacing (0.024 um) of its edges. The corridor's edges keep the wide-metal
spacing (0.072 um) from the straps, so the monitor's wires beside them are
legal. ``monitor/net_slack.tcl`` gives each such net its worst slack on the
flow's timer with the sign-off's input timing, in both modes, setup at SS and
hold at FF, and a clock net the worst slack of the registers it clocks.

The keep-out spans x 107.64 to 125.64 um. The M5 strap pairs over it stand at
109.59 to 109.902, 114.99 to 115.302 and 120.39 to 120.702 um, so three gaps
hold a corridor. The west part of the keep-out (107.64 to 109.59 um) is too
narrow.

.. code-block:: text

   gap (um)          positions  nets (min-max)  clock nets (min-max)  setup SS (ps)  hold FF (ps)
   109.902-114.990          62    161-193               1-6                    10.3          11.1
   115.302-120.390          62    131-190               1-9                    10.3          11.5
   120.702-125.790          60    166-198               3-11                   10.2          10.5

Every net that crosses a corridor position has a V4 or V5 cut in it, because
the block's M5 runs are short vertical jogs between M4 and M6 there. The
positions were ranked by their clock nets first, since a rerouted clock net
moves the arrival at every register below it, then by their nets, then by the
nets within 25 ps of setup or 20 ps of hold.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Nets
     - Clock nets
     - Nets close to a limit
     - Worst setup SS (ps)
     - Worst hold FF (ps)
   * - 117.564 to 119.580 (fewest nets)
     - 131
     - 3
     - 36
     - 12.2
     - 11.5
   * - 117.708 to 119.724
     - 134
     - 2
     - 35
     - 12.2
     - 11.5
   * - **117.804 to 119.820 (chosen)**
     - 135
     - 1
     - 35
     - 12.2
     - 11.5
   * - 111.756 to 113.772 (best in the west gap)
     - 171
     - 1
     - 40
     - 12.2
     - 12.3

The chosen corridor runs from x 117.804 to 119.820 um. It has four nets more
than the fewest, two clock nets fewer, and one net fewer close to a limit. Its
clock net is the leaf ``clknet_leaf_20__07610_``, and its most critical nets
(12.2 ps of setup) are ``_24440_`` and ``net5606`` on one path. The corridor
lies 2.5 um east of the VDD strap that ends at 115.302 um, 0.57 um west of the
VSS strap at 120.39 um, and 30 um east of the last south-edge pin (x 87.2 um).

The goal on rerouted nets was set from this survey before the stage's first run
on the release build: the 135 nets, plus 115 nets whose M4 or M6 wire shares a
track with one of their V4 or V5 cuts within half the corridor's width and the
wide-metal spacing of its edges (``monitor/corridor.py nets --displaceable``),
which a moved via stack could meet. The limit is 250.

``make ma-survey`` fails when the survey's choice differs from the corridor
that the stage uses (``MA_CORRIDOR`` in ``monitor/monitor.mk``). It was seen to
fail with 117.756 given for 117.804 (``the survey chooses x0 117.804, the stage
uses 117.756``) and without one of the four slack tables.

What was not checked: slack was taken from the flow's timer, which reads up to
3.6 ps optimistic against the sign-off's on release 1.2 (r19), and it rests on
the typical-only SRAM views, so the SRAM paths' slacks are estimates.
