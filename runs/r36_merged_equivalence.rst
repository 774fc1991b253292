r36: placed netlists of releases 2.0 and 2.1 proved with the gate copies merged
===============================================================================

At commit 120fc53, in a build folder of its own, ``make fast-equiv-merged
area-equiv-merged area-equiv-merged-fault`` placed releases 2.0 and 2.1 from
synthesis and proved their placed netlists against their RTL after
``scripts/merge_gate_copies.tcl`` merged the engine's clock gate copies back.
CI at the same commit (``.ci/run`` in a fresh clone, empty ``HOME``, 1,386 s
beside the release run r35) ran the same three targets with the same
results. The placed DEFs of both releases in this build, in CI's and in the
release run's clone of 0af29f5 are the same files (MD5 ``4eb89df1…`` for
release 2.0, ``12e084e1…`` for release 2.1), so the proofs speak for the
released placements.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Release 2.1
     - Fault case (2.1)
   * - Clock gate inputs moved to their canonical nets
     - 1,093
     - 595
     - 596
   * - Clock gates merged, gates kept
     - 548, 14
     - 292, 14
     - 292, 14
   * - Pairs of cells joined as one function (all inverters)
     - 1
     - 5
     - 5
   * - Buffers removed as left without loads
     - 19
     - 33
     - 33
   * - Registers of the RTL, of the netlist
     - 8,715, 8,543
     - 7,099, 6,953
     - 7,099, 6,953
   * - Verdict, wall time
     - EQUIVALENT, 18.6 s
     - EQUIVALENT, 20.6 s
     - INCONCLUSIVE at the 180 s budget (the target passes)

``scripts/check_cell_functions.py`` passed on both merges: the buffer pattern
names 48 cells and the inverter pattern 33 in the kit's slow Liberty of the
three flavours, and every joined pair has one function. It failed, as it
must, with a buffer pattern that also names the AND2 cells, an inverter
pattern that also names the NOR2 cells, a NAND2 joined with a NOR2, and an
inverter that is not in the Liberty.

On the way: with the copies merged but still named ``..._leafN``, release
2.0's netlist stayed INCONCLUSIVE at 180 s, and with the kept copy renamed
after its gate it proved in 22 s. Release 2.1's merge at first left 10 copies
apart, because repair had rebuffered their enables with inverters of several
drive strengths and flavours, and that netlist stayed INCONCLUSIVE; joining
cells of one function with equal canonical inputs and passing through pairs
of inverters merged all 296 copies.

The fault case moves ``u_engine.u_fetch_gate.u_icg_leaf1`` onto the apply
gate's enable. The merge joins it to the apply gate, so its registers load on
the apply enable; the checker finds no relation and ends without a proof. It
gives no counterexample.

Not run here: the same proof on the routed netlists, whose clock trees add
buffers and inverters below the gates; the sign-off's ``equiv`` check covers
the routed netlists of both releases (r29, r35).
