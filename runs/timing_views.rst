Timing views with the gate inputs one by one
============================================

On the layouts of commit 896db48 the 3.0 top's Liberty view was 5.7 ps pessimistic at the hold of ``apb_penable`` at SS, so the own check ``liberty-true`` and ``make checks-3.0`` failed. This record gives the runs that traced the cause, the change (commit d89f58a, with tools/README.rst in d310fb3) and the checks of every product after it. No layout was changed, so no sign-off was run again and the sign-off rows stay those of commit 4e0042b. Every run below is at SS unless named otherwise, in the working build with the layouts of commit 896db48 for 1.3, 3.0 and 1.4. The earlier products were rebuilt from their scripts at commit 2610588 in a clone with a build folder of its own (section Earlier products).

Fault
-----

``make checks-3.0`` at commit 2610588::

    FAIL: hold of apb_penable: view slack 39.4 ps, flat 45.0 ps, -5.7 ps off at ss
    CHECK FAILED: ss, view minus flat slack, worst of each group in ps, limit 5: ing setup -0.7, hold -0.7; cpl setup -0.7, hold -1.0; ack setup -0.7, hold -0.7; apb setup -0.3, hold -5.7; scan setup -2.1, hold -1.3; reset setup +0.4, hold untimed

The worst hold path from ``apb_penable`` ends at ``u_apb_regs.argument0[9]``: data 185.57 ps, clock 123.31 ps, library hold 7.22 ps, so the arc's margin is 123.31 + 7.22 - 185.57 = -55.04 ps. The view's fall hold table from ``apb_pclk`` holds -49.36 ps at zero slew on both pins.

Cause
-----

Each run below is a session of the router's timer on the 3.0 top's final database and parasitics, reading the same libraries as the session that writes the view, then writing a timing model of its own. The value is the model's fall hold arc from ``apb_penable`` at zero slew, against the margin of the worst path in the same session. These sessions, and the flat comparison below, ran from scripts written for the trace, which the repository does not keep; the change's own sessions and checks are in it.

.. list-table::
   :header-rows: 1

   * - session
     - path margin, ps
     - model, ps
   * - the view's constraints (``sdc/rob_top.view.sdc``), as the view is written
     - -55.04
     - -49.36
   * - the same with the derates removed (``unset_timing_derate``)
     - -70.67
     - -64.70
   * - clocks, case analysis and derates only, no exception, no port delay
     - -55.04
     - -49.36
   * - the view's constraints with the project's timer settings
     - -55.51
     - -55.50
   * - clocks, case analysis and derates only, with the timer settings
     - -55.51
     - -55.50

Derates, exceptions and port delays leave the offset as it is, and the same worst endpoint was found with and without the exceptions. With the timer's settings the path's data slew at the register is 14.16 ps instead of 12.58 ps and its library hold 6.76 ps instead of 7.22 ps, and the model equals the path within 0.01 ps. The timer's settings (``TIMER_SETTINGS``, tools/README.rst) remove it: by default the router's timer takes the inputs of a gate that carry one signal as switching together, while sign-off's timer takes them one by one, and the sessions that write the views did not read the settings. The rise arc from the same port moved from -68.04 to -88.83 ps, and the arcs of ``apb_psel`` by up to 16.9 ps. The check reads each port's worst arc, which at ``apb_penable`` is the fall arc.

Flat timing moves as well. The check's flat session, timed both ways on the same netlists, parasitics and constraints, gave 316 port figures more than 0.3 ps apart. A session of the final netlists and parasitics with the top's clocks, case analysis, derates, uncertainty and hold exceptions, and input delays of zero on the APB inputs, ``ing_valid`` and ``ack_ready``, was run in the router's timer both ways and in OpenROAD's ``sta``:

.. list-table:: Flat 3.0 top at SS, slack in ps
   :header-rows: 1

   * - port and check
     - inputs together
     - one by one
     - OpenROAD's sta
   * - ``apb_penable`` hold
     - 45.04
     - 45.50
     - 45.49
   * - ``apb_pwdata[10]`` hold
     - 20.10
     - 35.05
     - 35.02
   * - ``apb_pwdata[15]`` hold
     - 6.63
     - 20.38
     - 20.30
   * - ``apb_pwdata[20]`` hold
     - -47.32
     - -37.81
     - -37.92
   * - ``ing_valid[3]`` hold
     - -206.79
     - -200.25
     - -200.37
   * - ``ack_ready`` hold
     - -183.90
     - -177.93
     - -177.99
   * - ``ack_ready`` setup
     - 1124.86
     - 1135.84
     - 1135.95

One by one is within 0.12 ps of OpenROAD's timer at every port compared. With both sides timed together, the view and flat timing agreed within 2.6 ps except at ``apb_penable``. Why the model, which is characterized one input port at a time, and flat timing take the inputs together differently at that port was not traced further.

The bank's views, written by the bank's flow for the top's layout and sign-off, time the inputs together too. Written again from the same final layouts one by one, their setup, hold and minimum-period constraints are lower, never higher, and their delays are equal:

