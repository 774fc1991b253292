r33: attempt 3, the scan's delay stage at its outputs and synthesis at high effort
==================================================================================

After r32 the scan's third stage only held I² + Q², the four samples, their
position and the valid bits for a cycle (269 registers), and the grade's
synthesis ran at medium effort.

- The attempt moves that delay to the narrowest point of the scan, after the
  window: the comparison takes I² + Q² straight from the second stage, and the
  window's pushes and finish are registered once more on their way out (45
  registers). Every path keeps the logic that it had, between other
  registers, and the scan's latency stays the same. The window state is
  cleared at each iteration start, which now sees the data a cycle earlier, so
  the move holds only if nothing is in flight then and the threshold and the
  window hold during a scan. Two assertions in the scan fail otherwise. Both
  hold on every bench run and on ``make area-compare``. ``make
  area-compare-anytime`` draws starts and thresholds at random cycles inside
  the scans as well, which the sequencer never does: the outputs then differ
  (277 differences in 2,000 scans) and the assertions fire (140 starts in
  flight, 130 threshold changes).
- Synthesis runs at high effort (``tools/synth_area.tcl``), which the
  synthesis tool offers for about 2.5% less period times area. The grade's
  script and its netlist stay as they were.

This is not the merge of two stages that the slack rule of the design review
governs: no logic moves across a register. The placed slack rose from +30.0
to +40.1 ps and the tree's from +18.6 to +20.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 2.0 (r30)
     - Attempt 1 (r31)
     - Attempt 2 (r32)
     - Attempt 3
   * - Synthesized cells, registers
     - 40,010, 8,529
     - 37,079, 7,601
     - 35,340, 7,161
     - 33,900, 6,939
   * - Standard cells at the floorplan (µm²)
     - 6,002.8
     - 5,515.4
     - 5,244.2
     - 5,109.5
   * - Starting utilization
     - 56.7%
     - 55.1%
     - 54.2%
     - 53.7%
   * - Routed standard cells (µm²)
     - 7,467.2
     - 6,783.0
     - 6,429.0
     - 6,205.6
   * - Routed utilization
     - 61.7%
     - 59.5%
     - 58.3%
     - 57.6%
   * - Placed, setup SS (ps)
     - +25.3 (r25)
     - +30.5
     - +30.0
     - +40.1
   * - After the tree, setup SS / setup FF (ps)
     - +17.3 (r25)
     - +15.0 / +147.5
     - +18.6 / +126.8
     - +20.3 / +159.3
   * - After the tree, hold SS / hold FF (ps)
     - +25.1 / +12.0 (r24)
     - +26.1 / +12.0
     - +26.8 / +12.0
     - +30.3 / +12.0
   * - Stall enables after the tree, setup SS / hold FF (ps)
     - +183.0 / +81.6 (r25)
     - +171.4 / +83.4
     - +192.5 / +79.7
     - +169.7 / +90.9
   * - Routed, flow's timer with joint input timing, setup SS / hold FF (ps)
     - +23.2 / +7.9 (r28)
     - +21.9 / +9.1
     - +24.1 / +9.8
     - +22.4 / +10.6
   * - SLVT share after the tree
     - 12.2% (routed)
     - 10.3%
     - 15.7%
     - 15.4%

Cell area by unit at the floorplan (µm²):

.. code-block:: text

   unit                    r30      r31      r32      r33
   apply lanes          1992.3   1450.1   1438.7   1437.4
   scan                 1369.8   1412.9   1163.5   1075.2
   excess                590.4    595.8    589.1    570.2
   egress                472.2    479.4    478.0    467.3
   register file         395.1    394.8    393.6    390.3
   engine                227.6    226.1    225.8    224.4
   sequencer             216.4    217.1    217.8    211.2
   pulse fetch           198.2    199.4    198.7    197.2
   other                 540.8    539.8    539.0    536.3
   total                6002.8   5515.4   5244.2   5109.5

Starting utilization fell by 3.0 points and the routed figure by 4.1, and the
routed cells take 6,205.6 µm², under the goal of 6,338 µm². 53.7% misses
53.0% by 228 µm². This is the best of the three attempts, and the release
goes on from it.

What limits it: the lanes and the scan now hold 2,513 µm², most of it
adders that every sample needs at this clock, and the rest of the block is
release 1.1's logic with the grade's stages, every one of which was added for
a path that failed or nearly failed (r24, r25). The registers that pass the
merge rule are delays whose removal would change the cycle timing. Left out on
purpose: a shallower egress FIFO, which would change when ``s_axis_tready``
falls under backpressure, and a second read of each scanned word from the
idle buffer macro in place of the samples' copies, which would add a port
access that the hazard checks of release 1.0 do not cover.
