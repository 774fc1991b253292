r09: the project's own checks on bad inputs
===========================================

Each check that the project writes was run once on an input made bad on
purpose, to see it fail. The bad inputs were scratch copies and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - Result
   * - ``model/test_model.py``
     - model copy without the clamp at zero; copy with the thesis' 1571 for
       half pi
     - ``test_cordic_r12`` failed (4, 4) against (0, 0); the round-trip test
       failed
   * - Testbench
     - a stand-in design that corrupts one egress beat; one that releases a
       sample 9 cycles after its ingress beat
     - BENCH FAIL naming the beat, the values and the time; the 8-cycle check
       passed at 8 and failed at 9
   * - Testbench, mutants
     - 50 mutants drawn by the sign-off command
     - 48 caught (r03); the two survivors cannot be told apart at the pins
   * - ``make lanes3-refused``
     - ``LANES_REFUSED=4``, a lane count that elaborates
     - failed with "elaboration passed"
   * - ``flow/check_floorplan.py``
     - table 0 moved next to the keep-out; a signal wire on M3 across the
       keep-out; every LVT cell turned SLVT
     - 5 failures (clearance, band, partners, supply pins); "no signal wire or
       via on M3 in the keep-out (1 found)"; "SLVT share 100.0%"
   * - ``make equiv``
     - netlist copy with one AND2 turned into OR2
     - NOT-EQUIVALENT (exit 1), naming that gate
   * - ``scripts/scan_shift.py``
     - netlist copy with one SI tied low; one with one scan enable tied low
     - chain 3 broken after 400 flops; 982 of 984 bits wrong on chain 3
   * - ``scripts/xcheck.py``
     - netlist copy in which ``pready``'s register loses its reset; RTL copy
       without the credit counter's reset
     - ``pready`` unknown in all samples; ``s_axis_tready`` unknown

The stall report (``make stall-report``) is a measurement, not a pass or fail
check; it fails only when it finds no stall register or prints no figures.
