Gannet-CFR integration notes
============================

Gannet-CFR is delivered as one flat hard macro, ``gannet_cfr``, for the ASAP7
kit. It is 194.4 × 162.0 µm, with eight 256x128 SRAM macros in a row along the
north edge and the 32x46 peak list at the centre. This note gives what you
need to place, power, clock, time and test it in the chip. The function and
the registers are given in the specification and the interface
specification. Every measured figure here comes from the routed layout of run
r11 (commit ae4961d), which passed the whole sign-off, except those of the
shift-mode timing models and the model check, which come from run r15 on the
release 1.0 layout, and those of releases 1.1, 1.2 and 1.3 below, which come
from runs r16, r19 and r22, and those of releases 2.0 and 2.1, which come from
runs r28 and r34.

Release 2.1
-----------

Release 2.1 is release 2.0 with a smaller netlist. For the chip nothing
changes but the views: the clock, the port budgets, the function, every cycle
figure, the outline, the pins, the keep-out, the corridor and the landings are
release 2.0's, and ``views/2.1/gannet_cfr.lef`` equals
``views/1.3/gannet_cfr.lef`` line for line. Replace release 1.3 or 2.0 by it
without any change to the floorplan, the routing or the supply.

- Take the timing models and constraints from ``views/2.1``. They were
  written as release 2.0's were, one corner a session, and the model check
  compared 4,500 of their arcs with the routed block, none beyond its bound
  (largest 4.2 ps). The netlist and parasitics are not committed: ``make
  area-handoff`` rebuilds them in ``build/fast_area/handoff``, and ``make
  area-check-view-sums`` compares them with the SHA-256 sums in
  ``views/2.1/gannet_cfr.sha256``.
- The clock tree paths that the models give at SS, 0 ps slew, are ``clk``
  154.79 to 188.01 ps (release 2.0: 163.31 to 201.12 ps) and ``pclk`` 111.81
  to 119.48 ps (109.49 to 115.23 ps). Balance the chip's tree to
  ``views/2.1``.
- Inside the block, setup keeps +28.5 ps of slack at SS and hold +10.1 ps at
  FF on the sign-off timer, and +22.4 ps and +10.6 ps on the layout flow's
  timer with joint input timing.
- The block draws 52.62 mW at the typical corner on the workload, against
  56.69 mW for release 2.0, with the same scaled macro power. Without the
  SRAMs, counted once at the specification's figure, the logic draws
  17.75 mW against 21.82 mW. For eight blocks that is 32.6 mW less. These are
  estimates, since the SRAMs have typical views only.
- Its own static drop is 4.4 mV on each rail (release 2.0: 4.8 mV on ``VDD``
  and 5.0 mV on ``VSS``). With the monitor's 1.6 mA a rail drawn evenly along
  the landings the block's share is 5.2 mV on ``VDD`` and 5.3 mV on ``VSS``
  against 6.3 mV, so the allowance of release 1.3 holds with more margin. A
  single tap stays limited to 0.3 mA.
- The scan chains keep their ports and clocks: seven chains of 977 or 978
  flops on ``clk`` and one of 94 on ``pclk``, so patterns made for release 2.0
  do not fit.

Release 2.1 is commit 0af29f5. Its RTL is the grade's with ``area/rtl.patch``:
the apply lanes take their coefficients as radix-4 digits and add their
products in carry-save rows, the scan sums its squares from the squaring rows
of each half, and the scan's delay stage stands after its window. It
synthesizes at high effort with its own script, and it is laid out by the
grade's rules with its own settings file (``area/``), so releases 1.0 to 2.0
rebuild byte for byte. Its starting utilization is 53.7% against the
specification's 53%, after three attempts (``runs/r31_area_lanes.rst`` to
``runs/r33_area_delay.rst``), and the miss stands in ``signoff/pending``. Its
figures come from its layout run (``runs/r34_area_release_layout.rst``) and
its release runs (``runs/r37_release_2_1.rst``, ``runs/r38_release_side_by_side.rst``).

Release 2.0
-----------

Release 2.0 is the speed grade of the block, with ``clk`` at 1474.56 MHz
(678.168 ps), for a front end that runs at that clock. It is a new layout
from synthesis, but it is a drop-in for release 1.3: the abstract
(``views/2.0/gannet_cfr.lef``) equals ``views/1.3/gannet_cfr.lef`` line for
line, so the outline, every pin, the keep-out, the monitor corridor and the
supply landings are where release 1.3 has them. For the chip, the changes are
these:

- Supply ``clk`` at 1474.56 MHz, with the uncertainty and the port budgets of
  release 1.3 in picoseconds (366 ps in, 326 ps out on the streams, 5 ns on
  APB). ``pclk`` and scan shift stay 100 MHz. Nothing else of the chip's
  floorplan, routing or supply changes.
