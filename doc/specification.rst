Gannet-CFR specification
========================

.. |C| replace:: 12
.. |L| replace:: 3 (5 at two lanes)

Gannet-CFR reduces the crest factor of one OFDM carrier of 2,048 subcarriers at
30.72 Msps. It stores each symbol, finds its peaks and subtracts a scaled
cancellation pulse at every peak, in up to four iterations per symbol with a
lower threshold each time. Each pulse is the inverse transform of a
reserved-RE mask that the host writes into one of four pulse tables, so the
cancellation noise stays off the reserved resource elements of that symbol. A
schedule picks the table for each symbol. Peak detection, the excess and the
threshold stepping follow chapter 3 of the thesis "An efficient Hardware
implementation of the Peak Cancellation Crest Factor Reduction Algorithm",
with its short fixed pulse replaced by the mask-derived pulse.

The block is one flat ASAP7 macro with top module ``gannet_cfr``, clocked at
1228.8 MHz, which gives 40 cycles per sample. Its ports and registers are
specified in the interface specification (``doc/interface.rst``).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Unit
     - Modules
     - Function
   * - Framer
     - ``cfr_framer``
     - Takes the strobe and symbol number, sets the cyclic prefix, counts
       positions, assigns buffers and detects framing errors.
   * - Stream
     - ``cfr_ingress``, ``cfr_egress``, ``cfr_symbol_buffers``
     - Packs four samples into a word, drops the input prefix, drains the
       processed symbol with its prefix regenerated, refills the buffer and
       holds the egress FIFO and the ingress credit count.
   * - Symbol buffers
     - 4 x ``cfr_sram_256x128``
     - Two buffers of 2,048 samples. Even words are in one macro and odd
       words in the other.
   * - Pulse tables
     - ``cfr_pulse_tables``, 4 x ``cfr_sram_256x128``
     - Samples 0 to 1023 of one pulse per table, four coefficients a word.
       Sample 1024 is held in a register.
   * - Peak finder
     - ``cfr_peak_finder``, ``cfr_scan``, ``cfr_peak_queue``, ``cfr_cordic_vector``,
       ``cfr_cordic_rotate``, ``cfr_excess``, ``cfr_peak_list``
     - Compares squared magnitudes with the threshold, keeps the maximum of
       each search window, computes the scale of each peak and stores up to
       32 peaks in a ``cfr_sram_32x46``.
   * - Apply side
     - ``cfr_engine``, ``cfr_sequencer``, ``cfr_pulse_fetch``, ``cfr_apply_lane``
     - Runs the iterations, reads the pulse at each peak's offset and rewrites
       the symbol in one multiply-subtract lane per sample of a word.
   * - Host side
     - ``cfr_apb_slave``, ``cfr_regfile``
     - APB slave in the ``pclk`` domain and the register file in the ``clk``
       domain.

The parameter ``LANES`` sets the number of scan and apply lanes. It defaults to
the define ``GANNET_LANES``, or 4 where that is undefined. The values 2 and 4
are accepted and any other value stops elaboration with an error. At two lanes
each word takes two cycles and a symbol gets at most two iterations.

Symbol timing
-------------

Beats and release
~~~~~~~~~~~~~~~~~

A beat is an accepted ingress transfer. The beat that carries the first strobe
after reset is beat 0, and the beats before it are accepted and dropped. Every
beat n at or after D = 4,256 releases one egress sample, the output of input
position n − D, and beats 0 to D − 1 release nothing. The egress therefore
carries exactly D fewer samples than the ingress has accepted since the first
strobe. A release reaches the egress FIFO within 8 cycles of its ingress beat.

A symbol k starts at a strobe beat B\ :sub:`k` and lasts S = 2,048 + CP beats,
with CP = 160 when ``sym_num`` mod 7 is 0 and CP = 144 otherwise. Its first CP
beats are dropped and beats CP to S − 1 are samples 0 to 2047. Output position
B + i carries processed sample 2048 − CP + i for i < CP, which regenerates the
prefix, and processed sample i − CP for the rest of the symbol.

The delay follows from the prefix. The first output position of a symbol
carries a sample from its end, so the whole symbol must be received and
processed before beat B + D. The longest symbol takes 2,208 beats, and the
engine is given a further 2,048 beats, so D = 2,208 + 2,048 = 4,256. At the
nominal rate that window is 2,048 × 40 = 81,920 cycles against at most 70,000
needed (see `Cycle budget`_).

Symbol buffers
~~~~~~~~~~~~~~

Each buffer holds one symbol as 512 words of four samples. Word w holds samples
4w to 4w + 3, sample 4w + j in bits [32j + 31:32j] with I in the low half.
Even words are in macro 0 of the buffer and odd words in macro 1, at address
w >> 1.

The two buffers alternate. Symbol k fills one buffer, the engine processes it
while symbol k + 1 fills the other, and the buffer is then drained while
symbol k + 2 refills it in place. The drain reads word w at beat
B\ :sub:`k` + D + CP\ :sub:`k` + 4w, and the refill writes it with sample
4w + 3 at beat B\ :sub:`k+2` + CP\ :sub:`k+2` + 4w + 3. Because
B\ :sub:`k+2` ≥ B\ :sub:`k` + S\ :sub:`k` + S\ :sub:`k+1` and S = 2,048 + CP,
the drain leads the refill by at least

   CP\ :sub:`k+1` + CP\ :sub:`k+2` + 4,096 + 3 − D