.. list-table:: Bank constraints, largest difference of a table entry, ps
   :header-rows: 1

   * - bank
     - SS
     - TT
     - FF
   * - 1.3
     - 6.62 (``req_valid`` hold)
     - 4.36
     - 2.93
   * - 3.0
     - 1.02 (``test_mode`` hold)
     - 0.64
     - 0.48
   * - 1.4
     - 6.30 (``test_mode`` setup)
     - 4.33
     - 3.29

Change
------

Commit d89f58a:

- ``flow/handoff/top_view.tcl`` sources ``VIEW_TIMER_SETTINGS``, which is ``TIMER_SETTINGS`` unless a case names another file, and reads the bank as the hand-off's view of the same corner.
- ``flow/handoff/bank_view.tcl`` writes the bank's views of the hand-off from the bank's final database and parasitics with the bank's view constraints and these settings, one corner a session. With a settings file that sets nothing, it wrote the bank flow's 3.0 SS view byte for byte. The top's views and its standalone constraints read these views.
- ``checks/liberty_true.tcl`` times both sides with ``TIMER_SETTINGS``.
- The failing case ``liberty_inputs_together`` of ``make checks-fails-3.0`` writes the views with the timer's defaults (its ``timer.tcl`` sets nothing) and expects ``FAIL: hold of apb_penable``. On the 3.0 layouts it failed with eleven port findings, the largest ``apb_pwdata[10]`` hold 14.9 ps off and ``apb_penable`` hold 6.1 ps off.

Checks
------

``make handoff-views-duplicate-ack``, ``handoff-views-deep`` and ``handoff-views-low-power``, then ``make checks-1.3``, ``checks-3.0`` and ``checks-1.4`` at four threads, after commit d89f58a's scripts were in place: 16 of 16 own checks and 8 of 8 spare checks for each product. ``make checks-fails-3.0``: all 22 cases and both keep-out cases failed with their findings. The figures of the other checks equal those of runs/report_hold.rst, section Own checks, and the standalone constraints stay within 0.178, 0.131 and 0.094 ps of sign-off.

.. list-table:: liberty-true, worst view minus flat slack in ps, outside the scan ports and at them, SS and FF
   :header-rows: 1

   * - product
     - before
     - after
   * - 1.3
     - -1.0 (``ing`` hold) and -3.2 (scan setup)
     - -1.0 and -3.2
   * - 3.0
     - -5.7 (``apb`` hold), fails, and -2.1
     - -1.0 (``cpl`` hold) and -2.1 (scan setup)
   * - 1.4
     - -0.9 (``ing`` hold) and -4.1 (scan setup)
     - -0.9 and -4.1

The 3.0 groups after the change::

    CHECK PASSED: ss, view minus flat slack, worst of each group in ps, limit 5: ing setup -0.7, hold -0.7; cpl setup -0.7, hold -1.0; ack setup -0.7, hold -0.7; apb setup -0.3, hold -0.2; scan setup -2.1, hold -1.3; reset setup +0.4, hold untimed
    CHECK PASSED: ff, view minus flat slack, worst of each group in ps, limit 5: ing setup -0.2, hold -0.3; cpl setup -0.4, hold -0.3; ack setup -0.4, hold -0.3; apb setup -0.2, hold -0.1; scan setup -1.2, hold -0.5; reset setup -0.1, hold untimed

The check's SS and FF views equal those of the three hand-offs byte for byte.

Earlier products
----------------

The hand-offs of releases 1.1, 2.0, 2.1 and 1.2 and the checks of the frozen layouts also read the new views. A clone of commit 2610588 with an empty build folder rebuilt the layouts of 1.0, 1.1, 2.0, 2.1, 1.2 and both metal trials at eight threads (``make final-bank``, ``gds-top``, ``eco-bank``, ``eco-top``, ``gds-top-compact``, ``gds-top-spares``, ``final-bank-metal``, ``gds-top-full``, ``final-bank-full-metal``, ``metal-trial``, ``full-metal-trial``), and ``make check-liberty-true`` ran on each with the scripts of 2610588 and of d89f58a. All seven passed both ways, and the worst group of each corner is the same both ways: at SS -3.9 ps for 1.0 and 1.1, -3.1 ps for 2.0, -2.7 ps for 2.1 and the 2.1 metal trial, -3.6 ps for 1.2 and its metal trial, all on scan setup, and within 0.9 ps elsewhere. With the clone moved to commit 76bf21c, ``make handoff-views-release``, ``handoff-views-compact``, ``handoff-views-spares`` and ``handoff-views-full`` wrote the hand-offs of 1.1, 2.0, 2.1 and 1.2 with the new bank and top views (39 to 44 files each, at two threads). The full ``make checks-*`` of these products were not run, since their sign-off runs are not in the build, and no rebuilt file was compared with the releases.

Open
----

- The bank's views that the bank's flow writes, which the top's layout and the top's sign-off read, still time the inputs together, and so do the layout steps and the own checks flat-timing, clock and pll-pins. Their constraints and slacks come out lower than sign-off's timer gives, never higher, by up to 6.6 ps in the bank's views (section Cause). Writing them one by one changes an input of every top's layout, frozen releases included.
- ``make signoff`` was not run after the change, so its end without failure is shown only by the checks above and not by one whole run.
- The case ``liberty_inputs_together`` fails on the 3.0 layouts of 896db48. On other layouts the inputs taken together may stay within 5 ps, and the case would then pass its bad input.
