r32: attempt 2, the scan's squares as column sums
=================================================

With the lanes of r31 in place, the scan held the largest area, 1,412.9 µm² at
the floorplan. Its squares were built as six nibble products for each 16-bit
half (608 registers), summed to half squares in the next stage (248 registers)
and added to I² + Q² in the third (128 registers). The attempt keeps the three
stages and the samples' copies, and changes what the first two hold.

- Each half is taken as a sign s and the other 15 bits w, each inverted when s
  is set, so that v² = w² + s (2w + 1). w² needs one row for each bit of w,
  its square and its products with the higher bits, 120 partial-product bits
  instead of the 270 of the six nibble products.
- The first stage sums each half's 16 rows in two column groups, bits 15 to 0
  with their carries (20 bits) and bits 31 to 16 without them (16 bits), 72
  registers for each lane instead of 152.
- The second stage adds the four group sums of a lane into I² + Q², and the
  third holds it for a cycle, as the old third stage did.

The sums are exact modulo 2\ :sup:`32`, and I² + Q² is at most 2\ :sup:`31`,
so every square equals the old one. ``make area-compare`` runs the release's
scan against the grade's on 2,000 scans as the sequencer runs them (start,
threshold, gaps, last word), with extremes and repeated values drawn often
for ties: 16,868 peaks, every push, position, sample and finish equal. A scan
whose rows miss the square bits fails it (1,714 differences).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0 (r30)
     - Attempt 1 (r31)
     - Attempt 2
   * - Synthesized cells, registers
     - 40,010, 8,529
     - 37,079, 7,601
     - 35,340, 7,161
   * - Standard cells at the floorplan (µm²)
     - 6,002.8
     - 5,515.4
     - 5,244.2
   * - Starting utilization
     - 56.7%
     - 55.1%
     - 54.2%
   * - Scan at the floorplan (µm²)
     - 1,369.8
     - 1,412.9
     - 1,163.5
   * - Routed standard cells (µm²)
     - 7,467.2
     - 6,783.0
     - 6,429.0
   * - Routed utilization
     - 61.7%
     - 59.5%
     - 58.3%
   * - Placed, setup SS (ps)
     - +25.3 (r25)
     - +30.5
     - +30.0
   * - After the tree, setup SS / setup FF (ps)
     - +17.3 (r25)
     - +15.0 / +147.5
     - +18.6 / +126.8
   * - After the tree, hold SS / hold FF (ps)
     - +25.1 / +12.0 (r24)
     - +26.1 / +12.0
     - +26.8 / +12.0
   * - Stall enables after the tree, setup SS / hold FF (ps)
     - +183.0 / +81.6 (r25)
     - +171.4 / +83.4
     - +192.5 / +79.7
   * - Routed, flow's timer with joint input timing, setup SS / hold FF (ps)
     - +23.2 / +7.9 (r28)
     - +21.9 / +9.1
     - +24.1 / +9.8
   * - SLVT share after the tree
     - 12.2% (routed)
     - 10.3%
     - 15.7%

After the tree the scan's first stage leads the worst paths at +18.6 ps, from
``in_samples`` through the row sums into ``part_low``, with the lanes at +19.2.
The bench passes with release 2.0's cycle counts. Starting utilization fell by
2.5 points and the routed figure by 3.4, and 54.2% misses 53.0%.