- The function and the registers are release 1.1's, so software and the
  stream interfaces are unchanged. The engine's pipeline is longer, which
  changes no cycle figure that the interface specification gives; a symbol at
  the peak-list limit took 67,974 cycles in the bench, against 68,007 in
  release 1.1.
- The clock tree paths that the models give at SS, rise, 0 ps slew, are
  ``clk`` 163.31 to 201.12 ps (release 1.3: 186.11 to 210.25 ps) and ``pclk``
  109.49 to 115.23 ps (123.20 to 130.67 ps). Balance the chip's tree to
  ``views/2.0``, not to release 1.3's models.
- ``views/2.0`` holds the abstract, the timing models of both modes for SS, TT
  and FF (``shift/`` for the shift mode) and the constraints of both modes as
  the block was signed off. The netlist and parasitics are not committed:
  ``make fast-handoff`` rebuilds them in ``build/fast/handoff``, and ``make
  fast-check-view-sums`` compares them with the SHA-256 sums in
  ``views/2.0/gannet_cfr.sha256``. The kit has one set of extraction rules,
  so the three corners' parasitics are one file. The models were written from the grade's constraints at 678.168 ps, without the
  port drivers, one corner a session, and the model check compared 4,500 of
  their arcs with the routed block, none beyond its bound (largest 4.3 ps).
- Inside the block, setup keeps +27.0 ps of slack at SS and hold +9.1 ps at FF on
  the sign-off timer (r28).
- The block draws 56.69 mW at the typical corner on the workload (release
  1.3: 41.05 mW), with the specification's macro power scaled by 1.2 (3.6 mW
  for each 256x128 macro, 0.6 mW for the 32x46). This is an estimate, since
  the SRAMs have typical views only. Its own static drop is 4.8 mV on ``VDD`` and 5.0 mV on ``VSS``. Two
  M5 strap pairs were added inside the block, at x 90.0 and 106.95 um, away
  from the keep-out and the corridor, and the M9 pins did not change.
- The monitor keeps release 1.3's allowance of 1.6 mA a rail, drawn evenly
  along the landings, and the block's 6.3 mV share then holds with 6.2 mV on
  ``VDD`` and 6.0 mV on ``VSS`` (``make fast-landing-drop``). A single tap
  stays limited to 0.3 mA.

Release 2.0 is commit 63ff1e8. Its RTL is release 1.1's patched sources with
the grade's patch (``fast/rtl.patch``), which adds stages behind the stream
ports and in the apply lanes, scan, excess and sequencer, keeps the apply
latency odd (L = 5), and gives the stall four kept copies. The layout is new
from synthesis, built by release 1.0's flow with the grade's settings
(``fast/``), which block the corridor from the floorplan on, find the landings
by query, copy the engine's clock gates for each group of up to 16 registers
before the tree, and add the two M5 strap pairs. Its starting utilization is
56.7% against the specification's 53% (``signoff/pending``). Its release run
is ``runs/r29_release_2_0.rst``, and ``runs/r24_grade_baseline.rst`` to
``runs/r28_grade_release_layout.rst`` record the runs that decided the grade.

Release 1.3
-----------

Release 1.3 is release 1.2's routed layout with access for the chip's process
and voltage monitor: an M5 routing corridor from the keep-out to the south
edge, and supply landings over the keep-out. It is a metal-only change. No cell
was added, removed, moved, resized or swapped, only the 135 nets that crossed
the corridor were rerouted, and the function, the pins and the clock trees are
release 1.2's. For the chip, the changes are these:

- The corridor spans x 117.804 to 119.820 um on M5 and runs from y 0 to the
  keep-out's top at y 73.8 um. It holds 41 M5 tracks, at x 117.852 to
  119.772 um on the 0.048 um pitch. Route the monitor's signals only on M5
  inside it, down through V4 to the monitor's M4 inside the keep-out and out
  across the south edge, which has no block pin east of x 87.2 um. Keep M5's
  spacing (0.024 um) from the corridor's edges.
- The landings are six added shapes of the supply pins on M5, each a strap of
  the block's grid over the keep-out's full height (y 55.8 to 73.8 um): ``VSS``
  at x 109.590 to 109.710, 114.990 to 115.110 and 120.390 to 120.510 um, and
  ``VDD`` at x 109.782 to 109.902, 115.182 to 115.302 and 120.582 to
  120.702 um. Reach them through V4 from the monitor's own M4. Nothing of the
  block lies under them, because the keep-out has no block metal on M1 to M4.
- The monitor may draw 1 mW, 1.6 mA on each rail, at the landings. Spread its
  current evenly along every landing of the rail, with V4 cuts over their
  whole length (as M4 supply rails that cross each landing give). Drawn at a
  single point, it must stay under 0.3 mA, or the block's 6.3 mV share of the
  drop is exceeded (the specification, section Monitor access, gives the
  derivation).
