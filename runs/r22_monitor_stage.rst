r22: monitor corridor and landings, release 1.3
===============================================

The monitor stage (``make ma-final ma-handoff ma-handoff-shift``, folder
``build/monitor_access``) ran on release 1.2's final DEF with the corridor of
r21, x 117.804 to 119.820 um, y 0 to 73.8 um. It took the 135 nets of the
survey, removed from each only the routing statements that put an M5 shape or
a V4 or V5 cut into the corridor or its spacing, and let the router reconnect
what was left, with every other net held as special wiring shape for shape, except the 16 clock
nets with a non-default rule, which stayed ordinary nets and kept their wiring. The
rerouted nets were spliced into release 1.2's DEF, the corridor was blocked on
M5, V4 and V5, and every M5 strap over the keep-out got a pin shape of its
net. The final database, GDS, pictures and views were then written by release
1.2's own steps.

.. code-block:: text

   rip: 811 routing statements of 135 nets taken out of the corridor, 25884 kept
   Held 41743 nets as 795010 special shapes, rerouting 135 from what is left of their wires
   [INFO GRT-0018] Total wirelength: 0 um
   [INFO DRT-0199]   Number of violations = 7.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.     (2nd iteration)
   splice: 135 nets rerouted
   [INFO DRT-9905] check_wiring: 0 faults.
   Made 6 supply landings over the keep-out

The landings are ``VSS`` at x 109.590, 114.990 and 120.390 um and ``VDD`` at
x 109.782, 115.182 and 120.582 um, each 0.12 um wide, y 55.8 to 73.8 um. The
final DEF has six M5 straps over the keep-out, so the count agrees (review row
A3).

Results
-------

Sign-off figures come from the release 1.3 sign-off at commit 406ca53, run
with ``--record``, and release 1.2's from r19 and r20. It ended as below, with
``record`` not applicable because that run wrote the figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       12 of 12 items passed
   SIGNOFF PASS gannet_cfr_monitor_access: 31 passed; not applicable: antenna, levels, record
 The flow's timer was run with its joint input
timing on (``make ma-slack``), over the whole design and over the 135 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - Nets rerouted (goal at most 250)
     - 0
     - 135
     -
   * - Cells added, removed, moved, resized
     - 0
     - 0
     -
   * - Signal wire length
     - 361,547.6 um
     - 361,607.3 um
     - +59.7 um
   * - M5 wire length
     - 72,502.7 um
     - 72,308.4 um
     - −194.3 um
   * - M3, M4, M7 wire length
     - 67,813.0, 72,663.2, 28,301.2 um
     - 67,938.9, 72,730.2, 28,357.2 um
     - +125.9, +67.0, +56.1 um
   * - Vias
     - 409,905
     - 409,938
     - +33
   * - Setup at SS, sign-off
     - +13.381 ps
     - +13.356 ps
     - −0.025 ps
   * - Hold at FF, sign-off
     - +9.917 ps
     - +9.917 ps
     - 0
   * - Setup at SS, flow's timer, whole design
     - +10.15 ps
     - +10.09 ps
     - −0.06 ps
   * - Hold at FF, flow's timer, whole design
     - +10.03 ps
     - +10.03 ps
     - 0
   * - Setup at SS, flow's timer, worst of the 135 nets
     - +12.16 ps
     - +10.72 ps
     - −1.44 ps
   * - Hold at FF, flow's timer, worst of the 135 nets
     - +11.48 ps
     - +12.43 ps
     - +0.95 ps
   * - Stall net, setup at SS and hold at FF
     - +84.5 and +70.1 ps
     - +84.5 and +70.1 ps
     - 0
   * - Clock tree paths in the models, ``clk`` and ``pclk`` at SS
     - 186.10 to 210.24, 123.18 to 130.64 ps
     - 186.11 to 210.25, 123.20 to 130.67 ps
     - ≤ +0.03 ps
   * - Power on the workload, TT
     - 41.048 mW
     - 41.048 mW
     - +0.0004 mW
   * - Logic power (goal at most 11.99 mW)
     - 11.676 mW
     - 11.676 mW
     - +0.0004 mW
   * - Leakage (goal at most 1.2037 mW)
     - 1.190 mW
     - 1.190 mW
     - 0

The largest loss of setup on one net was 13.6 ps, on ``_23248_``, which keeps
33.8 ps. Hold moved by at most 1.8 ps on any of the nets. The corridor's
clock net, ``clknet_leaf_20__07610_``, moved the models' clock tree paths by
at most 0.03 ps.

Landing drop
------------

``make ma-landing-drop`` on the IR run of the release 1.3 sign-off found each
landing's worst point 7.6 to 7.9 ohm from the M9 pins. The script's network
fits the sign-off's own segment currents on 11,573 (``VDD``) and 12,419
(``VSS``) M5 to M7 segments to within 0.1% on each layer.

.. code-block:: text

   rail landings  R worst    added   spread    along     near anywhere      sum
   VDD         3    7.778   12.445    5.234    2.229    3.244    4.274    5.473  PASS
   VSS         3    7.860   12.576    5.306    2.161    3.814    4.433    5.975  PASS

