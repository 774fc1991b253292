r12: timing models against the routed block
===========================================

The hand-off views of the routed block are written by ``make handoff``, one
router session for each corner's timing model. The abstract and the three
Liberty models are also kept in ``views/``, where sign-off compares them with
the ones just built. This run times the models against the block they stand
for, at SS, TT and FF, with ``scripts/check_models.py``.

What was compared
-----------------

For each corner the script runs two sessions of the open timer. The first
reads the block: the hand-off netlist, the corner's SPEF and kit Liberty, and
the hand-off model constraints (``gannet_cfr_model.sdc``, the functional
constraints without port drivers) with every port delay taken out. The second
reads a wrapper that holds the corner's model as one cell, with the same
clocks and output loads. In both, each checked port gets a delay of 0 against
the rising edge of its clock, a slew of 0 and a load of 8 fF.

Each arc is then stated as a timing model states it:

- Setup and hold of an input are the data delay from the port, less the
  clock latency from the clock port to the capturing register, plus the
  register's check. The worst register counts, for a rising and for a falling
  input.
- Clock to output is the delay from the clock port's rising edge to the
  output, latest and earliest, for a rising and for a falling output.
- Insertion delay is the earliest and latest clock arrival at the registers,
  which the model gives as its clock tree paths.

A difference of more than 2 ps or 2% of the block's figure, whichever is
larger, fails. So does a missing arc, an unread figure, or a session that
stops.

How the models state their arcs
-------------------------------

Every arc counts from the clock port, with the block's own propagated tree
inside it. The model's clock tree paths give that tree's share. When the clock
at the model's pin is ideal, the open timer takes the tree's share off every
arc, which stands for an ideal clock at the block's registers. Time the model
with propagated clocks, or its clock-to-output shrinks by the 209 ps of
insertion at SS.

The setup and hold arcs keep the 5% on-chip variation of the block's
constraints, because a timer does not derate a check arc. Clock to output and
the tree paths are nominal, and the chip's derates apply to them as to any
cell delay. The script times the block the same way, with derates for the
checks and without them for the delays.

Results
-------

The first run failed at FF on one arc:

.. code-block:: text

   FAIL FF m_axis_tready      setup     rise model    79.97  block    77.23  difference   2.74
   check_models: 263 passed, 1 failed

The router's timer had put 4.4 ps more on one gate of that path than the open
timer. ``m_axis_tready`` reaches two inputs of ``_39003_`` (OA332x1), and the
router adds a delay where inputs of one gate switch together. Its delay report
for the falling arc from ``A2`` gave the same table value as the open timer,
25.48 ps, and 4.38 ps more for the second input.

Sign-off times inputs one by one, so the model sessions now do too, with the
router's own setting in ``tools/``. The second run passed every arc at every
corner.

.. table:: Largest difference between model and block

   ======  =========================  =======================
   Corner  Inputs switching together  Inputs timed one by one
   ======  =========================  =======================
   SS      1.58 ps (pass)             0.46 ps (pass)
   TT      1.00 ps (pass)             0.27 ps (pass)
   FF      2.74 ps (fail)             0.23 ps (pass)
   ======  =========================  =======================

The tables give a part of the first run's 264 comparisons. The block's figures
are the same in both runs. None of these port paths passes an SRAM pin.

.. table:: SS, rise/fall (insertion: min/max)

   ====================  ======================  ===========  ===========  ===============
   Port                  Arc                     Model (ps)   Block (ps)   Difference (ps)
   ====================  ======================  ===========  ===========  ===============
   ``s_axis_tdata[0]``   setup                   -50.5/-38.0  -50.5/-38.1  0.05/0.04
   ``s_axis_tdata[0]``   hold                    108.7/115.1  108.7/114.9  -0.02/0.21
   ``s_axis_tvalid``     setup                   117.4/91.9   117.4/91.8   0.05/0.03
   ``s_axis_tvalid``     hold                    98.6/90.7    98.7/90.8    -0.07/-0.08
   ``m_axis_tready``     setup                   146.0/149.8  145.3/149.4  0.70/0.46
   ``m_axis_tready``     hold                    127.8/100.7  127.7/99.1   0.06/1.58
   ``paddr[0]``          setup                   19.1/22.6    19.1/22.6    0.01/0.00
   ``paddr[0]``          hold                    27.5/41.7    27.3/41.0    0.22/0.69
   ``psel``              setup                   337.8/316.6  337.4/316.3  0.41/0.35
   ``psel``              hold                    17.3/50.8    16.0/50.3    1.24/0.50
   ``m_axis_tdata[31]``  clock to output, late   440.4/438.2  440.4/438.0  0.01/0.17
   ``m_axis_tdata[31]``  clock to output, early  423.7/421.2  424.1/421.5  -0.46/-0.23
   ``m_axis_tvalid``     clock to output, late   380.4/375.8  380.3/375.6  0.09/0.17
   ``m_axis_tvalid``     clock to output, early  360.5/355.0  360.7/355.2  -0.23/-0.21
   ``s_axis_tready``     clock to output, late   391.3/390.2  391.3/390.1  0.02/0.16
   ``s_axis_tready``     clock to output, early  377.8/376.5  378.1/376.7  -0.38/-0.18
   ``prdata[0]``         clock to output, late   336.5/333.5  336.4/333.5  0.14/0.02
   ``prdata[0]``         clock to output, early  325.6/323.1  325.8/323.3  -0.21/-0.18
   ``pready``            clock to output, late   358.5/348.9  358.4/348.9  0.07/0.01
   ``pready``            clock to output, early  348.4/338.2  348.7/338.5  -0.29/-0.25
   ``clk``               insertion               186.2/208.9  186.3/208.9  -0.06/-0.03
   ``pclk``              insertion               123.5/130.8  123.5/130.8  -0.03/-0.05
   ====================  ======================  ===========  ===========  ===============

