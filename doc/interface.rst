Gannet-CFR interface
====================

Gannet-CFR takes samples on a 32-bit AXI4-Stream ingress with a symbol strobe
from the frame timer, and returns them on a matching egress stream delayed by
exactly D = 4,256 beats. The host configures it through an APB slave in its
own clock domain. This document gives what you can observe at the ports and
registers. The function behind them, including what each egress sample holds,
is given in the specification (``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock, 1228.8 MHz (813.802 ps).
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - Core reset, active low, asynchronous at the pin.
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - west
     - Ingress sample, I in [15:0] and Q in [31:16], two's complement.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - Ingress valid.
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - Ingress ready, driven by a register.
   * - ``sym_strobe``
     - in
     - 1
     - ``clk``
     - west
     - Marks the beat as the first of a symbol.
   * - ``sym_num``
     - in
     - 8
     - ``clk``
     - west
     - Number of the symbol in the radio frame, 0 to 139.
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - east
     - Egress sample, in the ingress format and bit order.
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - Egress valid.
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - Egress ready.
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - none
     - south
     - APB reset, active low, asynchronous at the pin.
   * - ``psel``
     - in
     - 1
     - ``pclk``
     - south
     - APB select.
   * - ``penable``
     - in
     - 1
     - ``pclk``
     - south
     - APB enable.
   * - ``pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - APB write.
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - south
     - APB byte address.
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - APB write data.
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - APB read data.
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - south
     - APB ready.
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - APB error response.
   * - ``test_mode``
     - in
     - 1
     - none
     - south
     - 1 in scan shift. Forces every reset synchroniser out of reset.
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - Scan enable, 1 in scan shift. Test enable of every clock gate.
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - Scan chain inputs. Chains 0 to 6 hold ``clk`` flops and chain 7 the
       ``pclk`` flops. Unconnected in the RTL, because the chains are
       stitched after placement.
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - Scan chain outputs. Tied low in the RTL.

In ``func`` the stream and frame-timer inputs have an input delay of 366 ps and
the stream outputs an output delay of 326 ps against ``clk``. The scan ports
have the same budgets against the clock of their chain, and ``scan_en`` and
``test_mode`` are held at 0. The APB ports
have 5 ns against ``pclk``. In ``shift`` every port has 40% of the 10 ns
period. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
8 fF.

Streams
-------

Both streams follow AXI4-Stream with only TDATA, TVALID and TREADY. A transfer
takes place at a rising edge of ``clk`` with valid and ready both high.

``s_axis_tready`` comes from a registered credit count. It does not depend on
``s_axis_tvalid`` or ``m_axis_tready`` in the same cycle. It is low while the
core is in reset, while the egress FIFO lacks room for the beats in flight, and
while the next beat would release a sample of a symbol that is not yet
processed. ``sym_strobe`` and ``sym_num`` are sampled only in a cycle that
transfers an ingress beat and are ignored in every other cycle, so they travel
with the sample that they mark.

From beat D after the first strobe, every ingress beat releases one egress
sample, which reaches the egress FIFO within 8 cycles. Once
``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` stable, until
the transfer. You can hold ``m_axis_tready`` low for any time. No sample is
lost, because the ingress stops, and the egress stream does not depend on the
ingress rate or on egress backpressure. In reset ``m_axis_tvalid`` is low and
the egress FIFO is emptied.

APB
---

The slave follows APB with ``pready`` and ``pslverr``, without byte strobes or
protection. Every transfer is 32 bits wide at a byte address, and only the
word addresses of the register map are valid.

A transfer that reaches the register file crosses into the ``clk`` domain by a
four-phase request and acknowledge. The slave holds ``pready`` low in the
access phase until the acknowledge returns, so such a transfer always has wait
states. Their number is not fixed, and a testbench must accept any number.
``prdata`` is valid in the cycle in which ``pready`` is high, and ``pslverr``
is given in that cycle. The address, write data and read data stay in holding
registers while the request is up.

An access to a pulse table that the engine is using waits with ``pready`` low
until the engine has finished that symbol, which can take up to 70,000
``clk`` cycles (about 57 us). Every other access is served without waiting on
the engine.

Registers
---------

Registers are in the ``clk`` domain. Reserved bits read 0. Reset values are set
by ``rst_n``. ``presetn`` changes no register.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 12 12 30

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x47434652
     - Block identifier.
   * - 0x004
     - ``ITERATIONS``
     - RW
     - [2:0]
     - 0
     - Iterations per symbol, at most 4 at ``LANES`` = 4 and 2 at
       ``LANES`` = 2. A larger value is refused.
   * - 0x008
     - ``WINDOW``
     - RW
     - [6:0]
     - 16
     - Search window W in samples, 4 to 64. Other values are refused.
   * - 0x00C
     - ``LANES``
     - RO
     - [31:0]
     - ``LANES``
     - Lane count, 2 or 4.
   * - 0x010, 0x014, 0x018, 0x01C
     - ``THRESHOLD0`` to ``THRESHOLD3``
     - RW
     - [15:0]
     - 0xFFFF
     - Threshold T of iterations 0 to 3. A value above 0xFFFF is refused.
   * - 0x020
     - ``STATUS``
     - see bits
     - [0]
     - 1
     - ``CORE_RESET``, set by ``rst_n``, sticky, write 1 to clear.
   * -
     -
     -
     - [1]
     - 0
     - ``ENGINE_BUSY``, read only. 1 from the start to the end of processing
       of a symbol. A symbol released unprocessed raises it for two cycles.
   * -
     -
     -
     - [2]
     - 0
     - ``FRAMED``, read only. 1 once a strobe has been seen since ``rst_n``.
   * - 0x024
     - ``FRAMING_ERRORS``
     - RO, write clears
     - [15:0]
     - 0
     - Framing errors, saturating.
   * - 0x028
     - ``DROPPED_PEAKS``
     - RO, write clears
     - [15:0]
     - 0
     - Peaks after the 32nd of an iteration, saturating.
   * - 0x02C
     - ``SYMBOL_CYCLES``
     - RO
     - [16:0]
     - 0
     - Engine cycles of the last processed symbol, from the start to the end
       of processing, stalls included.
   * - 0x030
     - ``STALL_CYCLES``
     - RO
     - [15:0]
     - 0
     - Stall cycles of the last processed symbol.
   * - 0x034
     - ``SYMBOL_PEAKS``
     - RO
     - [5:0], [13:8], [21:16], [29:24]
     - 0
     - Accepted peaks of iterations 0 to 3 of the last processed symbol,
       0 to 32 each.
   * - 0x038
     - ``LAST_SYMBOL``
     - RO
     - [7:0]
     - 0
     - ``sym_num`` of the last processed symbol, the one that
       ``SYMBOL_CYCLES``, ``STALL_CYCLES`` and ``SYMBOL_PEAKS`` describe.
       Added in release 1.1. In release 1.0 the address is unmapped, so an
       access ends with ``pslverr`` and a read returns 0.
   * -
     -
     -
     - [9:8]
     - 0
     - Pulse table that the schedule gave that symbol when its processing
       started.
   * -
     -
     -
     - [16]
     - 0
     - ``VALID``, set when the first processed symbol after ``rst_n`` ends
       processing.
   * - 0x040, 0x044, 0x048, 0x04C
     - ``TABLE_CENTER0`` to ``TABLE_CENTER3``
     - RW
     - [11:0]
     - none
     - Sample 1024 of each pulse, real, in the coefficient format.
   * - 0x400 + 4s, s = 0 to 139
     - ``SCHEDULE[s]``
     - RW
     - [1:0], [8]
     - 0
     - Pulse table for symbol number s in [1:0], bypass in [8]. Other bits
       are ignored on a write.
   * - 0x8000 + 0x1000t + 4m, t = 0 to 3, m = 0 to 1023
     - table t, coefficient m
     - RW
     - [23:0]
     - none
     - Coefficient m of pulse table t, Q in [23:12] and I in [11:0].

The writes of ``ITERATIONS``, ``WINDOW`` and ``THRESHOLD0`` to
``THRESHOLD3`` are checked on the whole 32-bit write value. Any write to
``FRAMING_ERRORS`` or ``DROPPED_PEAKS`` clears the counter. A write to
``ID``, ``LANES``, ``SYMBOL_CYCLES``, ``STALL_CYCLES``, ``SYMBOL_PEAKS`` or
``LAST_SYMBOL`` is answered with OKAY and ignored. Coefficient m lies
in lane m & 3 of word m >> 2 of the table macro, so a coefficient write is a
read-modify-write of that word, and the other three coefficients keep their
values. The tables and the ``TABLE_CENTER`` registers have no reset and keep
their contents through both resets.

Symbol statistics
-----------------

``SYMBOL_CYCLES``, ``STALL_CYCLES``, ``SYMBOL_PEAKS`` and ``LAST_SYMBOL`` are
updated together, in one ``clk`` cycle at the end of processing of each
processed symbol. A symbol that is released unprocessed, because of its bypass
bit, ``ITERATIONS`` = 0 or a ``sym_num`` of 140 or more, leaves all four
unchanged. Until the first processed symbol after ``rst_n`` ends, ``VALID``
is 0 and the four registers hold their reset values.

Each APB read returns one register, so a symbol can end between the reads of
the statistics. To read a set that belongs to one symbol, read
``LAST_SYMBOL``, then the statistics you need, then ``LAST_SYMBOL`` again.
When the two ``LAST_SYMBOL`` values are equal, the statistics describe the
symbol that it names. Otherwise repeat the sequence. The rule holds while the
sequence takes less than a radio frame (140 symbols, 10 ms at the nominal
rate). A longer sequence can miss a later symbol with the same number and
table.

Error responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Transfer
     - Response
     - Effect
   * - Any address not in the map, including an address that is not word
       aligned
     - ``pslverr``
     - A write is ignored and a read returns 0.
   * - ``ITERATIONS`` write above the lane limit
     - ``pslverr``
     - The register is unchanged.
   * - ``WINDOW`` write below 4 or above 64
     - ``pslverr``
     - The register is unchanged.
   * - ``THRESHOLDn`` write above 0xFFFF
     - ``pslverr``
     - The register is unchanged.
   * - Any transfer captured after the ``rst_n`` pin falls, until the front
       end's copy of ``rst_n`` has been clear for two ``pclk`` edges
     - ``pslverr``
     - No request is raised and nothing changes.

A testbench should check ``prdata`` after ``pslverr`` only for an unmapped
address.

Resets
------

Each reset is synchronised into each domain that it acts in, so it takes two
or three edges of that domain's clock for the block to see an edge of the pin.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - ``clk`` domain
     - APB front end
   * - ``rst_n`` alone
     - Registers return to their reset values, which sets ``CORE_RESET`` and
       makes ``ITERATIONS`` 0, so nothing is processed until you configure
       the block again. The egress FIFO is emptied, ``s_axis_tready`` is low,
       the engine stops and the framer returns to the state before the first
       strobe. Tables and ``TABLE_CENTER`` registers are kept.
     - Every transfer captured after the pin falls ends with ``pslverr``,
       until the front end's copy of ``rst_n`` has been clear for two
       ``pclk`` edges. A request already up either completes or ends with
       ``pslverr``, and never hangs.
   * - ``presetn`` alone
     - Streams, engine and registers carry on unchanged. The ``clk`` half of
       the handshake ignores requests under its copy of ``presetn`` and
       abandons an access that is waiting for a table, which is then not done.
       Any other transfer that is up when ``presetn`` falls may or may not be
       done.
     - The front end is reset, ``pready`` is low and no transfer is accepted.
   * - Both
     - As for ``rst_n`` alone. The order in which the two resets are released
       is free and gives the same state.
     - As for ``presetn`` while it is asserted, then as for ``rst_n`` until its
       copy has cleared for two ``pclk`` edges.

An APB access in the first ``pclk`` cycle after a reset ends behaves as
follows:

* After ``rst_n``, the transfer ends with ``pslverr`` and has no effect.
  Once the front end's copy of ``rst_n`` has been clear for two ``pclk``
  edges, at most six edges after the pin rises, transfers are served
  normally.
* After ``presetn``, the transfer waits with ``pready`` low until the front
  end leaves reset and is then served normally. The front end must serve a
  transfer whose setup phase it did not see, so that such a transfer never
  hangs.

A table write is done whole or not at all. When ``rst_n`` meets a write to a
table or a ``TABLE_CENTER`` register that is already up, the write either
completes with OKAY and has taken effect, or ends with ``pslverr`` and leaves
the old or the new value. Every other register holds its reset value
afterwards.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - Pulse table t
     - APB access and the engine, while the engine processes a symbol that
       uses table t
     - The APB access waits with ``pready`` low until processing of that
       symbol ends, and is served before the engine starts another symbol.
       The symbol in progress uses the old contents.
   * - Pulse table t
     - APB access while no symbol in processing uses table t
     - Served without waiting, also while the engine is stalled on another
       table. A write acknowledged with OKAY has taken effect.
   * - ``TABLE_CENTERt``
     - APB write and the engine
     - The write never waits. It applies from the next symbol whose
       processing starts.
   * - Configuration (``ITERATIONS``, ``WINDOW``, ``THRESHOLDn``,
       ``SCHEDULE[s]``, tables and their centres)
     - APB write and the start of processing of a symbol
     - A write that completes before the last beat of the symbol is accepted
       applies to that symbol. A write whose transfer begins after
       ``ENGINE_BUSY`` has risen for that symbol applies from the next one.
       Between the two the order is free.
   * - Buffer macro
     - Drain read and refill write in the same cycle
     - The drain reads first and the refill write waits one cycle. The drain
       reads a given macro at most once in eight beats and a new word is
       packed every four beats, so the waiting word is always written before
       the next one. The two never address the same word, because the refill
       lags the drain by at least 131 beats. The two meet with back-to-back
       beats when unframed beats between symbols shift the refill of symbol
       k + 2 against the drain of symbol k.
   * - Buffer macro
     - Engine and stream side
     - Never meet. The engine owns its buffer from the start to the end of
       processing, and the framing rules keep the stream side out of it.
   * - Peak list
     - Excess write and sequencer read in the same cycle
     - The excess writes first and the read waits.
   * - Engine units
     - Stall and any engine operation
     - The stall freezes every engine register and the clocks of the engine's
       buffer and table macros in the cycle it is raised. The other tables
       and the other buffer are not frozen. The excess, the pop
       side of the peak queue and the peak-list writes are not frozen. A push
       from the scan waits.
   * - ``FRAMING_ERRORS``, ``DROPPED_PEAKS``
     - APB write and an increment in the same cycle
     - The order is free, so the events of that cycle may or may not be
       counted.
   * - ``SYMBOL_CYCLES``, ``STALL_CYCLES``, ``SYMBOL_PEAKS``,
       ``LAST_SYMBOL``
     - APB read and the update at the end of processing
     - The order is free. A read returns the whole old or the whole new
       value. The four registers are updated in the same ``clk`` cycle.
   * - Symbol in progress
     - Strobe at position 1 to S − 1
     - Framing error. The symbol is cut and released as zeros.

A configuration write in range never disturbs the symbol in processing. An
out-of-range write ends with ``pslverr`` and leaves the register unchanged.
