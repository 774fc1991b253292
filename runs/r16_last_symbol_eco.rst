r16: LAST_SYMBOL as a functional ECO on release 1.0
===================================================

Release 1.1 adds the ``LAST_SYMBOL`` register at 0x038. The change was made
on release 1.0's routed database, so that every cell of release 1.0 keeps its
place. The RTL, bench and model changes are patches in ``eco/last_symbol``,
applied by ``make eco-src`` to a copy of the sources in
``build/last_symbol/src``. The layout stages are in ``eco/`` and write into
``build/last_symbol``. The sign-off configuration is
``signoff/gannet_cfr_last_symbol.toml``, whose size goals were committed in
b63bd91, before the first layout run.

The RTL change adds eleven registers under the engine's status clock gate
(``last_number``, ``last_table``, ``last_valid``) and one read case in the
register file. Synthesis of the patched RTL with the release's script gives
33,582 cells against 33,845, because the whole netlist is mapped again, so the
synthesized netlist is only the reference that the patch must equal.

How the patch is found
----------------------

``eco/converge.py`` simulates release 1.0's final netlist and the new
netlist from the same random values at registers, ports and macros, copies
the fan-in cones of the register inputs that differ, and writes the patched
netlist. A register-paired equivalence check of the patched netlist against
the new one then either passes or returns counterexamples, which become
further simulation patterns, and the round repeats.

The first method copied each changed cone down to nets that the old layout
already had. It converged in five rounds with 209 gates and 11 registers added
and 178 gates removed, because synthesis had restructured the register file's
read multiplexer for the eleven changed bits. At global route that patch
missed setup by 106 ps on the read-data registers, through a path from the
egress's ``start_number`` into the status read. Sizing the new cells alone
left -55.2 ps, and sizing with buffering left -6.5 ps with 96 buffers, which
with the patch would have broken the goal of at most 300 added cells.

The method used keeps each changed register's old cone and switches to a new
term where the new function differs. For each changed input it searches the
new netlist for a select, one net or the AND of two, that is true on every
pattern where the functions differ, and a term that equals the new function
wherever the select is true. For the eleven read-data bits and the error flag
the select is the decode of 0x038 ANDed with the register file's read strobe,
and the term is the bit of ``LAST_SYMBOL`` (a constant 0 for the error flag).
Equal switch gates are shared.

.. list-table:: Patch rounds of the final run
   :header-rows: 1
   :widths: 12 58 30

   * - Round
     - Patch
     - Comparison
   * - 1
     - 23 gates and 11 registers, the new registers' input cones
     - 12 points differ (``host_rdata[0..9, 16]``, ``host_error``)
   * - 2
     - 52 gates and 11 registers, 0 removed, 12 register inputs switched
     - EQUIVALENT

Layout stages
-------------

``eco/eco_place.tcl`` opens a copy of release 1.0's final database, applies
the patch inside an incremental global route, starts each new cell at the
centre of the cells it connects to, and gives each new register the clock
leaf, scan enable and chain position of its nearest register under the same
clock gate. It then removes the fill, sizes the new cells with every start
cell locked and marked don't-touch, legalises them, and routes the touched
nets globally. ``eco/eco_route.tcl`` routes them in detail, extracts, repairs
only a routed miss with new cells, and fills the rows again.
``flow/final.tcl``, the GDS stream, the pictures and the hand-off then run on
``build/last_symbol`` unchanged.

.. list-table:: Timing in the flow, func mode, SS and FF
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup
     - Hold
   * - Release 1.0, routed (r13)
     - +41.7 ps
     - +9.8 ps
   * - Patch placed, global-route estimate, before sizing
     - -0.57 ps
     - +11.5 ps
   * - After sizing 4 new cells
     - 0 ps or more
     - +11.5 ps
   * - Routed and extracted, no repair needed
     - +26.9 ps
     - +10.1 ps