beats, which is 131 beats with both prefixes at 144. The prefix words are read
first, at beats B\ :sub:`k` + D to B\ :sub:`k` + D + CP\ :sub:`k` − 1, and
are refilled last, so they set no tighter bound. The lead stays positive for
any D up to 4,386, so the refill, and not the specification's latency limit of
4,416 beats, bounds D from above.

When a drain read and a refill write meet on one macro in the same cycle, the
read goes first and the write is posted to a later cycle. The engine owns its
buffer from the start to the end of processing, and the stream side never
accesses an owned buffer.

Framing
~~~~~~~

Normal framing is one strobe at the first beat of each symbol, with no beats
between symbols. The framer handles the other cases as follows:

* A strobe at position 1 to S − 1 of a symbol in progress is a framing error.
  The cut symbol releases zero at all its positions, ``FRAMING_ERRORS`` counts
  one, and the new symbol takes the cut symbol's buffer.
* The buffer choice alternates only after a complete symbol, so a cut never
  reaches the buffer that the engine holds. The first symbol after reset uses
  buffer 0.
* Beats after a complete symbol and before the next strobe are unframed and
  release zero. A strobe after unframed beats, like the first strobe after
  reset, is not an error.
* A symbol with ``sym_num`` of 140 or more is received, stored and released
  unprocessed, with its prefix regenerated, and counts one framing error at
  its strobe. If it is cut later, the cut counts again.
* A symbol is also released unprocessed when its schedule entry has the
  bypass bit set or when ``ITERATIONS`` is 0.

Flow control
~~~~~~~~~~~~

Processing of a symbol starts when its last sample is in the buffer and must
end before its first release at beat B + D. Processing starts, and
``ENGINE_BUSY`` rises, within 6 ``clk`` cycles of the symbol's last beat (7 in
the speed grade). At the nominal rate this always
holds. When the ingress runs faster, ``s_axis_tready`` is low while the next
beat would release a position of a symbol that is not yet processed, while the
egress FIFO lacks room for the beats in flight, and while the core is in reset.
``s_axis_tready`` is driven from a registered credit count and has no path from
``m_axis_tready``. The egress FIFO holds 16 samples, more than the
10 that can be in flight at one beat a cycle (the 8-cycle release delay plus
two). The delay in beats stays D at every rate
and with any egress backpressure.

Latency
~~~~~~~

The latency from the first input beat of a symbol to its first output beat is
D beats plus the release delay. At the nominal rate of 40 cycles a beat this is
4,256 × 40 + 8 = 170,248 cycles, against the specification's limit of
4,416 × 40 + 8 = 176,648 cycles, a margin of 160 samples.

Engine
------

Schedule
~~~~~~~~

The engine takes its configuration when processing of a symbol starts. For
each iteration i from 0 to ``ITERATIONS`` − 1 it scans the symbol with the
threshold of that iteration (``THRESHOLD0`` for the first) and then makes one
apply pass per accepted peak, in scan order.

At four lanes the scan reads words 0 to 511, one a cycle. A pass for a peak at
sample n starts at word n >> 2 and reads all 512 words circularly, one a cycle,
so the pulse fetch reads the table in order. Each word is written back L cycles
after its read. L is odd, so the read and the write-back of one cycle go to
opposite macros of the buffer. A pass starts only once its peak's scale is in
the peak list, so passes overlap the excess of later peaks. At two lanes every
word takes two cycles, so the scan and each pass take 1,024 cycles.

.. list-table:: Engine constants
   :header-rows: 1
   :widths: 10 60 15 15

   * - Symbol
     - Meaning
     - Value
     - Bound
   * - Q
     - Peaks held in the queue between the scan and the excess
     - 4
     - at least 4
   * - C
     - Cycles between peaks taken by the excess
     - |C|
     - at most 13
   * - L
     - Cycles from a pass's read of a word to its write-back
     - |L|
     - odd

Stall
~~~~~

The stall is raised while the peak queue is full, the scan is running and fewer
than 32 peaks of the iteration have been accepted. It is decided in one cycle
from registered state and applied in that cycle as the enable of every engine
clock gate, including the gates of the engine's buffer and table SRAM clocks.
A stalled macro is not clocked and keeps its read data. The stall reaches only
the macros that the engine owns for the symbol, its buffer and the table it
reads. Host accesses to the other three tables and the stream's drain and
refill of the other buffer are clocked regardless of the stall, so a table
write in a stalled cycle takes effect. The excess, the pop
side of the queue and the write port of the peak list run through the stall,
and a pending push from the scan waits. Replicated stall registers near groups
of loads are allowed.

The scan pushes at most one peak a cycle, because a window spans at least four
samples and a window still open at sample 2047 is pushed one cycle after the
last word. The excess takes a peak every C cycles. In the worst case peaks 1 to
Q + 1 go through without delay, and peak j > Q + 1 enters the queue at cycle
(j − Q − 1) × C instead of cycle j − 1. The stall ends when peak 32 is
accepted, so one iteration stalls for at most

   (31 − Q) × C − 31

