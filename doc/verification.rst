Gannet-CFR verification plan
============================

The self-checking testbench ``tb/gannet_cfr_tb.sv`` drives the block at its
ports and compares every egress beat with the bit-exact model in ``model/``.
Each run reads one case from ``tests/cases``, which ``model/make_cases.py``
writes from the model: the register setup, the ingress beats, the expected
egress beats, the APB operations issued at given ingress beats and the final
read-backs. The expected stream never depends on the ingress rate or on
egress backpressure, so a case can run at any rate.

Bench runs
----------

The same twelve runs are the sign-off's bench and run in ``make bench``. The
run names are their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it shows
   * - ``+case=workload +gap=39 +figures``
     - Three symbols at the nominal rate, the last at the peak-list limit with
       four iterations. Prints the cycles and stall cycles of that symbol and
       the latency, and gives the activity for power.
   * - ``+case=smoke +bp=200``
     - Three symbols with back-to-back ingress and long stretches of
       ``m_axis_tready`` low. Beats before the first strobe are dropped.
   * - ``+case=framing``
     - Symbols cut 1, 100 and S − 1 beats early, unframed beats, ``sym_num``
       of 200 and 255, and the ``FRAMING_ERRORS`` count.
   * - ``+case=collisions``
     - Apply passes at odd word distances, peaks at both ends of the symbol,
       the last-word push and the clamped excess.
   * - ``+case=saturation``
     - Full-scale samples that saturate the scale and the apply.
   * - ``+case=bypass``
     - Schedule bypass bits and ``ITERATIONS`` of 0.
   * - ``+case=config_live``
     - Configuration and table writes during traffic, and an access to the
       table in use that waits with ``pready`` low.
   * - ``+case=range``
     - Refused writes, unmapped addresses, read-only registers and reserved
       bits.
   * - ``+case=reset_core_a +reset=core +case2=reset_core_b``
     - ``rst_n`` in mid-traffic with a write in flight, then the reset values
       and an access in the first cycle after the reset.
   * - ``+case=reset_apb +reset=apb``
     - ``presetn`` while a table write waits, ``pready`` low under
       ``presetn``, and a write in the first ``pclk`` cycle after each of two
       releases, just before and just after an edge.
   * - ``+case=table_stall +gap=0``
     - Table 1 rewritten while three symbols at the peak-list limit stall on
       table 0, then used by a later symbol.
   * - ``+case=refill_gaps +gap=0``
     - Thirteen symbols at one beat a cycle with 0 to 7 unframed beats between
       them, so that drain reads and refill writes meet on one buffer macro.

``make bench-lanes2`` runs ``+case=smoke2`` on the two-lane build, and
``make lanes3-refused`` checks that three lanes stop elaboration.

Probes
------

Two runs only show their hazard if it actually occurs. ``make bench-probes``
binds counters into the design (``tb/probes``) for the project's own
simulator runs and fails when a count stays under its minimum. The sign-off
never compiles them.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Run
     - Count
     - Minimum
     - Seen
   * - ``+case=table_stall +gap=0``
     - writes of table 1 in stalled cycles
     - 10
     - 15
   * - ``+case=refill_gaps +gap=0``
     - refill writes waiting for a drain read
     - 100
     - 950

Assertions in the RTL stop a run when a buffer macro is read and written in
one cycle by the engine, when a word is read before its write-back, when the
stream reaches into the engine's buffer, and when a waiting refill word would
be replaced.

Own checks on netlists and layouts
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Check
   * - ``make xcheck-rtl``, ``make xcheck``
     - Four-state simulation of the RTL and of the placed or final netlist,
       in which no control output is unknown after reset
   * - ``make scan-shift``
     - A pattern shifted through each of the eight chains of the placed or
       final netlist
   * - ``make check-floorplan``
     - Outline, utilization, keep-out, macro orientation and clearances,
       channels, pin edges and order, SLVT share, routing layers and chains
   * - ``make stall-report``
     - The stall net's worst setup and hold slack and buffer depth from routed
       timing at SS and FF

The sign-off command checks the rest: the bench on the RTL and on both
netlists, coverage, mutants, equivalence, crossings, timing, layout, power,
IR drop, DRC and LVS.
