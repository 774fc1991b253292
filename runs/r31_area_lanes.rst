r31: attempt 1, the apply lanes in carry-save form
==================================================

The baseline (r30) put 1,992.3 µm² of the 6,002.8 µm² in the four apply
lanes, 1,252 µm² of them in the first product stage: each of the four real
products of a lane was built as three nibble products of 21 bits, registered,
and added in the next stage. The attempt rebuilds that stage and keeps every
other stage and the lane's latency.

- The coefficient register of each lane holds the radix-4 digits of both
  coefficient parts (sign, one and two for six digits each, 36 bits) in place
  of two copies of both parts (50 bits). A conjugated coefficient flips the
  sign of every digit of its Q part, so the 13-bit negation goes.
- The first product stage forms the twelve digit multiples of each sum
  (``a c - b d`` and ``b c + a d``) in one's complement with their increments,
  adds the rounding constant, and reduces the thirteen rows to two in five
  levels of carry-save adders. It registers 2 x 57 bits for each sum in place
  of 4 x 63.
- The next stage adds the two rows and keeps bits 28 to 10, the rounded
  product, which the third stage holds for a cycle to meet the sample.

The result is bit-exact, because the rows are the exact products modulo
2\ :sup:`29` and bits 28 to 10 of the sum are the rounded product as before.
``make area-compare`` runs the release's lane against the grade's for 400,000
cycles of random scales, coefficients, conjugation, samples and scale loads,
with the extremes (-32768, 32767, -2048, 2047, -1, 0) drawn often: every
output equal. A lane whose rounding constant is wrong, and one that ignores
the conjugation, each fail it at once.

The patch is ``area/rtl.patch`` as committed with this record, built in its own folder
with release 2.0's synthesis settings. The patch's comments were reworded
after the run, with no change to the logic.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 2.0 (r30)
     - Attempt 1
   * - Synthesized cells, registers
     - 40,010, 8,529
     - 37,079, 7,601
   * - Standard cells at the floorplan (µm²)
     - 6,002.8
     - 5,515.4
   * - Starting utilization
     - 56.7%
     - 55.1%
   * - Apply lanes at the floorplan (µm²)
     - 1,992.3
     - 1,450.1
   * - Routed standard cells (µm²)
     - 7,467.2
     - 6,783.0
   * - Routed utilization
     - 61.7%
     - 59.5%
   * - Placed, setup SS / hold FF (ps)
     - +25.3 / (r25)
     - +30.5 / -1.0 before the tree's repair
   * - After the tree, setup SS / setup FF (ps)
     - +17.3 / (r25)
     - +15.0 / +147.5
   * - After the tree, hold SS / hold FF (ps)
     - +25.1 / +12.0 (r24)
     - +26.1 / +12.0
   * - Stall enables after the tree, setup SS / hold FF (ps)
     - +183.0 / +81.6 (r25)
     - +171.4 / +83.4
   * - Routed, flow's timer with joint input timing, setup SS / hold FF (ps)
     - +23.2 / +7.9 (r28)
     - +21.9 / +9.1
   * - SLVT share after the tree
     - 12.2% (routed)
     - 10.3%

After the tree the worst setup paths run from the digit registers
(``real_negative``, ``imag_one``) through the digit multiples and the five
adder levels into the carry-save registers, at +15.0 ps, with the scan at +21.8
and the excess at +24.6 ps. The egress paths from ``m_axis_tready`` are no
longer among the worst 100. The bench passes with the same cycle counts as
release 2.0.

Starting utilization fell by 1.6 points and the routed figure by 2.2, so the
routed goal's rule holds, but 55.1% misses 53.0%.