With 1.6 mA drawn evenly along the landings, the block's share holds (5.5 and
6.0 mV against 6.3 mV). Drawn at one landing's worst point the sum is 15.7 and
16.4 mV (``--draw point`` fails), and shared by the three worst points it is
8.5 and 9.1 mV. The integration notes therefore ask for the current along the
landings, and for at most 0.3 mA at a single point.

Checks
------

.. code-block:: text

   PASS  corridor  0 M5 shapes or V4/V5 cuts of 0 nets within 0.024 um (0.072 um for wide M5) of the corridor
   PASS  corridor_open  0 M5/V4/V5 obstructions over the corridor
   PASS  landings  6 supply pin shapes on M5 over the keep-out for 6 straps crossing it
   PASS  landing_access  6 landings as in the layout, clear of M5 obstruction by 0.072 um, each with a V4 site
   PASS  same_as_reference  1568 lines as the reference's apart from the M5 obstruction and supply M5 ports
   ndr_spacing: 0 pairs of a rerouted net and a ruled net under the rule's spacing

``monitor/check_access.py`` failed, as it must, on copies of these outputs
with one bad input each, planted by the scripts of ``monitor/faults`` and by
hand:

.. code-block:: text

   wire of _01246_ at x 118.812 um, y 30 to 31 um:
   FAIL  corridor  1 M5 shapes or V4/V5 cuts of 1 nets within 0.024 um (0.072 um for wide M5) of the corridor: _01246_
   M5 obstruction over the landing 120.582 to 120.702 um:
   FAIL  landing_access  VDD (120.582 55.8 120.702 73.8) has M5 obstruction within 0.072 um
   clk pin moved 0.048 um in the abstract:
   FAIL  same_as_reference  compared line 18 differs: 'RECT  0.048 43.152 0.084 43.176 ;' against the reference's 'RECT  0 43.152 0.084 43.176 ;'

It also failed on release 1.2's own DEF and abstract (``corridor``,
``landings``, ``landing_access``, ``corridor_open``), and passed a wire
exactly at the corridor's spacing but failed it 1 nm closer, on inputs built
from release 1.2's layout before the stage had run.
``monitor/landing_drop.py`` stopped with an error on an IR folder without
``VSS.voltage.csv``, on a DEF whose straps miss the keep-out and on an
unreadable ``SPECIALNETS`` line.

The own checks passed on the layout: floorplan (utilisation 56.3%, SLVT share
2.6%, chains hold all 6,545 scan flops), scan shift 8 of 8, unknown outputs 4
of 4, stall net as in the table, and the model check with 4,500 of 4,500
comparisons, the largest difference 4.4 ps at FF.

What failed on the way
----------------------

- A first reroute in a scratch session, before the configuration was
  committed, took the corridor's blockage as wide metal and left three M5
  spacing markers against it after five rounds. With an effective width of
  0.024 um the router closed.
- Rerouting the 135 nets whole (every wire destroyed, then global and detailed
  route) moved long M6 and M7 runs onto M4: ``_24440_`` went from 63.9 um on
  M6 to 68.5 um on M4, and setup on the flow's timer fell to −5.04 ps. With
  the layout's slack loaded, the global router kept more on the upper layers
  and reached +0.74 ps, still 9 ps under release 1.2. Taking out only the
  corridor's statements, as the plan describes, kept every other segment and
  gave +10.10 ps.
- The abstract writer put ``VDD`` and ``VSS`` first once they had M5 shapes,
  which the access check's ``same_as_reference`` refused.
  ``monitor/abstract.py`` now puts them back after the signal pins.
- The first whole sign-off of release 1.3 (commit 43ffa7e's layout) failed
  ``routing`` with 63 M5 spacing markers between block wires 0.036 um beside
  the corridor and its blockage. The checker reads the blockage as wide metal
  and ignores the effective width that the router honoured. The blockage now
  stands one M5 pitch inside the corridor's sides and top, without an
  effective width, so both keep the block's wires 0.024 um from the corridor.
  The routing and the views came out the same. It also failed ``record``,
  because ``runs/signoff.csv`` had no row for the new configuration yet.
- The sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing only, so ``monitor/ndr_spacing.py`` measured the rerouted nets
  against the 16 clock nets' double spacing. On that layout ``_22366_`` passed
  ``clknet_0_pclk`` at 0.024 um on M5 and 0.032 um on M6, against 0.048 and
  0.064 um, because the rerouting session had held the clock nets as special
  wiring, which keeps no rule. The clock nets with a rule now stay ordinary
  nets in that session. The router left their wiring as it was, which
  ``monitor/splice.py`` now checks, and no rerouted net comes closer than their
  rule. The 135 nets' routing changed slightly, so the timing models were
  written again, and the figures above are from the layout after this fix.
- The landing drop fails with the current at one point (above).

What was not checked: the timing models carry no coupling to the chip's wires
in the corridor. The drop figures rest on the SRAMs' typical power and on
the sign-off's IR run at 0.7 V, so they are estimates.