cycles, which is 320 with Q = 4 and C = 13. With C = 12 the bound is 293 cycles,
and the registered stall and queue add two, so a unit bench of the peak finder
measured 295 cycles at most. Peaks after the 32nd are dropped, counted in
``DROPPED_PEAKS`` and never stall the scan.

Gaps between passes
~~~~~~~~~~~~~~~~~~~

The last write-backs of one pass meet the first reads of the next on the same
macros. Before each pass, and before the scan that follows the last pass of an
iteration, the sequencer therefore waits g cycles, the smallest g with

   g ≥ max(0, d + L − 511) and g ≡ d (mod 2),

where d is the next start word minus the previous start word, modulo 512, and
the scan starts at word 0. This keeps one access per macro per cycle and every
read after the write-back of the same word. The start words of an iteration
rise in scan order and their differences sum to at most 512 over the
iteration, so at most one gap exceeds one cycle. The gaps of an iteration come to at most
31 + L cycles.

Cycle budget
~~~~~~~~~~~~

At the peak-list limit an iteration reads 512 + 32 × 512 words, so four
iterations take 4 × (512 + 32 × 512) = 67,584 cycles. Two iterations at two
lanes take the same. The stall adds at most 320 cycles per iteration, and the
gaps, the wait for the first scale and the pipeline ends add less than 100, so
a symbol takes at most 67,584 + 4 × (320 + 100) = 69,264 cycles. This is within
the specification's limit of 70,000 cycles and the engine window of 81,920.
``SYMBOL_CYCLES`` and ``STALL_CYCLES`` report the measured figures of the last
processed symbol, and the workload run of the testbench prints them for a
symbol at the peak-list limit with ``WINDOW`` = 4. ``LAST_SYMBOL`` names that
symbol and its pulse table, as described in the interface specification
(``doc/interface.rst``, Symbol statistics).

Arithmetic
----------

The model and the RTL are bit-exact. The formats are as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Sample, I and Q
     - 16-bit two's complement
   * - Threshold T
     - 16-bit unsigned
   * - Squared magnitude and T²
     - 32-bit unsigned, compared exactly
   * - Pulse coefficient, I and Q
     - 12-bit two's complement Q2.10, value c / 1024, so 1024 is 1.0
   * - Scale, I and Q
     - 16-bit two's complement
   * - Angle
     - 13-bit signed, unit 2\ :sup:`−10` rad
   * - CORDIC x and y
     - 19-bit signed, which never overflows
   * - Gain constant
     - 39797 / 2\ :sup:`16`, the inverse CORDIC gain after 11 micro-rotations

A right shift (>>) is an arithmetic shift, rounding toward minus infinity.
sat16 clamps to the range −32,768 to 32,767.

Peak detection
~~~~~~~~~~~~~~

A sample is over the threshold when I² + Q² > T². The scan reads samples 0 to
2047 in order. When no window is open, a sample s over the threshold opens a
window there, with the sample as its peak and its square as the maximum. The
window covers W = ``WINDOW`` samples including the opening one. Every later
sample in the window competes, whether it is over the threshold or not, and
replaces the peak only when its square is strictly larger than the maximum.
The window closes after sample s + W − 1 and pushes the peak (position, I, Q),
and the next sample can open a new window. A window still open at sample 2047
closes there. The first 32 peaks of an iteration are accepted in scan order.

Excess
~~~~~~

For each accepted peak (I, Q) the excess computes

#. mag, theta = vector(I, Q)
#. amp = (mag × 39797) >> 16
#. e = max(0, amp − T)
#. e\ :sub:`c` = (e × 39797) >> 16
#. (sx, sy) = rotate(e\ :sub:`c`, theta)
#. scale = (sat16(sx), sat16(sy))

A truncating CORDIC can put a peak just over T below it, so e is clamped at
zero. For example I = −18,071 and Q = 8,570 give mag 32,931 and amp 19,997, so
with T = 20,000 the excess is 0.

The two CORDIC functions follow listings A.4 and A.5 in appendix A of the
thesis, with 11 micro-rotations and one angle unit of 2\ :sup:`−10` rad
throughout. Note that the thesis' listings mix a quarter turn of
1571 = 1000 × π/2 with a 2\ :sup:`−10` rad arctangent table. The project uses
HALF_PI = 1608, PI = 3217 and TWO_PI = 6434 in the unit of the table.

.. code-block:: text

   LUT = [804, 475, 251, 127, 64, 32, 16, 8, 4, 2, 1]

   vector(x, y):
     if x < 0:
       if y < 0: x, y, z = -y, x, -1608
       else:     x, y, z = y, -x, 1608
     else: z = 0
     for i in 0..10:
       xt, yt = x >> i, y >> i
       if y < 0: z -= LUT[i]; x, y = x - yt, y + xt
       else:     z += LUT[i]; x, y = x + yt, y - xt
     return x, z

   rotate(mag, pha):
     if pha < -3217: pha += 6434
     elif pha > 3217: pha -= 6434
     if pha < 0: pha += 1608; pos = 0
     else:       pha -= 1608; pos = 1
     x, y, z = mag, 0, pha
     for i in 0..10:
       xt, yt = x >> i, y >> i
       if z < 0: z += LUT[i]; x, y = x + yt, y - xt
       else:     z -= LUT[i]; x, y = x - yt, y + xt
     return (-y, x) if pos else (y, -x)

