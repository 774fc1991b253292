r34: release 2.1's layout and sign-off
======================================

Attempt 3 (r33) became release 2.1: ``area/rtl.patch`` with synthesis at high
effort, built from the committed files in ``build/fast_area`` by ``make
area-final area-handoff area-handoff-shift``. Its final DEF equals r33's byte
for byte. The abstract equals ``views/1.3/gannet_cfr.lef`` line for line, and
the views were copied into ``views/2.1`` (``make views-2.1``).

The whole sign-off (``signoff run signoff/gannet_cfr_fast_area.toml
--record``, 31 min) passed 29 checks and failed ``faults``, 16 of 32, because
the disk filled while the faults' copies of the project were made: each
failing fault ended in an error run, a compile step that stopped or a copy or
build that found no space, and none in a run that passed. With 90 GB freed, the faults check alone (``--only faults``)
passed 32 of 32 in 602 s. The release run (r35) signs off the whole
configuration in one run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 241 s
   PASS  rtl          7 of 7 items passed, 881 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 1045 s
   PASS  gatesim      24 of 24 items passed, 1129 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  faults       16 of 32 items passed, 584 s
   figures: ... synth_cells=33891 ... cell_area_um2=6205.6 ... power_mw=52.616 period_ns=0.67817
            setup_slack_ns=0.028491 hold_slack_ns=0.010139
   SIGNOFF FAIL gannet_cfr_fast_area (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
   PASS  faults       32 of 32 items passed, 602 s      (--only faults, after the disk was freed)

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 2.0 (r28)
     - Release 2.1
     - Limit or goal
   * - Starting utilization
     - 56.7%
     - 53.7%
     - 53.0%, missed
   * - Routed utilization (floorplan check)
     - 61.7%
     - 57.6%
     - 58.7%
   * - Standard cells routed (``cell_area_um2``)
     - 7,467.2 µm²
     - 6,205.6 µm²
     - 6,338 µm²
   * - Synthesized cells, registers
     - 40,001, 8,529
     - 33,891, 6,939
     -
   * - Routed cells, engine gate copies
     - 47,400, 552
     - 39,401, 296
     -
   * - Setup at SS, sign-off timer
     - +27.0 ps
     - +28.5 ps
     - at least 13.6 ps
   * - Setup at SS, flow's timer with joint input timing
     - +23.2 ps
     - +22.4 ps
     - at least 13.6 ps
   * - Hold at FF, sign-off timer / flow's timer
     - +9.1 / +7.9 ps
     - +10.1 / +10.6 ps
     - positive
   * - Stall registers, setup at SS / hold at FF
     - +110.8 / +14.5 ps
     - +63.3 / +13.0 ps
     - positive
   * - SLVT share
     - 12.2%
     - 15.1%
     - at most 28%
   * - Power at TT on the workload, sign-off
     - 56.69 mW
     - 52.62 mW
     - 54.66 mW
   * - Logic's power, SRAMs counted once
     - 21.82 mW
     - 17.75 mW
     - 19.78 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 4.8 / 5.0 mV
     - 4.40 / 4.41 mV
     -
   * - Drop with the monitor's 1.6 mA along the landings
     - 6.17 / 6.01 mV
     - 5.22 / 5.30 mV
     - 6.3 mV
   * - Scan chains (``clk``, ``pclk``)
     - 7 x 1,205, 94
     - 7 x 977 to 978, 94
     - within one flop
   * - Model check
     - 4,500 of 4,500
     - 4,500 of 4,500
     -
   * - Wire length
     - 377,164 µm
     - 344,208 µm
     -

The logic's power is the sign-off's power less the SRAMs': the specification's
29.4 mW and the 5.464 mW that their views add (``make area-tables``). By unit
it fell most in the clock tree (6.60 to 4.83 mW), the scan (3.61 to 2.44 mW)
and the apply lanes (2.92 to 2.25 mW). These figures rest on the SRAMs'
typical views and are estimates.

The own checks passed on the final layout (``make own-checks-area``): floorplan
and chains, scan shift of all eight chains, unknown outputs, the stall report,
the model check, the access check (corridor, landings, abstract) and the
landing drop. The router left no violation. ``make area-equiv-stitched``
proved the netlist after chain stitching equal to the release's RTL.

The sign-off's mutants check passed with three survivors that it notes:
``table_request`` stuck at 1 in ``table_done`` (known since release 1.0), a
term of the sequencer's gap rule stuck at 0, and bit 6 of ``half_square``
stuck at 0 in the scan's low-half comparison between lanes, which no bench
run sees. ``make area-compare`` caught that mutant with one difference in 2,000
scans, and with 518 once its scans gained the kinds of samples of the
release's mutant campaign (``doc/verification.rst``).
