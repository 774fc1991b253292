r13: closing sign-off with planted faults and hand-off views
============================================================

The layout is the one of r11. No RTL, constraint or layout script changed
since commit ae4961d, so the flow from synthesis to the final DEF was not run
again. What changed is what the sign-off checks:

- The limits carry the outline as a goal, ``die_area_um2`` at most
  31,500 µm².
- 21 planted faults (``tests/faults``): 15 patches of the RTL for the stall
  and the design review's hazards, and six damaged copies of built DEFs for
  the floorplan check, the scan shift and the unknown-output check.
- The abstract and the three timing models are committed in ``views/`` and
  compared with each build. The hand-off now writes both modes' constraints
  with the port budgets resolved, leaves the monitor keep-out open in the
  abstract on M1 to M4, and times the models with inputs taken one by one
  (r12).
- CI proves the detailed-placement netlist equal to the RTL instead of the
  synthesized one.

The hand-off views were written again (3 minutes 11 seconds), and the whole
sign-off ran with ``--record`` at commit 68f9b09 in 24 minutes 28 seconds.

.. code-block:: text

   PASS  lock, rebuilt, design, size, structure, placement, bench, coverage,
         grid, macros, crossings, equiv, parasitics, electrical, slack,
         corners, lvs, clocks, constrained, exceptions, sdc, routing,
         mutants, gatesim, power, drc, ir, rtl, goals, faults
   PASS  faults       21 of 21 items passed, 236 s
   N/A   frozen, antenna, levels, record
   figures: bench_symbol_cycles=68007 bench_stall_cycles=265
            bench_latency_cycles=1.7025e+05 synth_cells=33845
            die_area_um2=31493 core_area_um2=30538 cell_area_um2=5814.2
            wire_length_um=3.6059e+05 power_mw=41.465 period_ns=0.8138
            setup_slack_ns=0.041709 hold_slack_ns=0.009766
   SIGNOFF PASS gannet_cfr: 30 passed; not applicable: frozen, antenna,
   levels, record

``--record`` left ``runs/signoff.csv`` unchanged, because every figure equals
r11's. The project's own checks passed on the final layout (``make
own-checks``): the floorplan check with 0 failures, the scan shift through all
eight chains, no unknown control output after reset, the stall net at
+167.7 ps setup at SS and +62.4 ps hold at FF through two buffer stages, and
the model check with 264 arcs passed.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - Verdict
     - PASS, 28 checks
     - PASS, 30 checks
   * - ``faults``
     - not applicable
     - 21 of 21 caught
   * - ``rebuilt``
     - not applicable
     - 4 of 4 equal
   * - ``goals``
     - 2 items
     - 3 items, die 31,493 µm² against 31,500
   * - Setup slack at SS (ps)
     - 41.7
     - 41.7
   * - Hold slack at FF (ps)
     - 9.8
     - 9.8
   * - Placed cells
     - 38,352
     - 38,352
   * - Equivalence in CI
     - synthesized netlist
     - detailed-placement netlist, 23 s
   * - CI on a clean clone
     - 7 min 47 s
     - 8 min 32 s

Worst paths
-----------

The worst setup path at SS in ``func`` runs through the magnitude comparison
of the scan lanes. It is limited by its logic depth, 17 AND-OR stages of 33 to
39 ps each after a clock-to-output of 76 ps. The launching register sits
behind the sequencer's clock gate, which puts 246 ps of tree ahead of it.

.. code-block:: text

   func, SS, setup   slack +41.7 ps
   from  u_engine.u_peak_finder.u_scan.square[1][1]      (clk, gated)
   to    u_engine.u_peak_finder.u_scan.compare_over[1]   (clk, gated)
         245.8  launch clock at CLK (ICG and three buffer levels)
          75.8  square[1][1]/QN            SDFHx1
          38.6  _62872_/Y                  OA222x2
          38.1  _62865_/Y                  OA222x2
          38.0  _62858_/Y                  OA222x2
          ...   17 OA222/OA332/OA331 stages in all
         960.2  arrival at D, required 1001.9

The worst setup path at SS in ``shift`` is ``psel`` into the APB holding
registers. Its only limit is the 4 ns input budget of the mode, against a
10 ns ``pclk``.

.. code-block:: text

   shift, SS, setup  slack +5202.2 ps
   from  psel (input, pclk, 4 ns budget)
   to    u_apb_slave.host_wdata[28]
          72.3  _53836_/Y                  AND5x1
          68.1  rebuffer2822/Y             BUFx3
          51.8  _53891_/Y                  AO32x1
         4609.7 arrival at D, required 9811.9

The worst hold path at FF is the same in both modes. It is a scan shift path
from one register's ``QN`` straight into the next register's ``SI`` in the
excess unit, with no gate between them. It is limited by clock skew: the two
registers hang on different leaf buffers, and the capturing one receives its
clock 17.6 ps later.

.. code-block:: text

   func and shift, FF, hold   slack +9.8 ps
   from  u_engine.u_peak_finder.u_excess.compensated_part_position[9]
   to    u_engine.u_peak_finder.u_excess.excess_position[10]   (SI pin)
         123.2  launch clock at CLK (clkbuf_leaf_44_clk)
          31.1  compensated_part_position[9]/QN   SDFHx1
           0.2  wire to excess_position[10]/SI
         140.8  capture clock at CLK (clkbuf_leaf_56_clk)
         154.5  arrival, required 144.7 after uncertainty, pessimism and
                the 6.8 ps hold check

None of these four paths passes an SRAM pin.

What was not checked
--------------------

The SRAM timing views are typical only, so every slack on a path through an
SRAM pin, and the power and drop that rest on the specification's macro
figures, are estimates. The DRC deck ran on 68 of the die's 340 windows, as
the sign-off command chooses, and 41,680 markers in 14 rules that stock blocks
break too were not judged (as in r11). The ``rtl`` check notes that 926 of 20,845
compare points rest on 20,000 random cycles rather than a proof. Three hazards
have no planted fault, for the reasons given in the verification plan, and the
stall missing from a buffer macro's enable is caught only by the probes, which
the sign-off's bench does not compile.