.. table:: TT, rise/fall (insertion: min/max)

   ====================  ======================  ===========  ===========  ===============
   Port                  Arc                     Model (ps)   Block (ps)   Difference (ps)
   ====================  ======================  ===========  ===========  ===============
   ``s_axis_tdata[0]``   setup                   -44.2/-40.6  -44.3/-40.7  0.02/0.02
   ``s_axis_tdata[0]``   hold                    85.6/96.3    85.6/96.1    -0.01/0.17
   ``s_axis_tvalid``     setup                   73.8/56.9    73.9/56.9    -0.03/0.01
   ``s_axis_tvalid``     hold                    80.4/75.7    80.4/75.7    0.05/0.04
   ``m_axis_tready``     setup                   100.1/102.5  99.1/102.3   1.00/0.23
   ``m_axis_tready``     hold                    100.2/80.6   100.0/79.7   0.14/0.91
   ``paddr[0]``          setup                   6.4/6.6      6.4/6.6      -0.01/-0.02
   ``paddr[0]``          hold                    27.7/39.0    27.5/38.5    0.22/0.55
   ``psel``              setup                   227.0/217.6  226.8/217.2  0.20/0.36
   ``psel``              hold                    18.7/42.2    18.4/42.2    0.30/0.06
   ``m_axis_tdata[31]``  clock to output, late   316.8/315.9  316.7/315.6  0.09/0.21
   ``m_axis_tdata[31]``  clock to output, early  305.2/304.6  305.5/304.7  -0.27/-0.10
   ``m_axis_tvalid``     clock to output, late   275.5/274.4  275.4/274.2  0.13/0.22
   ``m_axis_tvalid``     clock to output, early  261.8/260.9  261.9/261.0  -0.08/-0.09
   ``s_axis_tready``     clock to output, late   283.5/282.7  283.4/282.5  0.10/0.21
   ``s_axis_tready``     clock to output, early  274.1/273.2  274.3/273.3  -0.23/-0.07
   ``prdata[0]``         clock to output, late   245.5/247.3  245.4/247.2  0.08/0.15
   ``prdata[0]``         clock to output, early  237.9/239.9  238.1/240.0  -0.20/-0.09
   ``pready``            clock to output, late   253.3/251.8  253.2/251.7  0.12/0.16
   ``pready``            clock to output, early  246.2/244.5  246.4/244.6  -0.22/-0.10
   ``clk``               insertion               140.9/157.8  140.9/157.9  0.03/-0.07
   ``pclk``              insertion               93.7/99.8    93.7/99.8    0.02/0.05
   ====================  ======================  ===========  ===========  ===============