- The abstract (``views/1.3/gannet_cfr.lef``) obstructs M5 everywhere but the
  corridor and the landings, each landing with 0.072 um around it. The M1 to
  M4 obstructions still leave the keep-out open. The signal pins, the M9
  supply pins and the outline equal release 1.2's, so the chip's routing to the
  block does not change.
- Inside the block, setup keeps 13.4 ps of slack at SS and hold 9.9 ps at FF,
  as in release 1.2 (r22). The clock tree paths that the models give moved by
  at most 0.03 ps: ``clk`` 186.11 to 210.25 ps and ``pclk`` 123.20 to
  130.67 ps at SS, rise, 0 ps slew.
- The timing models (``views/1.3``, ``views/1.3/shift``) were written from the
  rerouted layout. They carry no coupling to the chip's wires in the corridor,
  which the block's extraction cannot see. Leave margin for it on the block's
  nets that run beside the corridor.

Release 1.2
-----------

Release 1.2 is release 1.1's routed layout with lower leakage. Standard cells
outside the clock trees were swapped to a higher-threshold flavour of the same
footprint where their slack allowed (SLVT to LVT, LVT or SLVT to RVT), so no
cell, pin or wire moved and the function is release 1.1's. For the chip, the
changes are these:

- The abstract is unchanged. ``views/1.2/gannet_cfr.lef`` equals
  ``views/1.1/gannet_cfr.lef`` byte for byte. The block now holds RVT cells,
  whose implant layers (RVTN, RVTP) the abstract leaves out, as it can: outside
  the monitor keep-out M1 to M4 are obstructed, and the keep-out holds no RVT
  cell.
- The timing models are new (``views/1.2``, ``views/1.2/shift``). Internal paths
  are slower, but every arc at a port stays within the port budgets, and
  setup at SS keeps 13.4 ps of slack inside the block (r19). The clock
  insertion delay moved by at most 0.3 ps, because no clock buffer or gate
  was swapped and only the registers' clock pins changed: ``clk`` 186.1 to
  210.2 ps and ``pclk`` 123.2 to 130.6 ps at SS, rise, 0 ps slew, against
  186.3 to 210.4 ps and 123.5 to 130.8 ps in release 1.1.
- The shift-mode constraints now budget ``scan_in[7]`` and ``scan_out[7]``
  against ``pclk``, the clock of chain 7 (``constraints/gannet_cfr_shift_1_2.sdc``).
  The shift models of release 1.2 give their arcs against ``pclk``. Release
  1.0 and 1.1 keep their constraints, in which these two ports are budgeted
  against ``clk``.
- Power and leakage are below. Chains, pins and the cell count are unchanged.

.. list-table:: Power of releases 1.1 and 1.2 at TT on the workload (estimates)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - 1.1 (mW)
     - 1.2 (mW)
     - Change
   * - Total
     - 41.462
     - 41.048
     - −1.0%
   * - Internal
     - 11.930
     - 11.627
     - −2.5%
   * - Switching
     - 3.785
     - 3.731
     - −1.4%
   * - Leakage, all
     - 1.247
     - 1.190
     - −4.6%
   * - Leakage, standard cells
     - 0.087
     - 0.029
     - −66%
   * - Clock
     - 2.814
     - 2.788
     - −0.9%
   * - Sequential
     - 7.053
     - 6.835
     - −3.1%
   * - Combinational
     - 2.222
     - 2.052
     - −7.6%
   * - Macros
     - 29.372
     - 29.372
     - 0
   * - Logic, total less macros
     - 12.090
     - 11.676
     - −3.4%

For the chip's thermal budget, the leakage at SS (0.63 V, 100 C) is 0.225 mW
for the standard cells of release 1.2, against 0.606 mW in release 1.1, from
the layout flow's timer without the 157 tie cells. The SRAMs add 1.160 mW at
every corner, from their typical view only, so the block's leakage at SS is
about 1.39 mW, an estimate.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with a functional ECO that adds the
``LAST_SYMBOL`` register at 0x038 (interface specification, Registers and
Symbol statistics). For the chip, the changes are these:

- The abstract is unchanged. ``views/1.1/gannet_cfr.lef`` equals
  ``views/gannet_cfr.lef`` byte for byte, so no pin, obstruction or supply
  pin moved, and a floorplan made for release 1.0 holds.
- The timing models are new: ``views/1.1/gannet_cfr_SS.lib``, ``_TT.lib`` and
  ``_FF.lib`` for ``func`` and ``views/1.1/shift/`` for ``shift``. The ECO
  touched no path to or from a port. The clock insertion delay of ``clk`` to
  the registers at SS and a 0 ps slew is 186.3 to 210.5 ps, against 186.3 to
  208.9 ps in release 1.0, because the new registers load leaf nets of the
  status clock gate. Use the 1.1 models with the 1.1 layout.
