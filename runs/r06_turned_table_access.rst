r06: pin access of the turned pulse tables
==========================================

The floorplan turns pulse tables 2 and 3 and lays them in the south-east corner,
because eight upright 256x128 macros need 173.8 µm of width, the core offers
154.4 µm outside the keep-out and its 10 µm clearance, and two rows of 84 µm do
not fit the 159.6 µm core height. Upright macros route clean; the turned ones
leave about 1,135 markers on their pin edges.

Cause
-----

A turned macro's M4 pins lie on a horizontal edge and M4 is horizontal, so the
only access is a via on the pin. Four kit rules together leave no legal M4 shape
there: the macro's M4 obstruction covers all of it but the 0.024 µm pins; V4
needs its M4 enclosure on one pair of sides, which along the edge runs into the
obstruction 0.013 µm from the macro's own supply stripes, and across the edge is
wrong-way M4; the checker applies the right-way rule to via metal too; and the M4
minimum area needs 0.084 µm of length at 0.024 µm width.

Attempts
--------

Each was judged on a detailed route of the 482 table nets alone.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers at the tables
     - Result
   * - Baseline
     - 1,208
     - 470 M4 shorts (one a pin), spacing, corner and end-of-line markers
   * - Router pin access: via in pin M4 to M5, spreading off track
     - 1,208
     - the 0.046 µm enclosure does not fit the 0.024 µm pin
   * - Table nets on M5 to M7 only
     - 1,093
     - the M5 and V5 markers go, every M4 marker at the access via stays
   * - Macro moved by half a pitch in x or y
     - no route
     - the router enters a block pin only on an M4 row and an M5 column
   * - Macro moved up 0.048 and 0.096 µm, off the VSS strap
     - 1,112 and 1,082
     - the M5 markers from the strap's via stubs go, the M4 markers stay
   * - Other orientations
     - no better per pin
     - the same geometry mirrored; clock at the east edge also breaks R10
   * - Table nets on M5 to M7, macro 0.096 µm up
     - 1,060
     - best routed figure
   * - Own V4 vias as block vias or in a second LEF
     - 1,206 to 1,208
     - the router only takes the kit's default via
   * - A via drawn by hand, cut 0.060 µm out, M4 0.024 x 0.095 µm
     - 480
     - one wrong-way M4 marker per pin; not a router result, not adopted

No attempt routes the turned pins clean. The item stays in ``signoff/pending``
with its figure, and the layout keeps the plan's floorplan. Clearing it needs a
change at plan level: another memory shape for tables 2 and 3, or an outline or
keep-out rule that lets eight macros stand upright.