Pulse and apply
~~~~~~~~~~~~~~~

The pulse p[m], m = 0 to 2047, is conjugate symmetric. For m ≤ 1023 it is
lane m & 3 of table word m >> 2, for m = 1024 it is (``TABLE_CENTER``, 0), and
for m ≥ 1025 it is the conjugate of p[2048 − m]. A table word holds
coefficient j as {Q[11:0], I[11:0]} in bits [24j + 23:24j], with bits 127:96
zero.

Each accepted peak at position n is applied in scan order to the symbol as the
previous peaks left it, in one full pass. For every sample s with
m = (s − n) mod 2048 and coefficient C = p[m], the lane computes

   P\ :sub:`I` = S\ :sub:`I` × C\ :sub:`I` − S\ :sub:`Q` × C\ :sub:`Q`,
   P\ :sub:`Q` = S\ :sub:`I` × C\ :sub:`Q` + S\ :sub:`Q` × C\ :sub:`I`

with S the scale of the peak, then r = (P + 512) >> 10 for each component,
which rounds half up, and x = sat16(x − r) for each component.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - Name
     - Kind
     - Function
     - In ``shift``
   * - ``clk``
     - clock, 813.802 ps
     - engine, stream and register file
     - 10 ns
   * - ``pclk``
     - clock, 10 ns, asynchronous to ``clk``
     - APB front end
     - 10 ns
   * - ``rst_n``
     - reset, active low
     - the ``clk`` domain, and the APB front end's error answer
     - inactive
   * - ``presetn``
     - reset, active low
     - APB front end and the ``clk`` half of the APB handshake
     - inactive

Both resets are asynchronous at the pins. Each passes a two-flop synchroniser
into every domain that it acts in, which makes four synchronisers
(``rst_n`` into ``clk`` and ``pclk``, ``presetn`` into ``pclk`` and ``clk``).
Every register then uses a synchronous reset, because the ASAP7 scan flops have
no asynchronous reset. Registers that hold only data take no reset. These are
the APB holding registers, the ``TABLE_CENTER`` registers and the pipeline
data. When ``test_mode`` is 1 every synchroniser output is forced to "not in
reset". What each reset does at the ports is given in the interface
specification.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
and ``test_mode`` and ``scan_en`` are 1 by case analysis. Every register is on
one of eight scan chains, stitched after placement, and no chain ends on the
first stage of a synchroniser. Clock gates are ICG cells behind the
``cfr_clock_gate`` wrapper, with their test enable on ``scan_en``. SRAMs and
synchronisers are also behind wrappers, and every SRAM wrapper clocks its macro
only in a cycle with an access.

Floorplan and clocking
----------------------

Size
~~~~

At four lanes, the top of the ``LANES`` range, the block is planned at 33,845
synthesized cells and about 38,400 placed cells. Both figures come from the
layout of run r11: the first is the synthesized netlist, the second the routed
block without macros, tap cells and fill. The first plan estimated 35,500
synthesized and about 50,000 placed cells, and the synthesis estimate held to
within 5%. The placement overhead did not, because the plan expected hold at
the fast corner to need two to five buffers on each SRAM input, 2,300 to 5,800
buffers on the 1,157 inputs of the nine macros. Each SRAM clock pin hangs on
the register tree (see Clock tree), so the routed block has 326 hold buffers
on 241 of those inputs. Most of its 2,366 hold buffers sit on the scan
chains' shift paths instead.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells
     - Plan estimate
     - Routed, r11
   * - Synthesized logic
     - 35,500
     - 33,845
   * - Hold buffers
     - about 14,500 together
     - 2,366
   * - Timing and design repair buffers
     -
     - 1,677
   * - Clock tree buffers
     -
     - 265
   * - ``scan_en`` buffer tree
     -
     - 152
   * - Port buffers
     -
     - 144
   * - Removed or merged by repair
     -
     - −97
   * - Placed
     - about 50,000
     - 38,352

The sign-off's cell limit of 100,000 is a ceiling at twice the first plan's
placed estimate, so that synthesis settings alone cannot fail the size check.
It is not the planned size. No logic is added to reach a size, and none is
cut.

Die
~~~

The die is sized so that cells and macros fill 53% of the core. The plan's
estimate of about 4,600 um² of standard cells and 11,304 um² of macros gives a
core of (4,600 + 11,304) / 0.53 = 30,008 um², 189.8 × 158.1 um at 1.2:1. The
floorplan script takes the cell area of the synthesized netlist instead, which
is 4,898 um² at four lanes. It keeps the die at exactly 1.2:1 with a margin of
1.35 um, so the core is 0.54 + 0.324 k um wide for k rows of 0.27 um, and picks
the row count whose utilization lies closest to 53%. That is 590 rows, a core
of 191.7 × 159.3 um at 53.1% and a die of 194.4 × 162.0 um. The positions below
are those of the layout, with the origin at the south-west corner.

