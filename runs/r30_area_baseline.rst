r30: area baseline of release 2.0
=================================

Release 2.0 (commit 63ff1e8's sources and settings, rebuilt here byte for byte
as in r28) was measured before any change for release 2.1. ``make
area-baseline`` ran the sign-off's power check on the grade's routed layout
(``--only power``, TT, the bench's workload) and wrote the tables of
``make area-tables`` into ``build/area_base``. Cell area is charged by
``area/unit_area.py``: registers, clock gates and macros to the unit in their
name, every other cell to the registers, macros or outputs that its output
reaches, and cells that reach only clock pins to the clock tree. Power is
charged in the same way by ``area/power_units.py``.

Area by unit
------------

Standard-cell area in µm², at the floorplan (the synthesized netlist, plain
flops, no gate copies, as the starting utilization counts it) and routed
(scan flops, gate copies, tree, repair buffers):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Floorplan
     - Routed
     - Flops, floorplan
     - Flops, routed
   * - apply lanes (4)
     - 1,992.3
     - 2,239.5
     - 618.7
     - 772.7
   * - scan
     - 1,369.8
     - 1,598.0
     - 609.9
     - 761.9
   * - excess
     - 590.4
     - 678.4
     - 233.6
     - 291.7
   * - egress
     - 472.2
     - 557.5
     - 235.4
     - 294.2
   * - register file
     - 395.1
     - 453.6
     - 165.0
     - 206.3
   * - engine (sample and write registers, counters)
     - 227.6
     - 284.0
     - 135.0
     - 168.8
   * - sequencer
     - 216.4
     - 269.2
     - 128.6
     - 160.8
   * - pulse fetch
     - 198.2
     - 239.4
     - 85.7
     - 107.2
   * - ingress
     - 125.5
     - 157.1
     - 84.6
     - 105.7
   * - pulse tables
     - 96.3
     - 118.3
     - 46.4
     - 58.0
   * - peak queue
     - 86.7
     - 106.9
     - 56.3
     - 70.3
   * - framer
     - 76.0
     - 103.5
     - 48.7
     - 60.9
   * - buffer macro inputs
     - 53.0
     - 136.9
     - 0
     - 0
   * - engine clock gates and their 552 copies
     - 3.9
     - 155.7
     - 0
     - 0
   * - clock tree
     - 0
     - 173.2
     - 0
     - 0
   * - other
     - 101.7
     - 199.0
     -
     -
   * - total
     - 6,002.8
     - 7,467.2
     - 2,492.6
     - 3,114.3

By class of cell:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Floorplan
     - Routed
   * - flops
     - 2,492.6
     - 3,114.3
   * - AND-OR cells (AO, OA, AOI, OAI), the selects and most of the control
     - 1,704.4
     - 1,715.1
   * - adder cells (FA, HA, MAJ, XOR, XNOR), the multipliers and adders
     - 961.2
     - 966.8
   * - other gates
     - 480.4
     - 495.8
   * - buffers and inverters
     - 360.4
     - 1,019.5
   * - clock gates
     - 3.9
     - 155.7

The 6,002.8 µm² give 56.7% at the floorplan. The specification's 53% leaves
4,881 µm² beside the macros' 11,303.9 µm², so 1,122 µm² must go. The apply
lanes and the scan hold 56% of the cell area, most of it in their multipliers
and the registers between their stages. Routed, 621.7 µm² of flops come
from the scan flops, 151.8 µm² from the gate copies and 659 µm² from buffers
and inverters that the tree and the repairs add.

Registers
---------

8,529 registers at the floorplan, by unit and by what they hold:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Flops
     - Largest groups
   * - apply lanes
     - 2,112
     - partial products (four sets of three nibble products) 1,008, full products 464, coefficient copies
       200, pass scale copies 128, rounded products 152, differences 160
   * - scan
     - 2,086
     - nibble products of the squares 608, half squares 248, squares 256, five copies of the four samples
       640, threshold square 120, window, push and control 214
   * - egress
     - 807
     - output store 480, drained word 128, skid and output registers 64
   * - excess
     - 798
     - gain products 158, CORDIC states 133, stage copies of angle, position and values
   * - register file
     - 566
     - schedule tables 280, bypasses 140, thresholds 64, host read data 32
   * - engine
     - 463
     - sample word 128, write data 128, write pad 128, counters 66
   * - sequencer
     - 441
     - stage words 90, thresholds 64, scales 64
   * - others
     - 1,256
     - pulse fetch 294, ingress 290, queue 193, framer 167, pulse tables 159, APB 88

Slack of the register groups
----------------------------

Setup at SS on the routed layout with its parasitics
(``area/register_slack.tcl``, ``area/group_slack.py``), worst at a group's
data inputs and at its outputs. A register may go only where its two slacks
added exceed the period less the flop's own 70 ps by 5% of the period, that is
642.1 ps:

.. code-block:: text

   group                                   registers  worst_data_ps  worst_output_ps  mergeable
   u_scan.part_product                           608           35.9             32.8         24
   u_egress.store                                480          133.7            292.4          0
   u_regfile.schedule_tables                     280          102.9            120.0          0
   g_lane.u_lane.ii_part                         252           23.2             29.7         16
   g_lane.u_lane.qq_part                         252           32.6             36.6         16
   u_scan.half_square                            248           32.8             39.5         14
   u_engine.sample_word                          128          105.3             58.6          0
   u_scan.square                                 128           39.5             41.5          0
   g_lane.u_lane.product_ii                      116           29.7             51.2          3
   g_lane.u_lane.round_i                          76           40.4             70.9          0
   u_scan.part_samples, half_samples, ...        128          381.2            493.4        128
   u_engine.write_pad                            128          480.8            245.6        128

Every stage of the multipliers has its worst register near 25 to 40 ps on both
sides, so no arithmetic stage may be merged. The groups that pass the rule are
delays (sample copies, the write pad), which hold a value for a cycle without
logic and cannot go without changing the cycle timing, or the few low bits of a
product.

Power
-----

The sign-off's 56.691 mW counts the SRAMs twice: the power table of every
instance gives 27.291 mW, of which 5.476 mW are the SRAMs' typical views, and
the check adds the specification's 29.4 mW (3.6 mW for each 256x128 macro and
0.6 mW for the 32x46 at this clock). Release 2.1 counts every SRAM once, at the
specification's figure, and takes the logic's power as the rest of the table:
21.815 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Internal
     - Switching
     - Leakage
     - Total (mW)
   * - clock tree
     - 2.968
     - 3.627
     - 0.003
     - 6.598
   * - scan
     - 2.513
     - 1.075
     - 0.022
     - 3.609
   * - apply lanes
     - 2.112
     - 0.764
     - 0.048
     - 2.924
   * - egress
     - 1.482
     - 0.021
     - 0.006
     - 1.509
   * - excess
     - 1.394
     - 0.005
     - 0.008
     - 1.407
   * - register file
     - 1.041
     - 0.000
     - 0.006
     - 1.048
   * - engine clock gates and copies
     - 0.760
     - 0.179
     - 0.002
     - 0.943
   * - others
     - 2.975
     - 0.783
     - 0.020
     - 3.777
   * - logic
     - 15.245
     - 6.454
     - 0.115
     - 21.815
   * - SRAMs, specification
     -
     -
     -
     - 29.400
   * - block
     -
     -
     -
     - 51.215

Internal power, most of it in the flops' clock pins, is 70% of the logic's, and
the clock tree is 30%. These figures rest on the SRAMs' typical views and the
bench's workload, and are estimates.

Goals
-----

Set from these tables before the first attempt and committed in
``signoff/gannet_cfr_fast_area.toml`` and ``area/area.mk``:

- starting utilization at most 53.0% (``make area-check-utilization``);
- routed utilization below 61.7% by at least as many points as the starting
  figure falls, which at 53.0% is 58.0% and 6,338 µm² of standard cells
  (goal on ``cell_area_um2``);
- the logic's power at most 19.78 mW, 9.3% below 21.815 mW, which is half the
  18.7% of the starting cell area that must go: register clock power falls
  with the registers, but the multipliers' switching does not fall with their
  area. With the SRAMs as the sign-off counts them, ``power_mw`` at most
  54.66 mW.

``make area-check-utilization`` fails on release 2.0's own layout:

.. code-block:: text

   FAIL  starting utilization 56.7%, goal at most 53.0% (release 2.0 56.7%)
   PASS  routed utilization 61.7%, goal at most 61.7% (release 2.0 61.7% less the 0.0 points that the starting figure fell)