- Chain 6 holds 931 flops instead of 920, because the eleven new registers
  joined it next to the engine's statistics registers. It now has an odd
  number of flops, so ``scan_out[6]`` gives the complement of ``scan_in[6]``
  931 cycles later. Chains 0 to 5 and 7 are unchanged. Regenerate the test
  patterns for chain 6.
- Power, IR drop and the cell count change by less than the rounding of the
  figures in this note (run r16).


Modes
-----

The block has two modes, set by two static inputs on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and behaviour
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1228.8 MHz (813.802 ps) and ``pclk`` at 100 MHz,
       asynchronous to each other. The resets act as described below.
       ``pclk``, or both clocks together, may stop while no APB transfer is
       up.
   * - ``shift``
     - 1
     - 1
     - Both clocks at 100 MHz or slower. Every register shifts along its
       scan chain, every clock gate is open and both resets are held inactive.

Both inputs are constants in the constraints of both modes, so the sign-off
does not time them. The shift-mode timing models give their setup and hold
for the chip's own checks. Change them only while both clocks are stopped. To
enter ``func``, hold both at 0 and apply the reset sequence below. To enter
``shift``, stop the clocks, set both to 1 and clock the chains.

Hand-off views
--------------

``make final handoff`` builds every view from the repository and the installed
tools. The views land in ``build/gannet_cfr/handoff``, except the layout. The
abstract and the three timing models are also committed in ``views/``, and
the sign-off fails when they differ from the ones just built. ``make
handoff-shift`` then adds the timing models of ``shift`` in
``build/gannet_cfr/handoff/shift``. They are not in ``views/``, and the
sign-off does not compare them.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - File
     - Content
     - Estimates
   * - ``gannet_cfr.lef``
     - Abstract, with the signal pins on M4 (west and east) and M5 (south),
       the supply pins on M9 and obstructions on M5 to M9 over the whole
       outline. On M1 to M4 and the Vt layers the obstructions leave the
       monitor keep-out open.
     - none
   * - ``gannet_cfr_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of ``func``, each timed at its corner alone with 5% OCV
       and without port drivers. Each carries the clock insertion delay as
       minimum and maximum clock tree paths.
     - every arc and check whose path passes an SRAM pin
   * - ``gannet_cfr.v``
     - Final netlist with the scan chains, without fill and tap cells
     - none
   * - ``gannet_cfr_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics. ASAP7 has one set of RC rules, so the three files
       hold the same values.
     - none
   * - ``gannet_cfr_func.sdc``, ``gannet_cfr_shift.sdc``
     - Constraints of each mode as the block was signed off, with the port
       budgets resolved to register clock pins inside the block
     - none
   * - ``gannet_cfr_model.sdc``
     - The ``func`` constraints without port drivers, from which the timing
       models were made
     - none
   * - ``shift/gannet_cfr_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of ``shift``, written like those of ``func``
     - every arc and check whose path passes an SRAM pin
   * - ``shift/gannet_cfr_model.sdc``
     - The ``shift`` constraints without port drivers and with ``scan_en``
       and ``test_mode`` left free, from which the shift models were made
     - none
   * - ``build/gannet_cfr/final/gannet_cfr.gds``
     - Layout, streamed with the platform's layer map and the standard cells
       placed as instances. The SRAM macros have no layout in the kit and
       appear as their LEF view.
     - none

The SRAM timing views are typical only and are derated by 10% at every corner.
Every timing figure on a path through an SRAM pin is therefore an estimate, in
the models and in the sign-off reports. The power and IR-drop figures below
rest on the specification's SRAM power and are estimates too.

In r11 the worst setup slack was +41.7 ps at SS in ``func``, and the worst
hold slack +9.8 ps at FF in both modes. Neither worst path passes an SRAM pin.

Outline and pins
----------------

The block is 194.4 × 162.0 µm with its origin at the south-west corner. The
ingress stream, the frame-timer inputs, ``clk`` and ``rst_n`` are on the west
edge. The egress stream is on the east edge in the same bit order and at the
same heights as the ingress, so that blocks can be chained. The APB port,
``pclk``, ``presetn``, ``test_mode``, ``scan_en`` and the scan ports are on
the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 45
     - ``s_axis_*``, ``sym_strobe``, ``sym_num``, ``clk``, ``rst_n``
   * - East
     - M4
     - 34
     - ``m_axis_*``
   * - South
     - M5
     - 105
     - APB with ``pclk`` and ``presetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

Monitor keep-out
----------------

The area for the chip's process and voltage monitor is 18 × 18 µm, centred at
60% of the width and 40% of the height. It spans x 107.64 to 125.64 µm and
y 55.8 to 73.8 µm. The block places no cell and no M1 to M4 metal in it. The
table counts the wire segments and straps of the final DEF of r11 (commit
ae4961d) whose shape, at its own width, overlaps the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Signal wires
     - Supply straps
   * - M1 to M4
     - none
     - none
   * - M5
     - 181 segments of 74 nets
     - 6
   * - M6
     - 192 segments of 148 nets
     - 8
   * - M7
     - 52 segments of 44 nets
     - 4
   * - M8
     - none
     - 2
   * - M9
     - none
     - 2 (supply pins)

