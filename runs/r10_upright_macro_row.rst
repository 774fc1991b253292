r10: all macros upright in one north row
========================================

Tables 2 and 3 lay turned by 90 degrees in the south-east corner. A FinFET
memory has one fin and gate direction, so a turned macro cannot be built, and
the router found no clean access to its pins on a horizontal edge (r06, 1,499
markers in r08). The floorplan now stands all eight 256x128 macros upright in
one row along the north edge: buffers A and B in two facing pairs from the west
edge, tables 0 to 3 in two facing pairs packed against the east edge. The row
ends 3.0 um above the keep-out, and the channel of tables 0 and 1 opens 2.81 um
over the keep-out's columns. A 17.8 um slot between buffer B and table 0 is open
to placement. The turned-table grid, the ECO stage's pin bands and the south-pin
limit under the turned tables went with them.

The flow ran from the floorplan to the hand-off views in 2 minutes 36 seconds
(die 194.2 x 162.3 um, as in r08), and the sign-off ran with
``--only logic,layout,decks,timing``.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          4825443        604851           12.53%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   FAIL  routing      6 of 14 items passed
         fail pending/rules/Short/M4: nothing fails under the pending row ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
         pwdata[1], pwdata[2], pwdata[6]
   PASS  slack, drc, lvs, ir, power, clocks, sdc, constrained, exceptions, ...

The router left no marker, so all eight routing rows of ``signoff/pending``
were removed. A new failure appeared: timing repair after the clock tree had
removed the buffers between three APB data pins and their holding registers.
The buffer of ``pwdata[1]`` was there after detailed placement
(``rebuffer309``) and gone after the tree stage. The next run marks each port
net with a single load as do-not-touch right after the port buffers go in.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r08 (tables 2 and 3 turned)
     - r10 (one upright row)
   * - Router markers
     - 1,499
     - 0
   * - Global-route overflow
     - 0
     - 0
   * - Setup slack at SS (ps)
     - 34.2
     - 39.1
   * - Hold slack at FF (ps)
     - 7.1
     - 6.5 (``pwdata[6]``, unbuffered)
   * - Static IR drop, worst rail
     - 0.74%
     - 0.69%
   * - Power on the workload (mW)
     - 41.5
     - 41.4
   * - Placed cells
     - 37,739
     - 38,517

The function checks (bench, coverage, mutants, gate-level simulation) and the
project checks were not run here; r11 runs the whole sign-off.
