r18: power and slack baseline of release 1.1
=============================================

This run takes release 1.1's power apart before the leakage recovery of
release 1.2. It read release 1.1's final database as ``make eco-final``
rebuilt it at commit 3913aae, whose flow and ECO files are those of the
release commit 0501b87. The rebuilt views equal ``views/1.1`` byte for byte,
and the frozen table equals its committed copy.

What was run:

- ``signoff run signoff/gannet_cfr_last_symbol.toml --only power``: the
  sign-off's power at TT on its workload, 4 of 4 items passed, 321 s.
- ``make lp-slack``: the worst slack of every cell from the layout flow's
  timer on release 1.1's extracted wires, one session a mode and corner, with
  the router's input timing set as the sign-off's (``recovery/cell_slack.tcl``).
- ``recovery/power_report.py`` on both, which attributes each cell to a unit,
  a kind and a Vt flavour. Cells with flat names take the unit of the
  registers that they feed.
- ``make lp-guard-1_0`` and ``lp-guard-1_1``: the flow's timer against the
  sign-off timer at every endpoint, for the guard band.

Power parts
-----------

.. list-table:: Release 1.1 at TT on the workload (416.6 µs)
   :header-rows: 1
   :widths: 50 20

   * - Part
     - mW
   * - Total, ``power_mw``
     - 41.462
   * - Internal, switching
     - 11.930, 3.785
   * - Leakage, ``leakage_power_mw``
     - 1.247
   * - of which the nine SRAMs, 0.1289 mW each in their Liberty
     - 1.160
   * - of which the standard cells
     - 0.087
   * - Clock, sequential, combinational
     - 2.814, 7.053, 2.222
   * - Macros, ``macro_power_mw`` (4.872 from the SRAM views and 24.500
       that the specification adds, an estimate)
     - 29.372
   * - Logic, ``power_mw - macro_power_mw``
     - 12.090

.. list-table:: Logic power by kind
   :header-rows: 1
   :widths: 24 12 16 16 16

   * - Kind
     - Cells
     - Internal (mW)
     - Leakage (µW)
     - Total (mW)
   * - Registers
     - 6,545
     - 6.596
     - 18.52
     - 7.053
   * - Clock buffers and gates
     - 279
     - 0.993
     - 1.07
     - 2.814
   * - Port buffers
     - 144
     - 0.032
     - 0.24
     - 0.050
   * - Scan-enable tree
     - 152
     - 0.000
     - 1.10
     - 0.001
   * - Logic
     - 31,295
     - 0.848
     - 66.23
     - 2.171

.. list-table:: Logic power by unit
   :header-rows: 1
   :widths: 24 12 16 16 16

   * - Unit
     - Cells
     - Internal (mW)
     - Leakage (µW)
     - Total (mW)
   * - ``u_engine``
     - 27,425
     - 4.896
     - 66.35
     - 7.330
   * - ``u_egress``
     - 3,486
     - 1.342
     - 8.72
     - 1.707
   * - ``u_regfile``
     - 2,883
     - 0.990
     - 5.57
     - 1.241
   * - ``u_ingress``
     - 812
     - 0.480
     - 1.20
     - 0.608
   * - ``u_pulse_tables``
     - 1,434
     - 0.342
     - 2.22
     - 0.480
   * - ``u_framer``
     - 723
     - 0.322
     - 1.00
     - 0.425
   * - ``u_symbol_buffers``
     - 1,160
     - 0.073
     - 0.89
     - 0.269
   * - ``u_apb_slave`` and reset synchronisers
     - 492
     - 0.023
     - 1.21
     - 0.031

.. list-table:: Logic power by flavour
   :header-rows: 1
   :widths: 16 12 16 18 18 16

   * - Flavour
     - Cells
     - Internal (mW)
     - Leakage at TT (µW)
     - Leakage at SS (µW)
     - Total (mW)
   * - LVT
     - 34,125
     - 8.319
     - 43.79
     - 377.25
     - 11.577
   * - SLVT
     - 4,290
     - 0.149
     - 43.36
     - 229.14
     - 0.512

Leakage at SS (0.63 V, 100 C) comes from the layout flow's timer: 606.4 µW for
the standard cells, without the 157 tie cells, about seven times the TT
figure. The SRAMs have a typical view only, so their 1.160 mW is the same at
every corner and is an estimate.

Slack
-----

.. list-table:: Cells outside the clock trees by worst slack, release 1.1
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Slack (ps)
     - Setup SS, LVT
     - Setup SS, SLVT
     - Slack (ps)
     - Hold FF, LVT
     - Hold FF, SLVT
   * - 25 to 50
     - 165
     - 161
     - 10 to 20
     - 4,590
     - 14
   * - 50 to 100
     - 5,055
     - 2,894
     - 20 to 50
     - 13,117
     - 490
   * - 100 to 150
     - 7,016
     - 894
     - 50 to 100
     - 11,129
     - 2,820
   * - 150 to 200
     - 4,311
     - 190
     - 100 to 200
     - 4,216
     - 847
   * - 200 to 500
     - 11,496
     - 81
     - 200 or more
     - 273
     - 36
   * - 500 or more
     - 5,494
     - 69
     -
     -
     -
   * - untimed
     - 152
     - 1
     - untimed
     - 364
     - 83

Functional setup is the binding check. Shift-mode setup has over 5 ns on
every cell, and shift-mode hold gives the same histogram as functional hold
within a few cells. No cell has less than 25 ps of setup slack on the flow's
timer, and 37,826 of the 37,979 cells outside the clock trees have more. The
SLVT cells leak as much as all LVT cells together, and 4,128 of them have more
than 50 ps.

Guard band
----------

.. list-table:: Flow's timer minus sign-off timer, endpoints below 150 ps
   :header-rows: 1
   :widths: 24 26 26 24

   * - Release, check
     - Setup at SS
     - Hold at FF
     - Worst, flow and sign-off
   * - 1.0, ``func``
     - −14.3 to +3.4 ps (1,778 endpoints)
     - −14.4 to +6.0 ps
     - setup 36.58 and 41.71 ps
   * - 1.1, ``func``
     - −14.3 to +3.0 ps (1,786 endpoints)
     - −14.8 to +6.0 ps
     - setup 36.58 and 41.71 ps
   * - 1.0, ``shift``
     -
     - −14.4 to +6.0 ps
     - hold 10.14 and 9.77 ps

A positive difference is where the flow's timer is optimistic. It reaches
3.4 ps for setup and 6.0 ps for hold, the latter at SRAM write-data pins. The
stage therefore keeps 10 ps of setup and 10 ps of hold slack on the flow's
timer, about three times the setup difference and the hold difference plus
4 ps. Without the sign-off's input timing the router's timer reads release
1.1 9.6 ps worse (26.94 ps), so the stage and these tables use that setting.

Consequences for the goals
--------------------------

A Vt swap cannot reach the SRAMs' 1.160 mW, which is 93% of release 1.1's
leakage, so half of ``leakage_power_mw`` (0.624 mW) is below what the SRAMs
alone draw. Release 1.2's goals therefore halve the standard cells' leakage,
0.087 mW at TT, and bound ``leakage_power_mw`` to the same sum. The logic power
goal takes 0.10 mW off 12.090 mW, from that leakage and from the registers'
clock-pin energy (``signoff/gannet_cfr_low_power.toml``). Changes of drive
strength were not planned: the slack already lets nearly every cell step in
place, and a smaller drive changes the cell's width, so it would move or
reroute cells for at most a part of the 1.257 mW of switching power in the
logic.