The vias over the keep-out are V5 and V6 on signal nets and V5 to V8 in the
supply stacks. No V1 to V4 via lies in it.

The monitor must therefore use M1 to M4 only, inside the keep-out. The
abstract leaves the keep-out open on M1 to M4 and on the Vt layers and
obstructs M5 to M9 over it. The block's cells and M1 to M4 wiring surround the
keep-out, and the block reserves no tracks above it, so every connection of
the monitor that leaves the keep-out needs a routing change in the block. Releases 1.0 to 1.2 are like this.
Release 1.3 makes that change, with an M5 corridor to the south edge and
supply landings over the keep-out (see Release 1.3 above).

Power
-----

The supply pins are nine ``VDD`` and nine ``VSS`` straps on M9, each 1.6 µm
wide at a pitch of 21.6 µm, running from y 1.34 to 160.66 µm. Connect the
chip's grid to them on M9.

Static IR drop must stay under 2% per rail, and the drop inside the block and
the drop of the chip's grid up to the block's M9 pins add. The block's share
is 1% per rail, which is 6.3 mV at the slow corner's 0.63 V, and the other 1%
is left to the chip's grid.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Run
   * - Worst static drop in the block, ``VSS``
     - 4.51 mV, 0.64% of the 0.7 V supply of the sign-off, 0.72% of 0.63 V
     - r11
   * - Worst static drop in the block, ``VDD``
     - 4.35 mV, 0.62% of 0.7 V
     - r11
   * - Power on the workload at TT and 1228.8 MHz
     - 41.5 mW
     - r11
   * - SRAM part of that power
     - 29.4 mW
     - r11

The drop was computed with ideal supplies at the M9 pins. Both worst points
lie at a ``clk`` leaf buffer near (90.5, 82.5) µm, in the slot between buffer B
and table 0. The SRAM power is the specification's 3 mW per 256x128 macro
and 0.5 mW for the 32x46, added to the 4.9 mW that the SRAMs' typical views
give, so the power and drop figures are estimates.

Clocks
------

``clk`` enters on the west edge and ``pclk`` on the south edge. The two clocks
are asynchronous, and every crossing between them is synchronised inside the
block, so the chip needs no timing between them.

The table gives the insertion delay from each clock pin to the block's clock
sinks, without on-chip variation and without a driver at the pin. These are
the clock tree paths that the timing models carry, checked against the routed
block of run r11 in ``runs/r12_model_check.rst``. The SRAM clock pins are
estimates, because the SRAM views are typical only.

.. list-table:: Clock insertion delay, rising edge, r11 layout (ps)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk`` to registers
     - ``clk`` to SRAM clock pins
     - ``pclk`` to registers
   * - SS
     - 186.3 to 208.9
     - 192.8 to 203.9
     - 123.5 to 130.8
   * - TT
     - 140.9 to 157.9
     - 145.5 to 153.6
     - 93.7 to 99.8
   * - FF
     - 114.2 to 128.7
     - 118.2 to 124.5
     - 76.2 to 81.5

Balance the chip's tree so that the block's ``clk`` pin receives its edge
earlier than the chip registers that exchange data with it, by about the mean
of the corner's range. A tree builder that reads the timing models can balance
the pin itself from their clock tree paths.

Timing models
-------------

Every arc of a model counts from the clock pin and includes the block's own
clock tree, so time the model with propagated clocks. With an ideal clock at
the pin, a timer takes the tree's share off every arc, and clock to output
then reads about 209 ps short at SS. The setup and hold arcs include the
block's 5% on-chip variation. Clock to output and the clock tree paths are
nominal, so your own derates apply to them as to any cell. The models in the
hand-off folder hold ``func``, and those in ``shift/`` hold ``shift``.

The figures below come from the routed block of run r11 with the parasitics of
the corner. Each input was timed from a 0 ps slew and each output into 8 fF,
the conditions at which the models were written. There the models agree with
the block within 0.5 ps, and over the whole range that a chip can present
within 4.3 ps (Model check below). A negative setup time means the data may
arrive after the clock edge at the pin. None of these paths passes an SRAM pin.