Monitor keep-out
~~~~~~~~~~~~~~~~

The 18 × 18 um keep-out for the chip's process and voltage monitor is centred
at 60% of the width and 40% of the height, at (116.6, 64.8). It spans x 107.6
to 125.6 and y 55.8 to 73.8. It is a hard placement blockage and a routing
blockage on M1 to M4. Wires that cross it east to west run on M6, the only
horizontal layer above M4, which has 281 tracks across the keep-out's 18 um.
Wires that cross it north to south run on M5 and M7. The table buses are the
main traffic. They leave the channel of tables 0 and 1 east of the keep-out
and reach the pulse fetch west of it over the keep-out on M6, through the
3 um band above it on M4, or below it.

Monitor access
~~~~~~~~~~~~~~

From release 1.3 the block gives the monitor an M5 corridor for its signals
and supply landings over the keep-out. Both are a metal-only change of release
1.2's layout, so its cells and base layers stay valid.

The corridor runs from x 117.804 to 119.820 um, 42 M5 pitches, and from the
south edge at y 0 to the keep-out's top edge at y 73.8 um. It lies in the gap
between the strap pairs at 114.99 to 115.302 um and 120.39 to 120.702 um, so
no strap and no V4 of the grid falls in it, and it ends 2.8 um below the macro
row. The block has no M5 shape and no V4 or V5 cut in it or within the M5
spacing of 0.024 um of its edges. Its database holds a routing blockage on M5,
V4 and V5 one pitch inside the corridor's sides and top, because routers and
the sign-off's checker keep the wide-metal spacing of 0.072 um from a
blockage, which puts the block's wires exactly 0.024 um from the corridor. A monitor wire on the M5 tracks at x 117.852 to 119.772 um (41
tracks) keeps the layer's spacing from the corridor's edges and the wide-metal
spacing of 0.072 um from the straps. The position is the survey's choice
(``runs/r21_corridor_survey.rst``): of the 184 positions between the strap
pairs over the keep-out it crosses one clock net, the fewest of any, and 135
signal and clock nets, four more than the least.

Every M5 strap that crosses the keep-out is also a pin shape of its net over
the keep-out's height, a landing. The stage finds them by their overlap with
the keep-out's bounds.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - x (um)
     - y (um)
   * - ``VSS``
     - 109.590 to 109.710, 114.990 to 115.110, 120.390 to 120.510
     - 55.8 to 73.8
   * - ``VDD``
     - 109.782 to 109.902, 115.182 to 115.302, 120.582 to 120.702
     - 55.8 to 73.8

The monitor may draw 1 mW, which is 1.6 mA on each rail at 0.63 V, at the
landings, and the block's share of the drop, 6.3 mV a rail, must hold with it.
The sign-off cannot place a current at the landings, so the added drop is
derived from the kit's resistances of the path between the landings and the
M9 pins (``make ma-landing-drop``). The kit gives 0.463 ohm a square on M5,
0.380 on M6 and 0.401 on M7 to M9, and a V5 via of the grid (two bar cuts that
count as eight cuts of 11.8 ohm each) has 0.74 ohm. A landing is a strap only
0.12 um wide that meets an M6 strap of its net every 5.4 um. Midway between
two such vias, 2.7 um of strap on either side give 2 x 22.5 squares in
parallel, 5.2 ohm, and the grid from the vias to the M9 pins adds 2.6 ohm, so
the worst point of a landing is 7.8 ohm from the pins. The table gives the
added drop for three ways of drawing the current, with the sign-off's worst
drop at the cells within 5 um of the keep-out added.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Current drawn
     - Added (mV)
     - With the block's drop (mV)
     - Limit (mV)
   * - 1.6 mA at one landing's worst point, ``VDD`` / ``VSS``
     - 12.4 / 12.6
     - 15.7 / 16.4
     - 6.3
   * - 1.6 mA shared by the three landings' worst points
     - 5.2 / 5.3
     - 8.5 / 9.1
     - 6.3
   * - 1.6 mA evenly along the three landings of the rail
     - 2.2 / 2.2
     - 5.5 / 6.0
     - 6.3

The share holds only if the monitor draws its current evenly along the
landings, through V4 cuts spread over their whole length on every landing of
its rail, as M4 supply rails that cross the landings give. Drawn at one point,
the current must stay under 0.3 mA. The figures leave out the paths through
M4 and below, which only lower the drop, and they rest on the SRAMs' typical
power, so they are estimates.

Macros
~~~~~~

A ``fakeram_256x128`` macro is 16.72 × 84 um with all pins on M4 along one long
edge. Every macro stands upright (R0, R180, MX or MY), because the bit cells of
a FinFET memory have one fin and gate direction and a macro turned by 90
degrees cannot be built, and its M4 supply pins must cross the M5 straps. The
256x128 macros stand in facing pairs, pins toward a 10 um channel that holds no
cells, so a pair is 2 × 16.72 + 10 = 43.4 um across. Two rows of 84 um do not fit
the core's height of 159.6 um, so all eight stand in one row along the north
edge, 4 × 43.4 = 173.8 um of the core's 191.7 um.