.. table:: FF, rise/fall (insertion: min/max)

   ====================  ======================  ===========  ===========  ===============
   Port                  Arc                     Model (ps)   Block (ps)   Difference (ps)
   ====================  ======================  ===========  ===========  ===============
   ``s_axis_tdata[0]``   setup                   -38.9/-38.1  -38.9/-38.1  0.01/0.01
   ``s_axis_tdata[0]``   hold                    72.0/83.3    72.0/83.1    0.01/0.12
   ``s_axis_tvalid``     setup                   51.9/39.8    52.0/39.5    -0.03/0.24
   ``s_axis_tvalid``     hold                    69.1/65.7    69.1/65.7    0.03/0.02
   ``m_axis_tready``     setup                   80.0/81.8    77.2/81.8    2.74/-0.02
   ``m_axis_tready``     hold                    82.8/67.5    82.8/67.0    0.06/0.52
   ``paddr[0]``          setup                   0.5/1.1      0.5/1.2      -0.02/-0.05
   ``paddr[0]``          hold                    26.8/37.8    26.6/37.4    0.13/0.37
   ``psel``              setup                   168.2/163.1  168.0/162.8  0.17/0.26
   ``psel``              hold                    18.0/36.6    17.8/36.5    0.28/0.11
   ``m_axis_tdata[31]``  clock to output, late   244.0/243.9  244.0/243.8  0.07/0.15
   ``m_axis_tdata[31]``  clock to output, early  235.7/235.7  236.0/235.7  -0.22/-0.09
   ``m_axis_tvalid``     clock to output, late   214.7/215.1  214.6/214.9  0.13/0.16
   ``m_axis_tvalid``     clock to output, early  204.5/204.9  204.6/204.9  -0.10/-0.05
   ``s_axis_tready``     clock to output, late   220.5/219.7  220.3/219.5  0.12/0.18
   ``s_axis_tready``     clock to output, early  213.6/212.8  213.8/212.8  -0.16/-0.04
   ``prdata[0]``         clock to output, late   193.4/196.8  193.3/196.7  0.11/0.09
   ``prdata[0]``         clock to output, early  187.8/191.2  187.9/191.2  -0.09/-0.02
   ``pready``            clock to output, late   192.8/193.6  192.7/193.6  0.09/0.07
   ``pready``            clock to output, early  187.7/188.4  187.8/188.4  -0.12/-0.06
   ``clk``               insertion               114.3/128.7  114.2/128.7  0.02/-0.00
   ``pclk``              insertion               76.3/81.5    76.2/81.5    0.04/0.04
   ====================  ======================  ===========  ===========  ===============

The SRAM clock pins are reached 192.8 to 203.9 ps after ``clk`` at SS, 145.5 to
153.6 ps at TT and 118.2 to 124.5 ps at FF. These figures are estimates,
because the SRAM views are typical only.

Constraints of both modes
-------------------------

The hand-off holds the constraints of both modes, ``gannet_cfr_func.sdc`` and
``gannet_cfr_shift.sdc``, written with every port budget resolved to its
reference register, so they source no file of an installed tool. The first
hand-off resolved them in the router. Its timer passes the clock through a
clock gate whose enable is held at 1, and it took a gated engine register,
``u_engine.g_lane[2].u_lane.round_i[1]``, as the shift mode's ``clk``
reference. The open timer gives that pin no clock, so every ``clk`` port of
the shift mode was untimed when the file was read there ("No paths found" from
``s_axis_tdata[0]``). The constraints are now resolved in OpenROAD, and they
time as the source constraints do.

.. table:: Worst slack at SS (ps), setup/hold, in the open timer on the flow's SPEF

   ======================  ============  =============  ===========  ============
   Constraints             clk inputs    clk outputs    APB inputs   APB outputs
   ======================  ============  =============  ===========  ============
   func, source            55.1/47.7     208.7/143.0    4208.5/33.9  4458.0/136.0
   func, hand-off          54.7/47.4     209.1/143.3    4208.3/33.4  4458.2/136.5
   shift, source           5610.9/50.3   5717.3/145.8   5208.5/33.9  5458.0/136.0
   shift, router resolved  no path       no path        5208.3/33.4  5458.2/136.5
   shift, hand-off         5611.1/50.6   5717.1/145.5   5208.3/33.4  5458.2/136.5
   ======================  ============  =============  ===========  ============

The source constraints pick their reference register at the one corner that is
loaded, and the hand-off at SS and FF together, which moves port slacks by up
to 0.5 ps.

Failing demonstration
---------------------

A copy of the SS model had one clock-to-output value raised by 10%, the late
rise of ``m_axis_tvalid`` at 2.88 fF (366.47 to 403.12 ps). A second copy lost
the setup arc of ``s_axis_tvalid``. Both failed:

.. code-block:: text

   FAIL SS m_axis_tvalid late rise: model 394.82 ps, block 380.26 ps
   check_models: 87 passed, 1 failed

   FAIL SS s_axis_tvalid setup rise: arc missing from the model
   FAIL SS s_axis_tvalid setup fall: arc missing from the model
   check_models: 86 passed, 2 failed

What was not checked
--------------------

Each arc was compared at one point of its table, a slew of 0 and a load of
8 fF, which are the conditions the models were written at. The reset inputs,
the scan ports and the shift mode have no comparison, and the models hold the
functional mode only. The model gives ``rst_n`` and ``presetn`` setup arcs
against both clocks, although both pins are asynchronous and bounded only by a
maximum delay. The router warns that the model leaves out exceptions with
``-through`` or ``-to``, which can make it tighter than the block.
