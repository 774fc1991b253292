r03: sign-off checks on the sources
===================================

``signoff run signoff/gannet_cfr.toml --only lock,design,bench,coverage,mutants``
ran on the RTL after the bench was completed.

The first runs found two RTL faults. The sequencer kept the peak-list read index
from one symbol to the next, so the second processed symbol after reset never
finished; the index and the list enable are now cleared when a symbol starts.
The mutation check reads the RTL through a second front end, which wrote three
variable part-selects on assignment targets into the wrong bits (a table
coefficient, an ingress sample lane, a per-iteration peak count); each is now a
loop over constant lanes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed, 34 s
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 283 s
   figures: bench_symbol_cycles=68007 bench_stall_cycles=265 bench_latency_cycles=1.7025e+05

Line coverage is 97.9% and branch coverage 96.2%. Six mutants survived the first
mutation run; new checks in existing runs catch four of them (schedule reset
values, held per-symbol figures, a same-word window close, symbol numbers that
differ in every bit). Two remain and no test at the pins can catch them:

- ``table_done`` with ``table_request`` stuck at 1 only changes a table read that
  is in flight when the core reset's clk copy rises in its last cycle; the read
  then completes instead of ending with ``pslverr``, and the interface allows both.
- The buffer choice inverted swaps the two identical symbol buffers throughout,
  which no output shows.

The collisions run also requires two symbols that differ only in where a
same-word window opens to report equal stall counts. That rests on a window being
pushed with the word that holds its last sample, a cycle-level reading of the
specification rather than a stated rule.
