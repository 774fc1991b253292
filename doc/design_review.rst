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

       Planted fault ``short_pass_gap`` fails ``+case=collisions``
       (r13).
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

       Planted fault ``stalled_peak_list`` fails ``+case=workload``
       (r13).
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

       Planted fault ``late_window_dropped`` fails ``+case=collisions``
       (r13).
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
       APB access in the first ``pclk`` cycle after the reset; the ingress
       reset bench (``tb/gannet_cfr_reset_tb.sv``, ``make bench-reset``) with
       an ingress beat carrying a strobe offered from inside ``rst_n``
       through its release, at four phases of ``clk``, checking
       ``s_axis_tready`` low at the first two edges after the release and the
       egress bit-exact from that beat. The grade's mutants of the reset of
       ``ingress_ready`` fail it (r40).
     - closed
   * - R6
     - A strobe 100 beats into symbol 11 started symbol 12 in the buffer of
       symbol 10, which the engine still held, and overwrote it before its
       drain.
     - serious
     - The symbol after a cut takes the cut symbol's buffer, and the buffer
       choice alternates only after a complete symbol.
     - ``+case=framing`` with strobes 1, 100 and S − 1 beats early

       Planted fault ``cut_takes_engine_buffer`` fails ``+case=framing``
       (r13).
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

       Planted fault ``iterations_unchecked`` fails ``+case=range``, and
       ``high_symbol_processed`` fails ``+case=framing`` (r13).
     - closed
   * - R8
     - After a short ``rst_n`` pulse the block processed with thresholds of
       zero, lost the sample-1024 registers and did not tell the host.
     - serious
     - ``rst_n`` sets ``ITERATIONS`` to 0 and sets the sticky ``CORE_RESET``
       bit, and the tables and their centre registers keep their contents.
     - ``+case=reset_core_a +reset=core``, output checked as unprocessed and
       ``STATUS`` read

       Planted fault ``core_reset_unflagged`` fails
       ``+case=reset_core_a`` (r13).
     - closed
   * - R9
     - On a die of 189.8 × 158.1 um the keep-out ends 1.9 um below the north
       row, and the channel of tables 0 and 1 opened onto its M1 to M4
       blockage.
     - serious
     - First fix: no macro or channel mouth in the band above the keep-out,
       with tables 2 and 3 turned in the south-east corner. R17 replaces it.
     - CI floorplan check, which limits each channel mouth to 5 um over the
       keep-out's columns (2.75 um placed, r11)

       Planted fault ``keepout_wire`` fails the floorplan check on the
       routed DEF (r13).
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

       Planted fault ``egress_credit_over`` fails ``+case=smoke
       +bp=200`` (r13).
     - closed
   * - R12
     - I = −18,071, Q = 8,570 and T = 20,000 give a CORDIC excess of −3, so
       the pulse would add to the peak.
     - minor
     - The excess is clamped at zero in the model and the RTL.
     - ``+case=collisions``, which contains that sample

       Planted fault ``unclamped_excess`` fails ``+case=collisions``
       (r13).
     - closed
   * - R13
     - The first strobe after reset and a strobe after unframed beats were
       counted as framing errors.
     - minor
     - Only a cut symbol or a ``sym_num`` of 140 or more counts.
     - ``+case=framing``, ``FRAMING_ERRORS`` read back after each case

       Planted fault ``first_strobe_error`` fails ``+case=framing``
       (r13).
     - closed
   * - R14
     - The current symbol uses table 0 and the host writes table 1 while the
       stall closes the engine's SRAM clock gates. If the stall reached every
       table, the write would be acknowledged without error and lost.
     - serious
     - The stall gates only the engine's buffer and the table it reads. The
       host's port of every other table and the stream's port of the other
       buffer have their own clock-gate enables, without the stall. The
       design already worked this way, so no change was needed.
     - ``+case=table_stall``, which rewrites table 1 during three symbols at
       the peak-list limit that use table 0 and then uses it bit-exact. A
       probe bound into the design for the project's own runs counts 15 writes
       of table 1 in stalled cycles (``make bench-probes``, r10)

       Planted fault ``stall_gates_every_table`` fails
       ``+case=table_stall`` (r13).
     - closed
   * - R15
     - With back-to-back beats and unframed beats before symbol k + 2, the
       refill of word v lands on the beat that drains word v + 34 of the same
       macro, which a single-port macro cannot serve in one cycle.
     - serious
     - The drain reads first and the packed refill word waits a cycle. A
       word waits at most one cycle, because a macro is drained at most once
       in eight beats. The design already had this arbitration. An assertion
       in the ingress now fails if a waiting word is ever replaced.
     - ``+case=refill_gaps`` at ``+gap=0``, 13 symbols with 0 to 7 unframed
       beats between them, bit-exact, with 950 waiting refills counted by the
       probe (r10)

       Planted fault ``refill_before_drain`` fails ``+case=refill_gaps``
       (r13).
     - closed
   * - R16
     - ``presetn`` rises just before a ``pclk`` edge and the host starts a
       write at once. The front end leaves reset during the access phase, so
       a reset value of ``pready`` high would end the write unserved, and a
       front end that starts only on a setup phase would hang.
     - serious
     - ``pready`` resets low and the front end starts a transfer from
       ``psel`` alone, so it serves a transfer whose setup phase it did not
       see. The design already did so. The interface document states it.
     - ``+case=reset_apb +reset=apb``: a write of a threshold in the first
       cycle after ``presetn`` released 0.3 ns before and 0.3 ns after an
       edge, OKAY and read back, with ``pready`` checked low during the
       reset

       Planted fault ``pready_reset_high`` fails ``+case=reset_apb``
       (r13).
     - closed
   * - R17
     - Tables 2 and 3 lay turned by 90 degrees. A FinFET memory has one fin
       and gate direction, so a turned macro cannot be built, and its M4
       supply pins would run along the M5 straps. Their pins also left 1,499
       router markers that eight attempts could not clear.
     - serious
     - Every macro stands upright. The eight 256x128 macros stand in one
       north row, 173.8 um of the core's 191.7 um, buffers at the west end
       and tables at the east end. The row ends 2.8 um above the keep-out,
       and at most half of a channel mouth lies over its columns (R18).
     - CI floorplan check (orientation, gap above the keep-out, mouth
       overlap), and the routing and DRC checks of the sign-off on the new
       layout (r10, r11)

       Planted faults ``rotated_macro`` and ``overlapping_macro`` fail
       the CI floorplan check (r13).
     - closed
   * - R18
     - The first rule for the north row allowed at most 3 um of a channel
       mouth over the keep-out. Since the die follows the netlist's area,
       1.5% fewer cells (or the plan's estimate of 4,600 um²) leaves no legal
       place for the row.
     - serious
     - The mouth limit is half the channel, 5 um, which keeps the pins of the
       macro on the keep-out's side within 5 um of rows and holds for cores
       down to 186 um wide. The floorplan script stops when a rule fails.
     - Floorplan script and CI floorplan check; 2.75 um placed (r11)
     - closed
   * - R19
     - The block took the whole 2% of static drop from its M9 pins, while
       the chip's grid drop adds to it.
     - serious
     - The block's share is 1%, 6.3 mV per rail, and the chip's grid has the
       other 1%.
     - The sign-off's IR figure against 1% in the README's table (r11)
     - closed
   * - R20
     - The plan sent the buses across the keep-out on M5 to M7, but M5 and M7
       are vertical in the kit. The table buses leave their channel east of
       the keep-out while their loads lie west of it.
     - minor
     - East-west wires cross on M6, with 281 tracks over the keep-out, or pass
       above or below it on M4. The specification names the table buses as
       the main traffic.
     - Global route without overflow and detailed route without markers on
       the new floorplan (r10, r11)
     - closed
   * - R21
     - The die was 1.1965:1, because equal margins around a 1.2:1 core make
       the die narrower than 1.2:1. Some listed positions and clearances were
       rounded or measured in two ways.
     - minor
     - The die is set to exactly 1.2:1 from the row count. The specification
       lists the positions of the layout and the shortest distance to the
       keep-out.
     - CI floorplan check, aspect ratio within 0.001 (r11)
     - closed
   * - R22
     - The macro halo was not stated, and the power-grid table still showed
       tables 2 and 3 in the south-east.
     - minor
     - Rows stop 1.08 um from every macro and the macro grid has a 1 um halo.
       The table gives one row of eight macros.
     - Sign-off's placement, grid and IR checks (r11)
     - closed
   * - R23
     - The chip times its scan chains in ``shift`` through the block, but the
       hand-off of release 1.0 had timing models of ``func`` only, so the
       chip's shift analysis had no arcs for ``scan_in``, ``scan_out``,
       ``scan_en`` or ``test_mode``.
     - serious
     - ``make handoff-shift`` writes a ``shift`` model for each corner, one
       session a corner, with ``scan_en`` and ``test_mode`` left free so that
       they get arcs. Release 1.1 commits them in ``views/1.1/shift``.
     - Model check of both modes (r15 on the release 1.0 layout, r17 on the
       release 1.1 layout), and ``[[rebuilt]]`` of the 1.1 shift models in
       the release 1.1 sign-off
     - closed
   * - R24
     - The model check compared each arc at one point of its table (0 slew,
       8 fF), so an error elsewhere in a table, at the slews and loads that
       the chip presents, went unseen.
     - minor
     - Each arc is compared at three clock slews, three data slews and three
       loads that span the chip's range, the port driver's slew and 8 fF
       among them, with the same bound.
     - Model check, 4,500 comparisons a layout; a model with one value
       raised 10% at an off-centre point fails it and passed the check of
       r12 (r15)
     - closed
   * - R25
     - The shift-mode constraints budget ``scan_in[7]`` and ``scan_out[7]``
       against ``clk``, although chain 7 holds ``pclk`` flops.
     - minor
     - Release 1.2 has shift constraints of its own
       (``constraints/gannet_cfr_shift_1_2.sdc``) that budget both ports
       against ``pclk``. Releases 1.0 and 1.1 keep theirs, because the clock
       tree stage reads them and their databases must rebuild unchanged.
     - Release 1.2 sign-off, mode ``shift`` at SS: ``scan_in[7]`` to
       ``u_reset_apb_pclk.stage1/SI`` +5502.0 ps and ``scan_out[7]`` +5443.8
       ps, both against ``pclk``; the 1.2 shift models carry the two ports'
       arcs against ``pclk`` (r19)
     - closed

The floorplan of R17 was reviewed again in the same way, with only the
requirements and the revised specification, and R18 to R22 came from that
review. It found the core and die sizes, the gap above the keep-out, the
channel capacity (534 nets against 641 vertical tracks), the pin stretches,
the clock-pin reach and the stall's reach sound.

The review found the engine window, the refill lead, the latency, the stall
net timing, the SRAM paths at SS, the pin counts, the SLVT share and the cell
estimate sound. Static IR drop could not be judged before the strap pitches
are set.

Monitor access (release 1.3)
----------------------------

The plan for release 1.3, the monitor corridor and supply landings, was
reviewed in the same way, and changed for each finding below. The review found
the keep-out's bounds, the room for a 2.0 um corridor between any two strap
pairs (5.088 um), the south edge free of pins east of x 86 um, the corridor's
end below the macro row, the keep-out free of block metal under the landings,
the frozen table with no cell change, and the timing cost of short detours
sound.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - The corridor lies between strap pairs, so every strap shape over the
       keep-out stays inside the abstract's M5 obstruction. A V4 from the
       monitor's M4 onto a ``VDD`` landing lands in an obstruction, which a
       router reads as metal of no net, so the monitor has no legal supply.
     - serious
     - ``monitor/abstract.py`` opens the M5 obstruction around each landing
       with the wide-metal spacing of 0.072 um, and over the corridor from
       y 0 to the keep-out's top.
     - ``make ma-check-access`` item ``landing_access``: each of the six
       landings clear of M5 obstruction and with a legal V4 site; fails on an
       abstract with an obstruction over a landing. Planted fault
       ``landing_obstructed`` fails ``rebuilt`` (r22)
     - closed
   * - A2
     - The monitor's current returns through the block's V5 to V8 cuts and M6
       to M9 straps, which also feed the cells around the keep-out. No run
       carried it, so a current above (6.3 mV - d)/R would break the block's
       share of the drop unseen.
     - serious
     - The block allows the monitor 1.6 mA a rail at the landings, drawn
       evenly along them. The specification derives the added drop from the
       kit's resistances and adds the sign-off's drop around the keep-out.
       Drawn at one point, the allowance is 0.3 mA.
     - ``make ma-landing-drop`` on the release 1.3 sign-off's IR run: 5.5 mV
       on ``VDD`` and 6.0 mV on ``VSS`` with the current along the landings;
       a single point would give 15.7 and 16.4 mV (r22)
     - closed, with the draw rule
   * - A3
     - Counted from the die's origin, straps at 0.30 + k x 5.4 um give four
       pairs inside the keep-out where the layout has three, so a script
       written to a fixed count leaves a pair obstructed or misses one.
     - minor
     - ``monitor/landings.tcl`` finds the straps by their overlap with the
       keep-out's M1 blockage and prints each landing it makes.
     - The stage made six landings, and ``make ma-check-access`` item
       ``landings`` finds the same six straps over the keep-out in the final
       DEF (r22)
     - closed
   * - A4
     - A net rising from M4 to M6 inside the corridor must move its via stack
       out of it, which changes its M4 and M6 segments, and another net on
       that track can block the move.
     - minor
     - Only the nets' corridor statements are taken out, every other net is
       held, and the router reconnects the rest, so M4 and M6 segments of the
       corridor's nets may change. The goal on rerouted nets counts the 135
       nets of the survey and the 115 whose M4 or M6 wire shares a track with
       one of their vias near the corridor.
     - Goal ``nets_rerouted`` at most 250, set before the first run on the
       release build (r21); the stage rerouted 135 (r22)
     - closed

Speed grade at 1474.56 MHz (release 2.0)
----------------------------------------

The plan for release 2.0, the same block at 678.168 ps in release 1.3's
outline, was reviewed in the same way, by reading and arithmetic, and changed
for each finding below. The review reported no fault in the egress budget of
327 ps against the mean clock arrival, the SRAM read paths, the latency limit
at the bench's spacing or the scaled macro power. That is not a finding that
they are sound, and each is judged by the sign-off instead.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - One added apply stage makes the read-to-write-back latency L even, so
       word 108 is read while word 100 is written back in the same macro, in
       every cycle from cycle L of every pass, and the gap rule fails too.
     - serious
     - ``APPLY_LATENCY`` is a parameter, 5 in the grade (two stages and one
       pad register added). Elaboration refuses an even value or one below
       5, and the gap rule is computed from it.
     - An assertion in the engine fails when a buffer macro is read and
       written in one cycle, live in every bench run. Fault
       ``even_latency`` (L = 6) stops elaboration, and
       ``even_latency_unchecked`` (L = 6 without that check) fires the
       assertion in every run (r25, sign-off faults r28)
     - closed
   * - S2
     - With the stall holding an added excess stage, six peaks in six
       consecutive scan cycles stop the only unit that drains the queue, and
       ``s_axis_tready`` stays low for good.
     - serious
     - The excess stages and the queue output register run on the clock that
       ignores the stall. Stages of the scan, pulse fetch, apply lanes and
       sequencer are held.
     - An assertion fails when the stall stays high for more than C cycles
       without a queue pop. Fault ``stall_held_excess`` fires it in the
       workload, collisions, config_live, reset_apb and table_stall runs
       (r25, r28)
     - closed
   * - S3
     - The stall's required time is set by a gate's clock pin, which leads the
       leaves by the tree below the gate. At 678 ps the margin of release 1.1
       is about +32 ps, and each buffer level below a gate takes about 20 ps.
     - serious
     - The layout copies each engine gate that the stall drives for every
       group of up to 16 neighbouring registers before the tree is built
       (``fast/gates.tcl``, 552 copies), and the tree balances above them.
       Four kept stall copies each drive one group of gates.
     - The baseline ran through the tree (r24: +89.2 ps at SS with the
       gates near the root). With the copies, +183.0 ps setup at SS and
       +81.6 ps hold at FF at the worst gate after the tree (r25), and the
       stall report at both corners on the routed layout (r28: +110.8 ps setup at SS, +14.5 ps hold at FF over the five stall registers)
     - closed
   * - S4
     - The allowance of 15 added cycles per peak was taken from a symbol
       without clustered stalls. With 32 peaks in 32 consecutive scan cycles
       the bound is 69,264 cycles, and a stage inside the micro-rotation loop
       would double C.
     - serious
     - The grade adds no cycle to a peak's turnaround, at most 2 where the
       gap rule binds, and keeps C at 12. The excess's new stages lie outside
       the micro-rotation loop.
     - ``make fast-bench-dense``: 32 peaks in 32 consecutive words in every
       iteration, 68,940 cycles against 70,000 (r25)
     - closed
   * - S5
     - 678.2 ps signs off about 1474.49 MHz, not 1474.56 MHz.
     - minor
     - ``constraints/gannet_cfr_fast_func.sdc`` sets 678.168 ps.
     - The sign-off's ``sdc`` check against the locked limit of
       0.678168 ns (r28)
     - closed
   * - S6
     - Counted from the grid's origin four strap pairs would cross the
       keep-out, so a script written to a fixed count can miss a strap.
     - minor
     - ``fast/landings.tcl`` finds the straps by their overlap with the
       keep-out's blockage, as release 1.3 does.
     - "Made 6 supply landings over the keep-out" in the power stage, and the
       access check's item ``landings`` on the new layout (r28)
     - closed
   * - S7
     - Stall copies decided from the same registers are merged by synthesis
       into one driver, and an assertion comparing them can never fail.
     - minor
     - The four stall copies are registers of their own, kept through
       synthesis, each loaded with the same decision.
     - An assertion compares the copies with the stall in every cycle
       outside scan shift. Fault ``stall_copy_broken`` (one copy a cycle
       late) fires it in five runs (r25, r28)
     - closed
   * - S8
     - A change to the M9 straps changes the supply pins, and an M5 strap
       added below y 55.8 um can land in the corridor.
     - minor
     - The grade keeps release 1.0's grid settings unchanged, and the
       corridor is blocked on M5, V4 and V5 from the floorplan on.
     - The abstract equals ``views/1.3/gannet_cfr.lef`` (sign-off
       ``rebuilt``) and the access check passes on the new layout (r28)
     - closed

Area recovery of the grade (release 2.1)
----------------------------------------

The plan for release 2.1, release 2.0 with a smaller netlist, was reviewed in
the same way and changed for each finding below. The review reported no fault
in the drop-in abstract, the corridor and landings, the drop with the
monitor's current or the power accounting. That is not a finding that they
are sound, and each is judged by the sign-off and the own checks instead.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - A synthesis or gate-group change made for release 2.1 in the grade's
       script or settings changes release 2.0's netlist and views, and a
       synthesis change moves release 1.0's database, so every release fails
       ``rebuilt``. Free registers would merge the stall copies.
     - serious
     - Release 2.1 has its own synthesis script (``tools/synth_area.tcl``)
       and settings file (``area/settings.tcl``), read through the flow's
       settings hook that only its build sets. The grade's script, settings
       and ``fast/`` stay unchanged, and registers stay kept.
     - With release 2.0's settings the release's build gave release 2.0's
       netlist byte for byte (r30). Releases 1.0 to 2.0 rebuilt with their
       layouts byte for byte and signed off in the release run (r35). Fault
       ``stall_copy_broken`` fails on the release's sources (r34)
     - closed
   * - G2
     - At the floorplan the registers are plain flops and the gate copies
       are missing, so a change that moves area into placement repair meets a
       floorplan goal while the routed area stays.
     - serious
     - Starting utilization is measured at the floorplan as before, and the
       routed figure must fall from 61.7% by at least as many points
       (``make area-check-utilization``, goal ``cell_area_um2`` at most
       6,338 µm²).
     - Both figures in the baseline and in every attempt (r30 to r33). The
       release: 53.7% starting, 57.6% routed against 58.7%, 6,205.6 µm² of
       cells (r34)
     - closed
   * - G3
     - Merging a register joins its two stages' logic, so two halves with
       +100 ps each come to about −300 ps, and every grade stage was added for
       a failing path.
     - serious
     - A register goes only where its two slacks added exceed the period less
       the flop's times by 5% of the period. The cut falls on release 1.1's
       arithmetic, and each change names the row of the baseline that called
       for it.
     - The slack of every register group (r30): no arithmetic stage passes
       the rule. No stage was merged. The attempts rebuilt the lanes' and the
       scan's arithmetic (r31, r32) and moved a pure delay (r33)
     - closed
   * - G4
     - The apply path's only pure delay is the write pad, and removing it
       gives an even L, which the grade's elaboration refuses.
     - minor
     - L stays odd wherever it changes, with the elaboration check, the gap
       rule and the two-lane L derived again.
     - L stays 5: no change touched the apply path's latency, and the lanes'
       pipeline kept its stages (r31). Faults ``even_latency`` and
       ``even_latency_unchecked`` fail on the release's sources (r34)
     - closed
   * - G5
     - Judged at placement alone, an attempt misses what the tree takes (up
       to 15 ps in release 2.0's baseline) and the stall's enables.
     - minor
     - Each attempt is judged placed and after the tree with the gate copies,
       at SS and FF, before routing.
     - The records r31 to r33, with the stall's enables after the tree
     - closed
   * - G6
     - At 48 cycles a sample the latency is at least 204,288 cycles, above
       the 176,648 that the plan applied to every run.
     - minor
     - The latency limit is 176,648 cycles at 40 cycles a sample and
       211,976 at 48.
     - ``make area-bench`` 170,246 cycles against 176,648 and ``make
       area-bench-48`` 204,294 against 211,976 (r34)
     - closed
   * - G7
     - Any positive setup slack passed, while any change that cost margin
       was refused, which every downsizing does.
     - minor
     - Setup at SS at least 13.6 ps, 2% of the period, on the sign-off timer
       and on the flow's own timer with joint input timing, hold positive at
       FF on both. A change is refused only when it breaks an invariant.
     - Sign-off timer +28.5 ps setup at SS and +10.1 ps hold at FF, flow's timer with joint input timing +22.4 ps and +10.6 ps (r34)
     - closed
