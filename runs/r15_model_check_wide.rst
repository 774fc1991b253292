r15: shift-mode models and a wider model check
===============================================

The chip times its scan chains in ``shift`` through this block, and the
hand-off had timing models of ``func`` only, compared with the routed block at
a single point of their tables (r12). This run adds a timing model of
``shift`` for each corner and compares every model at three input slews and
three loads. Both ran on the release 1.0 layout, rebuilt by ``make final
handoff``, whose functional views equal those in ``views/``. The scripts are
those of commit bdc4221.

Shift-mode models
-----------------

``make handoff-shift`` writes ``handoff/shift/gannet_cfr_SS.lib``, ``_TT.lib``
and ``_FF.lib`` with ``flow/handoff.tcl``, one router session a corner with
the timer hook of the functional models. Each session first writes
``handoff/shift/gannet_cfr_model.sdc`` from the hand-off's shift constraints,
without port drivers and without the case analysis on ``scan_en`` and
``test_mode``. With the case analysis kept, a trial model had no arc at
either port. Leaving them free adds their setup and hold against both clocks
and leaves every scan port arc as it was, but at SS it made the hold of
``m_axis_tready`` 5.9 ps and that of ``psel`` 4.6 ps larger and the minimum
``pclk`` period 845.8 ps instead of 809.3 ps. The three sessions took 15 s.

The rule is a make ``define`` on the layout folder. It ran through a scratch
makefile for two copies of the release layout, and a second run wrote the
same four files byte for byte. The functional hand-off, written again with the
changed ``flow/handoff.tcl`` into a scratch folder, equals ``views/`` and the
release build in every file::

   identical views/gannet_cfr.lef
   identical views/gannet_cfr_FF.lib
   identical views/gannet_cfr_SS.lib
   identical views/gannet_cfr_TT.lib

The ``.v``, ``.spef`` and the three ``.sdc`` files compared equal too.

Points of the check
-------------------

Each input arc is compared at the nine pairs of clock slew and data slew, each
clock to output at the nine pairs of clock slew and load, and the insertion
delay at the three clock slews. ``doc/integration.rst`` (Model check) gives
the points and their reasons. The shift check covers all eight ``scan_in`` and
``scan_out`` bits and ``scan_en`` and ``test_mode`` against each clock.

Stale parasitics at the outputs
-------------------------------

The first run of the grid failed every clock to output at the smallest load:

.. code-block:: text

   FAIL func SS m_axis_tvalid late rise against clk at point 0,0: model 359.55 ps, block 380.26 ps
   func SS: 768 arcs, 96 beyond the bound, largest difference -21.81 ps (pready early rise against pclk at point 2,0)
   shift SS: 732 arcs, 96 beyond the bound, largest difference -21.78 ps (scan_out[7] early rise against pclk at point 2,0)
   check_models: 1308 passed, 192 failed in 105 s

The block read the same 380.26 ps at 0.53 fF as at 8 fF. The open timer keeps
each net's reduced parasitics from its first timing, made with the 8 fF of the
constraints, and a lower ``set_load`` on that port then changes nothing. A
higher one is timed too short, 435.5 ps at 30 fF against 437.1 ps in a fresh
session. The block session now reads the parasitics of the checked output
nets again after each change of load. Sessions that set a single point before
their first timing matched the grid's block figures within 0.001 ps at points
2,2,0 and 1,0,2, and inputs, clocks and insertion delays showed no such
effect.

.. table:: Largest difference at SS, before and after the fix

   ======  ==================  =================
   Mode    Before              After
   ======  ==================  =================
   func    −21.81 ps, 96 fail  −2.55 ps, 0 fail
   shift   −21.78 ps, 96 fail  −2.54 ps, 0 fail
   ======  ==================  =================

Results
-------

``make check-models`` on the release layout, through the same ``define``
for its scratch copy:

.. code-block:: text

   func SS: 768 arcs, 0 beyond the bound, largest difference -2.55 ps (pready early fall against pclk at point 2,2), closest to the bound 33% (prdata[31] early fall at point 0,2)
   func TT: 768 arcs, 0 beyond the bound, largest difference -3.78 ps (pslverr early fall against pclk at point 2,2), closest to the bound 59% (prdata[31] early fall at point 0,2)
   func FF: 768 arcs, 0 beyond the bound, largest difference -4.28 ps (pready early fall against pclk at point 2,2), closest to the bound 80% (prdata[31] early fall at point 0,2)
   shift SS: 732 arcs, 0 beyond the bound, largest difference -2.54 ps (scan_out[1] early fall against clk at point 1,2), closest to the bound 30% (scan_out[2] early fall at point 1,2)
   shift TT: 732 arcs, 0 beyond the bound, largest difference -3.75 ps (scan_out[7] early fall against pclk at point 2,2), closest to the bound 58% (scan_out[7] early fall at point 0,2)
   shift FF: 732 arcs, 0 beyond the bound, largest difference -4.25 ps (scan_out[7] early fall against pclk at point 2,2), closest to the bound 81% (scan_out[7] early fall at point 0,2)
   check_models: 4500 passed, 0 failed in 239 s