.. list-table:: Input setup and hold against the clock pin, r11 (ps)
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Input
     - Clock
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``s_axis_tdata[0]``
     - ``clk``
     - −38.1
     - 114.9
     - −38.1
     - 83.1
   * - ``s_axis_tdata[31]``
     - ``clk``
     - −38.2
     - 115.1
     - −38.5
     - 83.6
   * - ``s_axis_tvalid``
     - ``clk``
     - 117.4
     - 98.7
     - 52.0
     - 69.1
   * - ``sym_strobe``
     - ``clk``
     - −29.0
     - 105.4
     - −31.8
     - 78.2
   * - ``m_axis_tready``
     - ``clk``
     - 149.4
     - 127.7
     - 81.8
     - 82.8
   * - ``paddr[0]``
     - ``pclk``
     - 22.6
     - 41.0
     - 1.2
     - 37.4
   * - ``pwdata[31]``
     - ``pclk``
     - 18.8
     - 51.1
     - 3.1
     - 37.1
   * - ``psel``
     - ``pclk``
     - 337.4
     - 50.3
     - 168.0
     - 36.5
   * - ``pwrite``
     - ``pclk``
     - −1.5
     - 64.3
     - −0.3
     - 40.6

.. list-table:: Clock to output, earliest to latest, r11 (ps)
   :header-rows: 1
   :widths: 28 12 30 30

   * - Output
     - Clock
     - SS
     - FF
   * - ``m_axis_tdata[0]``
     - ``clk``
     - 402.3 to 419.7
     - 224.0 to 232.6
   * - ``m_axis_tdata[31]``
     - ``clk``
     - 421.5 to 440.4
     - 235.7 to 244.0
   * - ``m_axis_tvalid``
     - ``clk``
     - 355.2 to 380.3
     - 204.6 to 214.9
   * - ``s_axis_tready``
     - ``clk``
     - 376.7 to 391.3
     - 212.8 to 220.3
   * - ``prdata[0]``
     - ``pclk``
     - 323.3 to 336.4
     - 187.9 to 196.7
   * - ``pready``
     - ``pclk``
     - 338.5 to 358.4
     - 187.8 to 193.6

The models give ``rst_n`` and ``presetn`` setup arcs against both clocks,
although both pins are asynchronous and are bounded in the block only by a
maximum delay. Do not time the resets against a clock from the models. The
models also leave out the block's exceptions with ``-through`` or ``-to``,
which can make them tighter than the block.

Timing models of the shift mode
-------------------------------

The models in ``handoff/shift/`` stand for the block in ``shift``, with both
clocks at 100 MHz. Read the corner's model in the chip's shift-mode analysis
in place of the functional one, and time it with propagated clocks as above.
Their libraries are ``gannet_cfr_shift_SS``, ``gannet_cfr_shift_TT`` and
``gannet_cfr_shift_FF``, each holding the cell ``gannet_cfr``, so a timer with
several modes can read one model for each mode. Each corner is written in a
session of its own, like the functional models, and the checks carry the
block's 5% on-chip variation.

The models are made from ``shift/gannet_cfr_model.sdc``, which is the
hand-off's ``gannet_cfr_shift.sdc`` without port drivers and without the case
analysis on ``scan_en`` and ``test_mode``. A port held by case analysis gets no
arc, so these two are left free to give their setup and hold against both
clocks. ``scan_en`` reaches the select pins of the scan flops and the test
enables of the clock gates, and ``test_mode`` reaches every register through
the reset synchronisers' outputs. If your shift analysis holds both at 1, as
the block's own constraints do, their arcs drop out and the others stay.

.. list-table:: Arcs of the shift models
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Clock
     - Arcs
   * - ``scan_in[0]`` to ``scan_in[6]``
     - ``clk``
     - setup and hold
   * - ``scan_in[7]``
     - ``pclk``
     - setup and hold
   * - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - clock to output
   * - ``scan_out[7]``
     - ``pclk``
     - clock to output
   * - ``scan_en``, ``test_mode``
     - ``clk`` and ``pclk``
     - setup and hold
   * - every other port
     - as in ``func``
     - as in ``func``

Because ``scan_en`` and ``test_mode`` are free while the models are written,
the other ports' arcs also cover paths that open only when one of them
changes, and they can be more pessimistic than ``shift`` itself. At SS in r15,
a model written with both held at 1 gave the same scan port arcs, but a hold
of ``m_axis_tready`` 5.9 ps smaller, one of ``psel`` 4.6 ps smaller and a
minimum ``pclk`` period of 809.3 ps instead of 845.8 ps. The arcs of
``scan_en`` and ``test_mode`` do not make capture a timed mode (Test below).

The figures below come from the routed block of run r15 with the parasitics of
the corner, each input timed from a 0 ps slew and each output into 8 fF. Setup
and hold are the larger of the rising and falling input. None of these paths
passes an SRAM pin.