A macro flush with the north edge reaches down to y 76.6, 2.8 um above the
keep-out, so the row passes over it. The rules for the row are:

* Each macro ends at least 2 um above the keep-out. Rows stop 1.08 um short of
  every macro, so a few rows of cells remain between them.
* At most half of a channel's 10 um mouth lies over the keep-out's columns.
  The clock, enable and address pins of the macro on the keep-out's side then
  lie within 5 um of placeable rows, the band above the keep-out included, so
  its clock gate and drivers sit close to them.
* A macro beside the keep-out, rather than above it, stays 10 um away.

The buffers stand at the west end of the row, next to the ingress, and the
tables at the east end, packed against the east edge. The only arrangement of
four pairs that meets the mouth rule puts the channel of tables 0 and 1 2.75 um
over the keep-out. The remaining 17.9 um of width is a slot between buffer B
and table 0, open to placement, where the engine's centre reaches up between
the macros. The clearance below is the shortest distance to the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 24

   * - Macros
     - Place
     - Extent (um)
     - Clearance to keep-out
   * - Buffer A, macros 0 and 1
     - north row, west end, channel mouth south
     - x 1.35 to 44.79, y 76.63 to 160.65
     - 62.9 um
   * - Buffer B, macros 0 and 1
     - north row, west, channel mouth south
     - x 44.79 to 88.23, y 76.63 to 160.65
     - 19.6 um
   * - Tables 0 and 1
     - north row, over the keep-out, channel mouth south
     - x 106.17 to 149.61, y 76.63 to 160.65
     - 2.83 um, above it
   * - Tables 2 and 3
     - north row, east end, channel mouth south
     - x 149.61 to 193.05, y 76.63 to 160.65
     - 24.1 um
   * - Peak list (``fakeram_32x46``)
     - engine centre, west of the keep-out
     - x 89.56 to 95.64, y 59.23 to 70.43
     - 12.0 um

Each macro is oriented so that its clock, enable, write-enable and address pins
sit at the channel mouth, because an unbuffered clock wire 84 um up the channel
would exceed the 60 ps slew limit of the macro's clock pin, and each is moved
onto the M4 routing rows.

The engine fills the space between the macros, with the keep-out in its
middle. The scan and apply lanes lie between the buffers and the tables. The
sequencer, excess, peak queue, stall registers and peak list sit at its centre,
so the stall reaches its loads over similar distances. The framer and ingress
packing sit at the west, the egress FIFO and its pipeline at the east, and the
APB front end and register file at the south-west.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Count
   * - West
     - ingress stream, ``sym_strobe``, ``sym_num``, ``clk``, ``rst_n``
     - 45
   * - East
     - egress stream
     - 34
   * - South
     - APB with ``pclk`` and ``presetn``, test and scan
     - 105

The egress data pins repeat the ingress bit order at the same heights. Both
sets start 2 um below the macro row and run down to y 52.8.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the west pin and runs to the engine at the centre.
Each SRAM clock pin hangs on the register tree behind its wrapper's clock gate,
balanced as a gated branch, and gated branches serve the engine units, with the
stall in their enables. Taking the SRAM pins off the tree and hanging them back
afterwards left them 110 ps later than the registers and more than doubled the
hold buffers, so the tree is built with them in place. The ``pclk`` tree serves only the APB front end near the south-west
corner. The routed timing reports the stall net's worst slack and buffer depth
at both corners.

Power grid
~~~~~~~~~~

Signals use M1 to M7 and power uses M8 and M9. The grid has rails on M1 and
M2, sparse straps on M3 to M7 and a mesh on M8 and M9, with the block's supply
pins on M9. The macros' M4 supply pins join straps that run over them.

Static IR drop must stay under 2% per rail, which is 12.6 mV on VDD and on VSS
at the slow corner's 0.63 V. The drop inside the block and the drop of the
chip's grid to the block's M9 pins add, so the limit is shared: the block
takes at most 1%, 6.3 mV per rail from its M9 pins to any cell, and leaves the
other 1% to the chip's grid. The sign-off measures the block's part against
the whole 2%, and the block's share is held in the README's table of results.
The macro loads are fixed by the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power
     - Current at 0.63 V
     - Place
   * - Buffers A and B, 4 x ``fakeram_256x128``
     - 12 mW
     - 19.0 mA
     - north row, west end
   * - Tables 0 to 3, 4 x ``fakeram_256x128``
     - 12 mW
     - 19.0 mA
     - north row, east end
   * - Peak list, ``fakeram_32x46``
     - 0.5 mW
     - 0.8 mA
     - centre
   * - All macros
     - 24.5 mW
     - 38.9 mA
     -

The standard-cell power comes from the activity of the workload run. The
macro row carries 24 mW over the full width of the north half, so the M5
straps over the macros and the M8 and M9 mesh above them carry most of the
current, and the drop is highest at the channel mouths, where macro current
and engine current meet.

Vt
~~

LVT is the base threshold voltage. SLVT is allowed where timing needs it, on
at most 28% of the cells.

Sign-off figures
~~~~~~~~~~~~~~~~