.. table:: Largest difference by kind of arc, model less block (ps)

   ======  ======  =============  ==========================  =================  =========
   Mode    Corner  Setup or hold  Clock to output, 0 or 8 fF  Clock to output,   Insertion
                                                              largest load
   ======  ======  =============  ==========================  =================  =========
   func    SS      −0.30          −0.63                       −2.55              −0.23
   func    TT      0.16           0.35                        −3.78              −0.07
   func    FF      0.15           0.30                        −4.28              0.04
   shift   SS      −0.48          −0.44                       −2.54              −0.23
   shift   TT      0.36           0.38                        −3.75              −0.07
   shift   FF      0.31           0.29                        −4.25              0.04
   ======  ======  =============  ==========================  =================  =========

No checked path passes an SRAM pin. At the largest load, 92.16 fF at FF, the
models read clock to output up to 4.3 ps early, 81% of the bound there. For
``pready`` at FF the open timer gives 282.2 ps with fresh parasitics and
274.4 ps with those of 8 fF, and the model holds 278.0 ps, so the model writer
may time the port's wire at a heavy load much as the open timer did before the
fix. This was not looked into further.

The six sessions of the open timer ran side by side with one thread each. The
block sessions took 202 to 231 s, beside other jobs on the machine (load about
12). Four sessions of two threads took 308 s.

The same two rules ran on a copy of the release 1.1 layout of
``build/last_symbol``, as its hand-off stood at 10:03 UTC, called for that
folder. Its shift models took 15 s and the check 224 s, with the same counts
and largest differences within 0.02 ps of those above:

.. code-block:: text

   func FF: 768 arcs, 0 beyond the bound, largest difference -4.27 ps (pready early fall against pclk at point 2,2), closest to the bound 80% (prdata[31] early fall at point 0,2)
   shift FF: 732 arcs, 0 beyond the bound, largest difference -4.26 ps (scan_out[7] early fall against pclk at point 2,2), closest to the bound 81% (scan_out[7] early fall at point 0,2)
   check_models: 4500 passed, 0 failed in 224 s

Seen to fail
------------

The copies below are in a scratch folder outside the checkout (``$S``), and
the commands ran in the checkout. ``check_models_r12.py`` is the script of r12 as
committed in b63bd91.

A copy of the SS model had the late rise of ``m_axis_tvalid`` at 297.845 ps
and 46.08 fF raised by 10%, from 517.76 to 569.54 ps. The wide check fails
at the one point that reaches it, and the check of r12 passes the same model:

.. code-block:: text

   $ python3 scripts/check_models.py --handoff $S/demo/grid_handoff --layout $S/release_1_0/gannet_cfr \
         --out $S/demo/grid_check --modes func --corners SS --threads 4
   FAIL func SS m_axis_tvalid late rise against clk at point 2,2: model 577.82 ps, block 533.97 ps
   check_models: 767 passed, 1 failed in 111 s

   $ python3 $S/check_models_r12.py --handoff $S/demo/grid_handoff --out $S/demo/grid_check_r12 --corners SS
   ok   SS m_axis_tvalid      late      rise model   380.35  block   380.26  difference   0.09
   check_models: 88 passed, 0 failed

A copy of the SS shift model had the first setup value of ``scan_en`` against
``pclk`` raised from 362.15 to 372.15 ps:

.. code-block:: text

   $ python3 scripts/check_models.py --handoff $S/demo/shift_handoff --layout $S/release_1_0/gannet_cfr \
         --out $S/demo/shift_check --modes shift --corners SS --threads 4
   FAIL shift SS scan_en setup rise against pclk at point 0,0: model 372.15 ps, block 362.05 ps
   check_models: 731 passed, 1 failed in 134 s

A shift model written with ``scan_en`` and ``test_mode`` held at 1 lost their
arcs, a session stopped at 20 s, a stand-in for the timer printed a figure
that is not a number, and the timer was given an option it does not know.
Each failed:

.. code-block:: text

   FAIL shift SS scan_en setup rise against clk at point 0,0: arc missing from the model
   check_models: 588 passed, 144 failed in 110 s

   FAIL func FF: block at func FF timed out after 20 s, see $S/demo/timeout_check/func/block_FF.log
   check_models: 0 passed, 1 failed in 21 s

   FAIL func SS: unparsed line in $S/demo/unparsed_check/func/probe_SS.log: ARC clk s_axis_tvalid setup rise 0,0 not-a-number -
   check_models: 0 passed, 1 failed in 0 s

   FAIL func SS: probe at func SS stopped (exit 1), see $S/demo/crash_check/func/probe_SS.log
   check_models: 0 passed, 1 failed in 0 s

What was not checked
--------------------

- The check compares a sample of the functional ports as before (13 inputs
  and 8 outputs), and in ``shift`` the scan ports, ``scan_en`` and
  ``test_mode`` only. The other ports of the shift models, the resets and the
  functional models' scan ports are not compared.
- ``make handoff-shift`` and ``make check-models`` ran on scratch copies of
  the release layout, not on ``build/gannet_cfr``, where the changed
  ``flow/handoff.tcl`` makes the hand-off out of date. ``make signoff`` was
  not run.
- The slews at point 2, up to 320 ps at ``clk``, are legal in the kit but far
  beyond what a clock tree at 1228.8 MHz presents.
- Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is still untimed.