.. list-table:: Scan inputs against the clock pin in shift, r15 (ps)
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Input
     - Clock
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``scan_in[0]``
     - ``clk``
     - −56.7
     - 124.8
     - −45.2
     - 85.4
   * - ``scan_in[6]``
     - ``clk``
     - −62.8
     - 127.3
     - −48.1
     - 86.6
   * - ``scan_in[7]``
     - ``pclk``
     - 15.7
     - 37.5
     - −2.6
     - 34.2
   * - ``scan_en``
     - ``clk``
     - 418.3
     - 155.5
     - 233.6
     - 97.7
   * - ``scan_en``
     - ``pclk``
     - 362.1
     - 25.0
     - 230.9
     - 11.7
   * - ``test_mode``
     - ``clk``
     - 418.1
     - 60.2
     - 232.7
     - 41.9
   * - ``test_mode``
     - ``pclk``
     - 461.9
     - 14.0
     - 242.2
     - 13.2

.. list-table:: Scan outputs, clock to output, earliest to latest, r15 (ps)
   :header-rows: 1
   :widths: 28 12 30 30

   * - Output
     - Clock
     - SS
     - FF
   * - ``scan_out[0]``
     - ``clk``
     - 354.1 to 373.1
     - 203.5 to 211.2
   * - ``scan_out[6]``
     - ``clk``
     - 398.7 to 420.9
     - 225.0 to 233.8
   * - ``scan_out[7]``
     - ``pclk``
     - 296.7 to 310.4
     - 166.2 to 170.4

Model check
-----------

``make check-models`` times every hand-off timing model against the routed
block it stands for, in both modes at SS, TT and FF, with
``scripts/check_models.py``. For each mode and corner it runs the open timer
on the block, from the final netlist, the corner's parasitics and kit views
and the model constraints, and on a wrapper that holds the model as one cell.
Each checked port is timed from the edge of its clock at the pin, and each
arc is stated as the model states it. A difference of more than 2 ps or 2% of
the block's figure, whichever is larger, fails, and so does a missing arc, an
unread line, a session that stops or one that runs past its time limit.

Each arc is compared at three input slews and three loads, which span what a
chip can present within the limits of the sign-off and the kit's tables. The
clock pins take the same three kinds of slew as the data inputs, each at its
own value. Every setup and hold is compared at the nine pairs of clock slew
and data slew, every clock to output at the nine pairs of clock slew and load,
and the insertion delay at the three clock slews.

.. list-table:: Points of the model check
   :header-rows: 1
   :widths: 8 32 30 30

   * - Point
     - Input slew
     - Output load
     - Reason
   * - 0
     - 0 ps
     - one input of ``BUFx4_ASAP7_75t_L``, 0.53 fF at SS, 0.55 fF at TT and
       0.60 fF at FF
     - The ideal edge at which the models are written, and the smallest load
       that a connected output can see
   * - 1
     - the output slew of ``BUFx4_ASAP7_75t_L`` from a 0 ps edge into the
       pin, as the timer gives it from the model's pin capacitance. At SS
       12.8 to 28.8 ps at the data inputs, 44.7 ps at ``clk`` and 14.5 ps at
       ``pclk``, at FF 6.4 to 14.4 ps, 22.1 ps and 7.4 ps.
     - 8 fF
     - The driver and load that the limits of the sign-off give every port
   * - 2
     - the pin's ``max_transition`` in the model, 297.1 to 319.9 ps
     - the load at which the output's slew in the model reaches its 320 ps
       ``max_transition``, 51.5 to 51.7 fF at SS and 79.2 to 79.5 fF at TT.
       At FF the slew stays below it up to the pin's ``max_capacitance`` of
       92.16 fF, which is taken instead.
     - The largest slew and load that a chip can present without breaking
       the model's limits, which follow the kit's 320 ps
       ``default_max_transition``

The slew of point 1 is the larger of the rising and falling one. The check
names a pair of points with the clock slew first, so 2,0 is the largest clock
slew with a 0 ps data slew or the smallest load.

.. list-table:: Model check on the release 1.0 layout, r15
   :header-rows: 1
   :widths: 12 12 16 30 30

   * - Mode
     - Corner
     - Comparisons
     - Largest difference (model less block)
     - Largest share of the bound
   * - ``func``
     - SS
     - 768
     - −2.55 ps
     - 33%
   * - ``func``
     - TT
     - 768
     - −3.78 ps
     - 59%
   * - ``func``
     - FF
     - 768
     - −4.28 ps
     - 80%
   * - ``shift``
     - SS
     - 732
     - −2.54 ps
     - 30%
   * - ``shift``
     - TT
     - 732
     - −3.75 ps
     - 58%
   * - ``shift``
     - FF
     - 732
     - −4.25 ps
     - 81%

Every setup, hold and insertion delay agrees within 0.5 ps at every point, and
every clock to output within 0.7 ps at the two smaller loads. The largest
differences are clock to output at the largest load, where the models read up
to 4.3 ps less than the block at FF. That is optimistic for a late arc, so
allow that much on outputs loaded far beyond 8 fF.

