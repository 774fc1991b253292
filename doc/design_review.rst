Gannet-CFR design review
========================

Before design work began, the plan was reviewed against the requirements by
working concrete cases through it and recomputing its budgets. Each fault below
was shown with a failing case, and the specification carries its fix. A later
change to the architecture is reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With peaks at samples 8 and 2040, the second apply pass reads words
       510 to 1 before the first pass has written them back, so the output is
       not bit-exact.
     - serious
     - Before each pass and before the next scan the sequencer waits the
       smallest gap g ≥ d + L − 511 with the parity of d.
     - ``+case=collisions`` (consecutive peaks at odd word differences and
       the pair at 8 and 2040, bit-exact), with assertions in the engine that
       a buffer macro is never read and written in one cycle and in the
       sequencer that no word is read before its write-back
     - closed
   * - R2
     - When the stall gates the peak list, the excess's writes during a long
       stall are lost and the stall never releases.
     - serious
     - The peak list's clock gate, enable and write pointer belong to the
       excess and run through the stall, and its write goes before the
       sequencer's read.
     - ``+case=workload`` at the peak-list limit with ``WINDOW`` = 4,
       bit-exact
     - closed
   * - R3
     - A CORDIC doing 22 micro-rotations in series gives one peak every 25
       cycles, and a symbol at the peak-list limit then takes 70,560 cycles.
     - serious
     - Vectoring and rotation are separate units in series, so C ≤ 13, and
       the stall drops once 32 peaks are accepted. A symbol takes at most
       69,264 cycles.
     - ``+case=workload``: 68,007 cycles with 265 stall cycles (r03)
     - closed
   * - R4
     - With ``WINDOW`` = 4 and samples 2041 and 2045 over the threshold, two
       windows close in the last scan cycle and the queue loses one peak.
     - serious
     - A window still open at sample 2047 is pushed one cycle after the last
       word.
     - ``+case=collisions``, a symbol with only samples 2041 and 2045 over
       the threshold
     - closed
   * - R5
     - With ``rst_n`` held low, a host write hung for about 1,000 ``pclk``
       cycles and then took effect, and ``presetn`` during a waiting table
       write could overwrite word 0 of the table.
     - serious
     - Four reset synchronisers. The APB front end answers ``pslverr`` from
       its copy of ``rst_n``, the ``clk`` half ignores requests under its copy
       of ``presetn``, and the holding registers take no reset.
     - ``+case=reset_core_a +reset=core`` with a write in flight and
       ``+case=reset_apb +reset=apb`` with a table write waiting, each with an
       access in the first cycle after the reset
     - closed
   * - R6
     - A strobe 100 beats into symbol 11 started symbol 12 in the buffer of
       symbol 10, which the engine still held, and overwrote it before its
       drain.
     - serious
     - The symbol after a cut takes the cut symbol's buffer, and the buffer
       choice alternates only after a complete symbol.
     - ``+case=framing`` with strobes 1, 100 and S − 1 beats early
     - closed
   * - R7
     - Four iterations at two lanes need 135,168 cycles against 81,920, and
       ``sym_num`` of 140 or more reads the schedule out of range.
     - serious
     - Out-of-range writes of ``ITERATIONS``, ``WINDOW`` and the thresholds
       end with ``pslverr``. A symbol with ``sym_num`` of 140 or more is
       released unprocessed and counted as a framing error.
     - ``+case=range`` for each out-of-range write, ``+case=framing`` for a
       strobe with ``sym_num`` = 200
     - closed
   * - R8
     - After a short ``rst_n`` pulse the block processed with thresholds of
       zero, lost the sample-1024 registers and did not tell the host.
     - serious
     - ``rst_n`` sets ``ITERATIONS`` to 0 and sets the sticky ``CORE_RESET``
       bit, and the tables and their centre registers keep their contents.
     - ``+case=reset_core_a +reset=core``, output checked as unprocessed and
       ``STATUS`` read
     - closed
   * - R9
     - On a die of 189.8 × 158.1 um the keep-out ends 1.9 um below the north
       row, and the channel of tables 0 and 1 opened onto its M1 to M4
       blockage.
     - serious
     - No macro or channel mouth in the band above the keep-out, 10 um
       clearance to every macro, buffers west and tables 0 and 1 east of the
       band, tables 2 and 3 turned in the south-east corner.
     - CI floorplan check, which fails under 10 um; 11.1 um placed (r02)
     - closed
   * - R10
     - In the stock orientation an unbuffered 84 um clock wire up the channel
       gives 99 to 143 ps of slew at the macro's clock pin against 60 ps.
     - serious
     - Each macro is oriented with ``clk``, ``ce_in``, ``we_in`` and
       ``addr_in`` at the channel mouth.
     - The sign-off's clock check on the routed design, which holds every
       clock pin, the macros' included, to 60 ps of slew at TT: passed (r05)
     - closed
   * - R11
     - ``s_axis_tready`` followed ``m_axis_tready`` in the same cycle, which
       left 96.8 ps for a path across the die that needs about 215 ps.
     - serious
     - ``s_axis_tready`` comes from a registered credit count, and the egress
       FIFO holds at least the release delay plus two samples.
     - ``+case=smoke +bp=200``, back-to-back ingress with long stretches of
       ``m_axis_tready`` low
     - closed
   * - R12
     - I = −18,071, Q = 8,570 and T = 20,000 give a CORDIC excess of −3, so
       the pulse would add to the peak.
     - minor
     - The excess is clamped at zero in the model and the RTL.
     - ``+case=collisions``, which contains that sample
     - closed
   * - R13
     - The first strobe after reset and a strobe after unframed beats were
       counted as framing errors.
     - minor
     - Only a cut symbol or a ``sym_num`` of 140 or more counts.
     - ``+case=framing``, ``FRAMING_ERRORS`` read back after each case
     - closed

The review found the engine window, the refill lead, the latency, the stall
net timing, the SRAM paths at SS, the pin counts, the SLVT share and the cell
estimate sound. Static IR drop could not be judged before the strap pitches
are set.