The level ``gannet_cfr`` is signed off flat in ``func`` and ``shift`` at the SS
(0.63 V, 100 C) and FF corners with 5% OCV. The SRAM timing views are typical
only, so every figure that includes an SRAM path is an estimate.

Speed grade at 1474.56 MHz
--------------------------

Release 2.0 is the same block with ``clk`` at 1474.56 MHz, 48 times the sample
rate, for a front end that runs at that clock. It replaces release 1.3 in the
chip's floorplan with no change there: outline, pins, keep-out, monitor
corridor, supply landings and abstract are release 1.3's. The function is
release 1.1's, bit-exact against the same model. The grade's RTL is release
1.1's patched sources with ``fast/rtl.patch`` applied on top, and its layout
is built by release 1.0's flow with the grade's settings (``fast/``).

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

The period is 678.168 ps, with the uncertainty, derates and corners of release
1.0. ``pclk`` stays 100 MHz and asynchronous, and scan shift stays 100 MHz on
both clocks. The port budgets keep their values in picoseconds, so counted from
the mean clock arrival a path has the following inside the block at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Path
     - Release 1.3 (ps)
     - Release 2.0 (ps)
   * - Input port to register (366 ps outside)
     - 422.8
     - 287.2
   * - Register to output port (326 ps outside)
     - 462.8
     - 327.2
   * - Register to register
     - 788.8
     - 653.2

Each is the period less the outside delay and the 25 ps setup uncertainty. The
grade therefore registers every port's signal after at most a few gates, and
every output comes straight from a register that drives only its pin.

Pipeline
~~~~~~~~

The stages below are added to release 1.1's pipeline. Each was called for by a
path of the baseline (runs r24 and r25), given in brackets.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Change
     - Clock
   * - Egress
     - A skid register behind the output port register, so ``m_axis_tready``
       reaches only the port and skid registers. The credits count each
       handshake a cycle late, and ``s_axis_tready`` is decided for both
       outcomes from registers (``m_axis_tready`` and ``s_axis_tvalid``
       paths). The egress holds 17 words for 16 credits.
     - free-running
   * - Register file and engine
     - The schedule lookup ends in a register, and the engine starts one
       cycle later (``start_number`` to the pulse fetch).
     - free-running
   * - Apply lanes
     - Coefficient and scale registers in each lane, products of 16 x 5 bits
       summed in the next stage, subtract and saturate in two stages, and
       one pad register before the buffer's write data
     - engine, held by the stall
   * - Scan
     - Products of 8 x 4 bits, each half of a magnitude squared in its own
       stage, and every 32-bit comparison split at bit 16
     - engine, held by the stall
   * - Excess
     - Each gain multiply in three stages, a local copy of the threshold, and
       a queue output register that holds the next peak already turned into
       the right half plane. The CORDIC units hold their step one-hot.
     - free-running, through the stall
   * - Sequencer
     - The decision to start another pass is a register, and the threshold
       loads a cycle after the scan starts
     - engine, held by the stall

The read-to-write-back latency L of the apply path is 5 in the grade (3 in
release 1.1, 7 at two lanes). Even and odd words lie in different macros, so L
must stay odd for a pass to use each macro once a cycle. ``APPLY_LATENCY`` is
a parameter of the sequencer, and elaboration refuses an even value or one
below 5. The gap before a pass is the smallest g with

   g ≥ L, or g ≡ d (mod 2) and d ≤ 511 − L + g,

which is release 1.1's rule for L = 3. The gaps of an iteration come to at
most 31 + L cycles.

Stall and clock gates
~~~~~~~~~~~~~~~~~~~~~

The stall is still decided in one cycle from registered state. Four copies of
the stall register, kept through synthesis and loaded with the same decision,
drive the enables of four groups of gates: sequencer and scan, pulse fetch and
tables, sample register and buffer macros, and the apply lanes. The original
register feeds the queue, the peak list and the stall count. The excess, the
queue output register and the peak list's write port run through the stall.

Before the clock tree is built, the layout copies each engine gate that the
stall drives for every group of up to 16 neighbouring registers, so each copy
drives its group through one buffer and its clock pin sees nearly the leaf
clock. The enable then has most of a period. Simulation assertions check that
a macro never sees two accesses in one cycle, that the stall never stays high
for more than C cycles without a queue pop, and that every copy equals the
stall outside scan shift.

Cycle budget of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle limits stay in cycles. The grade adds no cycle to a peak's
turnaround, so the throughput of the engine is unchanged, and C stays at 12.
A pass waits at most 2 cycles more, and only where the gap rule binds. Each
iteration gains about 6 cycles at its ends, within the 100 cycles per
iteration that the bound allows for gaps, the first scale and the pipeline
ends, and a symbol 4 more. The queue output register takes one peak out of
the queue early, so the stall is shorter than in release 1.1. The bound of
69,264 cycles therefore still holds. With Q = 4 and C = 12 the stall of an iteration stays at
most 293 cycles (295 in release 1.1), because the excess's new stages lie
outside its loop of micro-rotations.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Symbol at the peak-list limit
     - Release 1.1 (cycles)
     - Release 2.0 (cycles)
   * - Bench workload, 40 cycles a sample
     - 68,007
     - 67,974
   * - 32 peaks in 32 consecutive words in every iteration
     - 68,973
     - 68,940