To check the models of another layout folder, which holds ``12_final.odb``,
``final/`` and ``handoff/``, give both folders, for example::

    python3 scripts/check_models.py --handoff build/last_symbol/handoff \
        --layout build/last_symbol --out build/check_models_last_symbol

The check runs six sessions at a time with one thread each, and took 239 s in
r15.

Port budgets
------------

The block was closed against these budgets, each counted from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Ports
     - Budget
     - Clock
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``sym_strobe``, ``sym_num``,
       ``m_axis_tready`` (input delay)
     - 366 ps
     - ``clk``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``s_axis_tready`` (output delay)
     - 326 ps
     - ``clk``
   * - APB inputs and outputs
     - 5 ns
     - ``pclk``
   * - ``scan_in``, ``scan_out`` in ``func``
     - 366 ps in, 326 ps out
     - the clock of the chain
   * - Every port in ``shift``
     - 4 ns
     - ``pclk`` for APB, ``clk`` for the others

Every input was driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with
8 fF. ``s_axis_tready`` comes from a register, with no path from
``m_axis_tready``, so chained blocks close their handshakes within one cycle
each.

Resets
------

``rst_n`` resets the ``clk`` domain and the APB front end's error answer.
``presetn`` resets the APB front end and the ``clk`` half of the APB
handshake. Each reset passes a two-flop synchroniser into each of the two
domains, so there are four synchronisers, and every register then resets
synchronously. Both the assertion and the release of a reset take effect two
or three edges of the domain's clock after the pin.

At power-up, run both clocks, hold ``rst_n`` and ``presetn`` low for at least
four ``pclk`` cycles (40 ns), and release them in either order. Both clocks
must run for the whole time, because a reset acts only through its
synchronisers, and four ``pclk`` cycles also cover the ``clk`` domain. After
``rst_n`` rises, APB transfers end with ``pslverr`` until the front end's copy
of ``rst_n`` has been clear for two ``pclk`` edges, at most six edges after the
pin. ``ITERATIONS`` is then 0, so the block passes symbols through unprocessed
until you configure it. What each reset alone does at the ports is given in
the interface specification.

APB port
--------

The slave starts a transfer at the first ``pclk`` edge at which ``psel`` is
high and ``pready`` is low, and it captures ``paddr``, ``pwrite`` and
``pwdata`` at that edge, which is the end of the setup phase. ``pready`` rises
one cycle later at the earliest, so every transfer completes in its access
phase. A transfer that reaches the register file always has wait states.
``penable`` is not read, because it carries nothing that the slave needs. A
``psel`` pulse without an access phase therefore still starts a transfer, and
a write takes effect, so your bridge must raise ``psel`` only for transfers
that it completes.

Test
----

The scan chains are stitched by location after placement. Each chain has its
own ``scan_in`` and ``scan_out`` bit on the south edge and holds the flops of
one clock.

.. list-table:: Scan chains, release 1.0 (r11) and release 1.1 (r16)
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Chain
     - Clock
     - Flops, 1.0
     - Flops, 1.1
     - ``scan_out`` after as many cycles as flops
   * - 0 to 5
     - ``clk``
     - 920 each
     - 920 each
     - ``scan_in``
   * - 6
     - ``clk``
     - 920
     - 931
     - ``scan_in`` in 1.0, its complement in 1.1
   * - 7
     - ``pclk``
     - 94
     - 94
     - ``scan_in``

The chains hold all flops of the block, 6,534 in release 1.0 and 6,545 in
release 1.1, and no chain ends on the first stage of a synchroniser. Every scan
flop has only an inverted output (SDFH cells have QN alone), so the chain
inverts at each flop, and there is no other inversion on the chains. A chain
with an even number of flops repeats ``scan_in`` uninverted at ``scan_out``,
and one with an odd number gives its complement. The flops at even positions
from ``scan_in``, counting the first as 1, hold the complement of the bit that
was shifted in. Shift simulations of the r11 and r16 netlists through all eight
chains matched every bit.

Only shift is a signed-off test mode. Capture with ``test_mode`` at 1 and
``scan_en`` at 0 has no constraints and was not timed, so at-speed capture is
not covered. The SRAM macros are not on the chains and have no self-test, so
test patterns must treat their outputs as unknown.

Limits of the hand-off
----------------------

The functional timing models cover ``func`` and the shift models ``shift``.
Neither covers capture. The mode constraints do not apply to the timing models,
because their port budgets refer to register clock pins inside the block,
which only the netlist has.

The pulse tables and the ``TABLE_CENTER`` registers do not survive scan,
although they keep their contents through both resets. The registers are on
the chains, and in ``shift`` every clock gate is open, so the SRAM macros are
clocked with whatever enables the chains hold. Write the tables and their
centres again before functional use.

``scan_out`` is not static in ``func``, because each bit follows the last flop
of its chain. ``test_mode`` must be 0 in ``func``, since at 1 it holds every
domain out of reset.
