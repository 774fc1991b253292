r19: leakage recovery on release 1.1's routed layout
====================================================

Release 1.2 swaps standard cells to a higher-threshold flavour of the same
footprint where their slack allows, on release 1.1's final database. The stage
is ``make lp-final`` (``recovery/recovery.mk``) and writes into
``build/low_power``. Its goals were committed in 90447f7, with the stage,
before any power of the recovered layout was measured. The swap script had
been brought up before that on the flow's timer alone, in the trial runs
described under "What failed on the way".

The stage
---------

``recovery/swap_vt.tcl`` opens release 1.1's database at SS and FF on release
1.1's extracted parasitics, which no swap changes, with the sign-off's input
timing. Candidates are all standard cells outside the clock trees, 37,979 and
the 157 tie cells. Clock buffers, inverters and gates are kept, so that the
insertion delay that the views publish does not move. Each pass steps every
cell whose worst setup slack clears the 10 ps guard band by a threshold, from
400 ps down to 0 ps, then updates timing and takes back the swaps of the pass
on every path that ends below the guard band, on the nets that such a path
crosses and on the clock nets of its registers, until setup and hold clear
their guard bands again. SLVT cells step to LVT first, through every
threshold, because such a step saves about ten times the leakage of an LVT to
RVT step. The second phase then steps LVT cells, and those just raised from
SLVT, to RVT. A second session in the shift mode, on the release's corrected
shift constraints, takes back any swap that breaks its hold guard. It took
back none.

.. code-block:: text

   Start of func: setup 36.58 ps, hold 10.14 ps, slew violations 0, capacitance violations 0
   Steps SL L, threshold 400 ps, pass 0: 70 steps, 0 taken back: setup 36.58 ps, hold 10.14 ps
   Steps SL L, threshold 100 ps, pass 0: 539 steps, 0 taken back: setup 18.35 ps, hold 10.14 ps
   Steps SL L L R, threshold 400 ps, pass 0: 7806 steps, 0 taken back: setup 12.10 ps, hold 10.25 ps
   Steps SL L L R, threshold 50 ps, pass 0: 3693 steps, 1932 taken back: setup 12.11 ps, hold 10.03 ps
   Steps SL L L R, threshold 0 ps, pass 0: 487 steps, 487 taken back: setup 10.15 ps, hold 10.03 ps
   Swapped LVT to RVT: 26249
   Swapped SLVT to RVT: 817
   Swapped SLVT to LVT: 2479
   End of func: setup 10.15 ps, hold 10.03 ps, slew violations 0, capacitance violations 0
   Checked in shift: 0 swaps taken back: setup 5043.97 ps, hold 10.25 ps