At the grade's own sample spacing of 48 cycles a symbol lasts 105,216 cycles,
and the latency of 4,416 samples plus 8 cycles is 211,976 cycles.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The outline stays 194.4 x 162.0 um, because the chip's floorplan holds it. The
macro row, pins, keep-out and power grid follow from the same settings as
release 1.0's, so they equal release 1.3's. The corridor is blocked on M5, V4
and V5 from the floorplan on, one M5 pitch inside its sides and top, and the
six landings are found over the keep-out after the grid is built. The grade's
netlist needs more area than release 1.0's. Starting utilization is 56.7%
against the 53% of the outline's sizing, because the added stages bring 1,984
registers and 19% more cell area. The outline is kept and the miss is listed.

Area recovery of the grade
--------------------------

Release 2.1 is release 2.0 with a smaller netlist. Clock, function, cycle
timing, pins, outline, keep-out, corridor, landings and abstract are release
2.0's, and it drops in for releases 1.3 and 2.0. Its RTL is the grade's with
``area/rtl.patch`` applied on top, it synthesizes with its own script at high
effort, and it is laid out by release 1.0's flow with the grade's settings,
read through its own settings file (``area/``).

Area budget
~~~~~~~~~~~

The core is 191.7 x 159.3 µm, 30,538 µm², and the nine macros take
11,303.9 µm². At 53% the standard cells may take 4,881 µm² at the floorplan,
where they are counted on the synthesized netlist before the scan flops and
the gate copies. Release 2.0 has 6,002.8 µm² there (r30), so 1,122 µm² had to
go. The grade's stages were each added for a failing path, so the cut falls on
the arithmetic that every sample needs. The apply lanes and the scan held
3,362 µm², most of it in their multipliers and the registers between their
stages. Routed, the cells may take 58.0% of the core with the taps, 6,338 µm²
of standard cells, which is release 2.0's 61.7% less the 3.7 points that the
starting figure must fall.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Unit
     - Change
     - Floorplan area (µm²)
     - Registers
   * - Apply lanes
     - The coefficient register holds radix-4 digits of both parts. The first
       product stage forms the twelve digit multiples of each sum in one's
       complement with their increments and the rounding constant, and
       reduces the thirteen rows to two in carry-save form. The next stage
       adds them and keeps the rounded bits.
     - 1,992.3 to 1,437.4
     - 2,112 to 1,184
   * - Scan
     - Each half's square is summed from its squaring rows in two column
       groups, then I² + Q² in the second stage. The delay that the third
       stage held is moved past the window, onto the pushes and the finish.
     - 1,369.8 to 1,075.2
     - 2,086 to 1,424
   * - All
     - Synthesis at high effort
     - about 100 less
     -

Bit-exactness
~~~~~~~~~~~~~

Radix-4 digits d\ :sub:`k` ∈ {−2, −1, 0, 1, 2} of a 12-bit coefficient c
give c = Σ d\ :sub:`k` 4\ :sup:`k` over six digits, also for −2048, and
negating every digit negates c, which gives the conjugated Q part without a
13-bit negation. Each row is a scale times a digit in one's complement, and
the row's increment sits in a free low bit of the next row, so the thirteen
rows add to a c − b d + 512 (and b c + a d + 512) exactly modulo
2\ :sup:`29`. Bits 28 to 10 of that sum are the rounded product of release
2.0, and the subtract and saturate are unchanged.

A 16-bit half v with sign s and the other bits w, each inverted when s is set,
has v² = w² + s (2w + 1). w² is the sum of one row per bit w\ :sub:`i`, with
its square at bit 2i and its products with the higher bits at bits
i + j + 1. The column sums are exact, and I² + Q² is at most
2\ :sup:`31`, so every square equals release 2.0's.

The scan's third stage only held values for a cycle. Moved past the window,
it keeps every path's logic and the scan's latency. The window state is
cleared at an iteration start, which now meets the data a cycle earlier, so
the move holds because the sequencer starts an iteration only with no scan in
flight and changes the threshold only at that start, ten or more cycles before
the first comparison. Two assertions in the scan check both in every
simulation.

Pipeline of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Stage
     - Apply lane, release 2.0
     - Apply lane, release 2.1
     - Scan, release 2.1
   * - 1
     - coefficient copies
     - coefficient digits
     - samples (unchanged)
   * - 2
     - twelve nibble products
     - two carry-save rows for each sum
     - column sums of I² and Q²
   * - 3
     - four products
     - rounded sums
     - I² + Q²
   * - 4
     - rounded sums
     - rounded sums, held
     - comparisons (unchanged)
   * - 5
     - differences
     - differences
     - window, then the peak outputs a cycle later

L stays 5, so the elaboration check, the gap rule and the two-lane L of 7 are
release 2.0's, and the cycle counts of every bench run equal release 2.0's.
The stall copies, the clocks of each stage and the cycle budget are release
2.0's. The engine's gates are copied for each group of up to 16 registers as in
release 2.0, which gives 296 copies for the release's 6,939 registers.