The worst setup path after placement runs from ``u_egress.start_number[1]``
through the schedule lookup and the status read into ``host_rdata[4]``, where
the new AO21 adds 31.7 ps to a path that had about 31 ps to spare at that
estimate. The router left 0 violations after three iterations. The flow's
timer is more pessimistic than the sign-off's here; the sign-off's worst
paths are those of release 1.0.

What failed on the way
----------------------

- The first sign-off of the layout (with the 62-gate patch, before shared
  switch gates) failed ``parasitics``, ``power`` and ``ir``: the new
  registers were created as ``u_engine.last_number[3]$_DFFE_PP_``, and the
  DEF wrote them with bare brackets while every other register name has its
  bus brackets escaped, so 25 nets at the new registers did not match their
  parasitics. The patch now creates names with escaped brackets, as the
  database holds the names it reads from Verilog.
- The first comparison run through the checker's command line stopped with no
  verdict on its control rule; the job file sets it off, as the project's
  other equivalence job does (``tools/README.rst``).
- Hold repair in the first placement stage added 110 buffers on old scan
  paths from the global-route estimate. Timing repair now runs only on a
  routed and extracted miss, with a margin of 0.

Sign-off
--------

The whole sign-off of release 1.1 (``signoff run
signoff/gannet_cfr_last_symbol.toml --record``) ended ``SIGNOFF PASS`` with 31 checks passing on the sources of
commit fecc468, with the 1.1 views committed next to this record, and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       9 of 9 items passed
           note: clock_tree: frozen.except allows 11 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       8 of 8 items passed, 153 s
   SIGNOFF PASS gannet_cfr_last_symbol: 31 passed; not applicable: antenna, levels, record

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Release 1.0 (r13)
     - Release 1.1 (r16)
   * - Cells added by the ECO
     - at most 300
     - none
     - 63
   * - Cells removed, resized, moved
     - 0, 0 and 0 for the last two
     - none
     - 0, 0, 0
   * - Nets rerouted
     - at most 1,500
     - none
     - 118
   * - Placed cells
     - none
     - 38,352
     - 38,415
   * - Registers
     - none
     - 6,534
     - 6,545
   * - Setup, worst of both modes at SS
     - 0 ps
     - +41.7 ps
     - +41.7 ps
   * - Hold, worst of both modes at FF
     - 0 ps
     - +9.8 ps
     - +9.8 ps
   * - IR drop, VDD and VSS (estimate)
     - 2%
     - 4.5 mV
     - 4.35 and 4.5 mV
   * - Power on the workload (estimate)
     - none
     - 41.465 mW
     - 41.462 mW
   * - Wire length
     - none
     - 360,591 µm
     - 361,548 µm
   * - Line and branch coverage
     - 90%
     - none
     - 98.5% and 96.8%

The frozen layers M8 and M9, the ports, pins, pin order, outline, placement
and clock tree show 0 changes outside the eleven new registers. The goals were
sized for the first, cone-copy patch, with room for 80 repair buffers, and were
kept after the switch method made the patch smaller.

The release 1.0 configuration passed unchanged on the rebuilt release 1.0
layout before the ECO runs (31 checks, ``lock`` included, SIGNOFF PASS), and
again in the clean clone of r17. The own checks passed on
both layouts: floorplan, keep-out, pins, Vt share and chains (chain 6 has 931
flops), the scan shift through all eight chains with every scan flop on a
chain, no unknown control output after reset, the stall net (+167.8 ps setup
at SS, +62.4 ps hold at FF, 2 buffers) and the model check (4,500
comparisons, largest difference 4.27 ps against a bound of 5.3 ps at FF).

The targeted mutants of the change (``make eco-mutants``) caught 114 of 116,
with two accepted as invisible at the pins (``doc/verification.rst``). Not
checked: the sign-off's DRC runs on 68 of 340 windows, the SRAM-based figures
are estimates, and the ``rtl`` check rests 926 compare points on random
cycles, as in release 1.0.