The stage takes 30 s on four threads. ``flow/final.tcl``, the GDS stream (with
the RVT cells' layouts, ``recovery/stream_gds.py``), the pictures and the
hand-off then run as for release 1.1, through ``recovery/run_with_rvt.tcl``,
which adds the RVT views to each session just after it reads its layout.

Results
-------

The sign-off of ``signoff/gannet_cfr_low_power.toml`` at 90447f7 (``--record``)
passed 30 checks and failed ``faults``, whose fixes follow below. All 11
goals passed:

.. list-table:: Goals of release 1.2
   :header-rows: 1
   :widths: 34 28 38

   * - Figure
     - Goal
     - Measured
   * - Standard cells' leakage, ``leakage_power_mw - 1.1601``
     - at most 0.0436 mW
     - 0.0294 mW (release 1.1: 0.0872)
   * - ``leakage_power_mw``
     - at most 1.2037 mW
     - 1.1895 mW
   * - Logic, ``power_mw - macro_power_mw``
     - at most 11.99 mW
     - 11.676 mW (release 1.1: 12.090)
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - at most 38,136
     - 29,545
   * - ``nets_rerouted``
     - 0
     - 0

On the release 1.2 layout (``make lp-guard-1_2``) the flow's timer read setup
10.14 ps where the sign-off read 13.38 ps, and it was at most 3.6 ps
optimistic for setup and 6.8 ps for hold at any endpoint below 150 ps, the
latter again at SRAM write-data pins, so the guard bands held as measured on
releases 1.0 and 1.1.

``frozen`` passed 15 of 15 against release 1.1's final DEF: ports, pins, pin
order, outline, placement, clock tree and the wires of M1 to M9. Setup at SS
is +13.4 ps and hold at FF +9.9 ps, against +41.7 and +9.8 ps in release 1.1.

.. list-table:: Power at TT on the workload (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Change (mW)
   * - Total
     - 41.462
     - 41.048
     - −0.415
   * - Internal
     - 11.930
     - 11.627
     - −0.303
   * - Switching
     - 3.785
     - 3.731
     - −0.054
   * - Leakage, standard cells
     - 0.087
     - 0.029
     - −0.058
   * - Sequential
     - 7.053
     - 6.835
     - −0.218
   * - Combinational
     - 2.222
     - 2.052
     - −0.170
   * - Clock
     - 2.814
     - 2.788
     - −0.026
   * - Logic
     - 12.090
     - 11.676
     - −0.414

The logic power fell four times as far as the goal asked. Most of it is
internal power: the swapped cells' internal power fell from 5.329 to 5.025 mW,
and the registers' from 6.596 to 6.397 mW. Switching power fell by 0.054 mW
because the RVT inputs load their nets slightly less. Leakage at SS (0.63 V,
100 C) on the flow's timer fell from 606.4 to 225.2 µW for the standard cells.

.. list-table:: Swaps by unit
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - LVT to RVT
     - SLVT to LVT
     - SLVT to RVT
     - All
   * - ``u_engine``
     - 16,683
     - 2,173
     - 562
     - 19,418
   * - ``u_egress``
     - 2,786
     - 172
     - 112
     - 3,070
   * - ``u_regfile``
     - 2,412
     - 100
     - 42
     - 2,554
   * - ``u_pulse_tables``
     - 1,316
     - 29
     - 34
     - 1,379
   * - ``u_symbol_buffers``
     - 1,143
     - 1
     - 0
     - 1,144
   * - ``u_ingress``, ``u_framer``, ``u_apb_slave``, resets
     - 1,909
     - 4
     - 67
     - 1,980
   * - All
     - 26,249
     - 2,479
     - 817
     - 29,545

.. list-table:: Cells outside the clock trees by worst setup slack at SS, flow's timer
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Slack (ps)
     - 1.1 LVT
     - 1.1 SLVT
     - 1.2 LVT
     - 1.2 SLVT
     - 1.2 RVT
   * - 0 to 25
     - 0
     - 0
     - 2,692
     - 626
     - 1,454
   * - 25 to 50
     - 165
     - 161
     - 4,058
     - 332
     - 3,609
   * - 50 to 100
     - 5,055
     - 2,894
     - 2,905
     - 36
     - 5,783
   * - 100 to 200
     - 11,327
     - 1,084
     - 421
     - 0
     - 5,438
   * - 200 or more
     - 16,990
     - 150
     - 0
     - 0
     - 10,472
   * - untimed
     - 152
     - 1
     - 0
     - 0
     - 153

.. list-table:: Cells outside the clock trees by worst hold slack at FF, flow's timer
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Slack (ps)
     - 1.1 LVT
     - 1.1 SLVT
     - 1.2 LVT
     - 1.2 SLVT
     - 1.2 RVT
   * - 10 to 20
     - 4,590
     - 14
     - 923
     - 2
     - 402
   * - 20 to 50
     - 13,117
     - 490
     - 2,123
     - 78
     - 9,516
   * - 50 to 100
     - 11,129
     - 2,820
     - 4,525
     - 579
     - 10,854
   * - 100 or more
     - 4,489
     - 883
     - 2,427
     - 328
     - 5,775
   * - untimed
     - 364
     - 83
     - 78
     - 7
     - 362

.. image:: vt_1_1_1_2.png
   :width: 640
   :alt: Vt flavour of the cells in release 1.1 (left) and release 1.2 (right): LVT yellow, SLVT red, RVT blue, SRAMs grey

The 994 SLVT and 10,076 LVT cells that remain sit on the paths that the swaps
filled up to the guard band, spread over the engine's arithmetic rather than
in one region (``make runs/vt_1_1_1_2.png``). The stall net keeps +84.5 ps of setup at SS and
+70.1 ps of hold at FF, against +167.8 and +62.4 ps in release 1.1, with the
same two buffers. The own checks passed on the 1.2 layout: floorplan and
chains, scan shift through all eight chains, no unknown control output after
reset, stall report, and the model check with 4,500 comparisons, none beyond
the bound, the largest 4.4 ps at FF.

Goals on a layout without swaps
-------------------------------

A planted fault cannot name ``goals``, so the goals were shown to fail by
hand: ``recovery/faults/recovery_not_applied.patch`` applied, the stage built
into ``build/low_power_none`` (``make LP_BUILD=build/low_power_none``), and the
configuration, pointed at that layout, run with ``--only power,frozen,goals``
at fd7790b. The three power goals failed, the others had no figure in
so short a run, and ``frozen`` refused a final layout equal to its start:

.. code-block:: text

   fail cell_leakage_mw: 0.087159 (at most 0.0436)
   fail leakage_power_mw: 1.2473 (at most 1.2037)
   fail logic_power_mw: 12.09 (at most 11.99)
   error run: frozen.start is the final layout itself

The stage's own checks were each seen to fail once on a bad input:
``recovery/abstract.py`` on an abstract that still names an RVT implant
layer, ``recovery/timer_difference.py`` on a hold table compared as setup
(six endpoints in one table only), ``recovery/power_report.py`` on a slack
table cut mid-line, and the floorplan check on a DEF with one master renamed
to ``INVx1_ASAP7_75t_Q``.

What failed on the way
----------------------

- In the first trial the take-back looked only at the cells on a failing
  path and at the loads of its nets. A swapped register changes the load of
  its clock leaf, which moves the clock arrival of every register on that
  leaf, so a path with no swapped cell fell to 9.84 ps and the pass stopped.
  The take-back now also covers the clock nets of a path's registers.
- A take-back changes the input load that its driver sees, so taking back
  exactly to the guard band left neighbouring paths a fraction of a
  picosecond below it. The take-back now works on paths within 2 ps of the
  guard band and falls back to taking the whole pass back.
- With all steps in one phase, the first trial stepped 2,052 SLVT cells. The
  LVT to RVT steps of low-value cells filled the critical paths first. With
  the SLVT phase first, 3,296 SLVT cells stepped, for similar setup slack.
- The floorplan check counted the area of known masters only, so it read
  43.8% utilization on the first 1.2 layout, whose RVT masters it did not
  know. It now reads all three flavours and fails on a master that it cannot
  size.
- The abstract writer obstructs each layer that the cells occupy, so the first
  1.2 abstract gained RVTN and RVTP over the whole outline and differed from
  release 1.1's. ``recovery/abstract.py`` takes them out, and the sign-off
  compares the abstract with release 1.1's.
- The first sign-off failed ``faults`` on three of twelve. ``goals`` cannot
  catch a fault, so ``recovery_not_applied`` is caught by ``rebuilt``. The
  copies that a fault runs in lack built files over 1 MB, so make tried to
  rebuild releases 1.0 and 1.1; the builds now keep release 1.1's database
  with ``make -o`` and name the files that they read under ``needs``.
- The RVT FF library has an extra non-unate arc on ``XNOR2`` and ``XOR2``,
  which the router's timer passes by when these cells are linked to the SS
  library. The conditional arcs remain, so no path is left untimed. The
  sign-off reads one corner at a time.
