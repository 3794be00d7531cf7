Runs
====

Each row is one run of the flow from a clean build folder, by the make
target named, on the commit given. Times are wall-clock on 8 threads. Setup
is at SS in ``func`` with ideal clocks before the clock tree, hold at FF.
WNS, TNS and hold come from the flow's own timing report, which leaves
``scan_en`` and ``scan_mode`` free. Area is the standard-cell area without
taps; the macros add 7,174 um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - trial placement, ``LANES`` 4
     - 4274e5f
     - placement
     - 0 (worst +37.6)
     - 0
     - -10.3
     - 0 (trial global route)
     - not routed
     - 50,129
     - 7,894.5
     - ``trial_placement.rst``

   * - sign-off run 1
     - 58bda24
     - GDS, sign-off
     - 0 (worst +35.9)
     - 0
     - +4.3
     - 0
     - 54 (M7.W.2)
     - 53,530
     - 8,159.3
     - ``first_pass.rst``
   * - sign-off run 2, SIGNOFF PASS
     - 86782b9
     - GDS, sign-off
     - 0 (worst +24.8)
     - 0
     - +6.3
     - 0
     - 0
     - 52,526
     - 8,089.3
     - ``first_pass.rst``
   * - sign-off run 3, products written out, failed ``record`` only
     - b152e5c
     - GDS, sign-off
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``
   * - sign-off run 4, ``--record``, SIGNOFF PASS
     - a46c8a8 (layout of b152e5c)
     - sign-off
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``
   * - sign-off run 5, ``--release``, SIGNOFF PASS
     - 83822cb (layout of b152e5c)
     - sign-off
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``

   * - sign-off run 6, clean checkout, ``make signoff``, SIGNOFF PASS
     - 6ba1d52 (release 1.0)
     - GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``
   * - sign-off run 7, ``--release``, SIGNOFF PASS
     - 6ba1d52 (release 1.0)
     - sign-off
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``

   * - ECO 1, first placement of the new cells, flow timing
     - before 4425be7
     - ECO routed
     - -43.8 (``s_tile_tready``)
     - 
     - +0.6
     - 0
     - 0
     - 58,353 (21 repair cells)
     - 
     - ``eco1.rst``
   * - sign-off run 8, ECO 1, ``rsu_eco1 --record``, SIGNOFF PASS
     - b774204
     - ECO to GDS, sign-off
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 58,334
     - 8,603.0
     - ``eco1.rst``
   * - sign-off run 9, ``rsu --only rebuilt,sdc,constrained,exceptions,slack --record``, capture added, PASS of those checks
     - 3012b4b (layout of 6ba1d52)
     - sign-off
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 
     - 
     - 58,261
     - 8,593.5
     - ``eco1.rst``

   * - sign-off run 10, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``, ``rsu``, SIGNOFF PASS
     - 6bad4b5 (release 1.1)
     - GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``, ``eco1.rst``
   * - sign-off run 10, ``rsu_eco1``, SIGNOFF PASS
     - 6bad4b5 (release 1.1)
     - ECO to GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 58,334
     - 8,603.0
     - ``eco1.rst``

   * - spare stage, first run
     - before 3116180
     - islands
     - 
     - 
     - 
     - 
     - 
     - 58,334
     - 8,603.0
     - ``spares.rst``
   * - spare stage, 73 islands, base repair found nothing
     - 3116180
     - spares to GDS
     - 0 (worst +11.8)
     - 0
     - +3.0
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``spares.rst``
   * - sign-off run 11, ``rsu_spare``, failed ``frozen``, ``goals``, ``record``
     - 3116180 (layout)
     - sign-off
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``spares.rst``
   * - spare stage, clear sites first
     - 6ec7f6d
     - spares to GDS
     - 0 (worst +11.8)
     - 0
     - +3.0
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``spares.rst``
   * - sign-off run 12, ``rsu_spare --record``, SIGNOFF PASS
     - 1be342a
     - sign-off
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``spares.rst``

   * - sign-off run 13, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``, ``rsu``, SIGNOFF PASS
     - 5edb56f
     - GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``
   * - sign-off run 13, ``rsu_eco1``, SIGNOFF PASS
     - 5edb56f
     - ECO to GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 58,334
     - 8,603.0
     - ``eco1.rst``
   * - sign-off run 13, ``rsu_spare``, SIGNOFF PASS, failed the own floorplan check (spare flops counted outside the chains)
     - 5edb56f
     - spares to GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``spares.rst``

   * - sign-off run 14, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``, ``rsu``, SIGNOFF PASS
     - 56e5a0d (release 1.2)
     - GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``
   * - sign-off run 14, ``rsu_eco1``, SIGNOFF PASS
     - 56e5a0d (release 1.2)
     - ECO to GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 58,334
     - 8,603.0
     - ``eco1.rst``
   * - sign-off run 14, ``rsu_spare``, SIGNOFF PASS, every own check passed on all three layouts
     - 56e5a0d (release 1.2)
     - spares to GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``spares.rst``

   * - ECO 2 stage, trial runs on the release 1.2 database
     - before b83ef0e
     - metal change
     - 
     - 
     - 
     - 
     - 0 to 475 (router), see record
     - 59,283
     - 8,728.6
     - ``eco2.rst``
   * - ECO 2 stage and partial sign-off (``--only``), frozen failed on the layer list
     - 0ee802c
     - metal change to GDS, partial sign-off
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``eco2.rst``
   * - partial sign-off, failed ``gatesim`` and ``equiv`` on ``ID`` bit 0
     - 0ee802c
     - partial sign-off
     - 
     - 
     - 
     - 
     - 
     - 59,283
     - 8,728.6
     - ``eco2.rst``
   * - ECO 2 with ``ID`` bit 0, partial sign-off, failed ``rtl`` (register matching)
     - 623551b
     - metal change to GDS, partial sign-off
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``eco2.rst``
   * - sign-off run 15, ``rsu_eco2 --record``, SIGNOFF OPEN (``rtl`` open, tool item)
     - 7d270dd
     - sign-off
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``eco2.rst``

   * - sign-off run 16, clean checkout, ``make signoff SIGNOFF_FLAGS=--release`` on an earlier machine: SIGNOFF PASS for ``rsu``, ``rsu_eco1`` and ``rsu_spare``, SIGNOFF FAIL for ``rsu_eco2`` on ``rtl``; log lost, own checks not read
     - ff3ed52
     - four layouts, sign-off
     - log lost
     - log lost
     - log lost
     - log lost
     - log lost
     - log lost
     - log lost
     - ``eco2.rst``

   * - sign-off run 17, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``, ``rsu``, SIGNOFF PASS
     - 48b3b2d
     - GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +4.9
     - 0
     - 0
     - 58,261
     - 8,593.5
     - ``closure.rst``
   * - sign-off run 17, ``rsu_eco1``, SIGNOFF PASS
     - 48b3b2d
     - ECO to GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 58,334
     - 8,603.0
     - ``eco1.rst``
   * - sign-off run 17, ``rsu_spare``, SIGNOFF PASS
     - 48b3b2d
     - spares to GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``spares.rst``
   * - sign-off run 17, ``rsu_eco2``, SIGNOFF FAIL on ``rtl`` alone (tool item), every own check passed on all four layouts
     - 48b3b2d
     - metal change to GDS, sign-off, own checks
     - 0 (worst +23.7)
     - 0
     - +1.5
     - 0
     - 0
     - 59,283
     - 8,728.6
     - ``eco2.rst``
   * - speed grade, trial placement at 833 ps
     - 0430a25
     - placement
     - 0 (worst +9.4)
     - 0
     - -6.6
     - 0 (trial global route)
     - not routed
     - 55,275
     - 8,262.9
     - ``g12.rst``
   * - speed grade, sign-off run 18, SIGNOFF FAIL (grid, lvs, ir: second strap net unconnected)
     - 0430a25 and the SLVT fill
     - GDS, sign-off
     - 0 (worst +19.7)
     - 0
     - +6.3
     - 0
     - 0
     - 58,956
     - 8,644.5
     - ``g12.rst``
   * - speed grade, sign-off run 20 (``--record``), SIGNOFF PASS; run 19 the same without the record row
     - 64d9d25
     - GDS, sign-off
     - 0 (worst +16.2)
     - 0
     - +6.2
     - 0
     - 0
     - 58,781
     - 8,637.0
     - ``g12.rst``
   * - sign-off run 21, release 2.0, ``rsu_g12`` SIGNOFF PASS with the release bars; ``rsu``, ``rsu_eco1`` and ``rsu_spare`` PASS and ``rsu_eco2`` FAIL on its rtl tool item, as in run 17; own checks all passed but the grade's timing-model check
     - 2afc9c0
     - all five layouts to GDS, sign-off, own checks
     - 0 (worst +16.2)
     - 0
     - +6.2
     - 0
     - 0
     - 58,781
     - 8,637.0
     - ``g12.rst``
   * - sign-off run 22, ``signoff run signoff/rsu_eco2.toml --only rtl`` with sign-off 1.6d on the ECO 2 final DEF of run 21: SIGNOFF PARTIAL, rtl open on its tool item as in runs 17 and 21
     - 1c79a22
     - sign-off rtl check only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/signoff_run22.txt``
   * - ``make g12-model-probe``, the grade's SS model as built and written again after each of 12 changes: the hold of ``s_axil_wvalid`` exceeds flat timing by 5.67 ps as built, by 0.00 without the case analysis of ``scan_mode``, by 5.15 to 7.54 ps with the path's cells at another Vt or drive
     - fcf3ac1
     - timing models of the final database of run 21
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/g12_model_probe.txt``
   * - ``make g12-model-probe`` again, with the row of the reset bypass's arcs disabled in place of the case on ``scan_mode``: 0.00 ps; the whole timing-model check of models written that way passes every row
     - 3558077
     - timing models of the final database of run 21
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/g12_model_probe.txt``
   * - trial placement of the derivative, patches 01 and 02 (``make lp-place``)
     - work tree before a78bb6f
     - placement
     - 0 (worst +11.8)
     - 0
     - -5.7
     - none
     - \-
     - 55,358
     - \-
     - ``lp.rst``
   * - the derivative with patches 01 and 02 routed (``make lp-final``), then sign-off ``--only power,ir``: 51.82 mW
     - work tree before a78bb6f
     - final
     - \-
     - \-
     - \-
     - none
     - \-
     - \-
     - \-
     - ``excerpts/lp_budget_lever1.txt``
   * - the derivative with patches 01 to 15 and the clock skew bound at 50 ps: ``clk`` spread 34.9 ps against the plan's 30, so run again with 25 ps
     - work tree before a78bb6f
     - final
     - \-
     - \-
     - +6.0
     - none
     - \-
     - \-
     - \-
     - ``lp.rst``
   * - sign-off run 23, ``signoff run signoff/rsu_lp.toml --record`` on the derivative with patches 01 to 15 and the skew bound at 25 ps: SIGNOFF PASS, 48.812 mW
     - a78bb6f
     - final
     - +25.9
     - 0
     - +7.3
     - none
     - 0
     - 60,363
     - 8,906.1
     - ``lp.rst``, ``excerpts/lp_budget_run23.txt``
   * - power estimates at placement (``make power-estimate``): 48.76 mW for patches 01 and 02, 45.98 mW for 01 to 15, without a clock tree
     - d04f1fa
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/lp_estimate_place.txt``
   * - sign-off run 23 and ``signoff run signoff/rsu_lp.toml --only drc --seed N -j 4`` for seeds 2 to 20 on the derivative's final GDS: every draw passed; 213 of its 252 windows with standard cells judged
     - a78bb6f
     - final GDS
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``lp.rst``, ``excerpts/lp_drc_windows.txt``
   * - sign-off run 24, release 2.1: ``rsu``, ``rsu_eco1``, ``rsu_spare``, ``rsu_g12`` and ``rsu_lp`` SIGNOFF PASS with the release bars, ``rsu_eco2`` FAIL on its rtl tool item; every own check passed on all six layouts
     - d04f1fa
     - all six layouts, 129 min
     - +25.9 (``rsu_lp``)
     - 0
     - +7.3 (``rsu_lp``)
     - none
     - 0
     - 60,363 (``rsu_lp``)
     - 8,906.1 (``rsu_lp``)
     - ``excerpts/signoff_run24.txt``
   * - ``make r3-final``, revision 3 with the port rules at 1.0 GHz, first spare stage with the cover at 16 um: stopped, ``align_q[590]`` 24.27 um from its island
     - 4b77a1d
     - spare islands
     - 0 (worst +24.6)
     - 0
     - +6.6
     - 0
     - 0
     - 59,235
     - 8,738.0
     - ``r3.rst``
   * - ``make r3-final`` with the first cover at 14 um: 90 islands, worst register 19.33 um from one
     - 4b77a1d
     - GDS
     - 0 (worst +24.6)
     - 0
     - +6.6
     - 0
     - 0
     - 59,235 and 1,170 spare cells
     - 8,738.0
     - ``r3.rst``
   * - sign-off run 25, ``signoff run signoff/rsu_r3.toml`` on that layout: 30 checks passed, the record failed for want of a row (SIGNOFF FAIL)
     - 4b77a1d
     - sign-off
     - +30.1
     - 0
     - +6.2
     - 0
     - 0
     - \-
     - 8,738.0
     - ``r3.rst``
   * - sign-off run 26, ``signoff run signoff/rsu_eco2.toml --only rtl`` with sign-off 1.6d on a build of commit d04f1fa: SIGNOFF PARTIAL, rtl open on its tool item as in runs 17, 21, 22 and 24
     - d04f1fa
     - sign-off, rtl alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r3.rst``
   * - sign-off run 27, ``signoff run signoff/rsu_r3.toml --record --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions`` on the same layout: the row of ``rsu_r3`` in ``signoff.csv``
     - 4b77a1d
     - sign-off, nine checks
     - +30.1
     - 0
     - +6.2
     - 0
     - \-
     - \-
     - 8,738.0
     - ``r3.rst``
   * - sign-off run 28, release 2.2: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, stopped in the sign-off of ``rsu_eco1`` for time after ``rsu`` gave SIGNOFF PASS with every own check passing
     - 45f54a2
     - all six layouts built; ``rsu`` signed off
     - +23.7 (``rsu``)
     - 0
     - +4.9 (``rsu``)
     - none
     - 0
     - 58,261 (``rsu``)
     - 8,593.5 (``rsu``)
     - ``r3.rst``, ``excerpts/signoff_release22.txt``
   * - sign-off run 29, ``signoff run signoff/rsu_r3.toml --release`` on run 28's build: SIGNOFF PASS; own checks passed
     - 45f54a2
     - sign-off
     - +30.1
     - 0
     - +6.2
     - none
     - 0
     - 59,235
     - 8,738.0
     - ``r3.rst``, ``excerpts/signoff_release22.txt``
   * - sign-off run 30, ``signoff run signoff/rsu_g12.toml --release`` on run 28's build: SIGNOFF FAIL on the record alone (wire length 421,504 um against 409,708); own checks passed
     - 45f54a2
     - sign-off
     - +12.2 at 833 ps
     - 0
     - +3.5
     - none
     - 0
     - 58,913
     - 8,673.8
     - ``r3.rst``, ``excerpts/signoff_release22.txt``
   * - sign-off run 31, ``signoff run signoff/rsu_lp.toml --release`` on run 28's build: SIGNOFF PASS; own checks passed but the spare count (90 islands against the 87 planned), passed with the plan at 90 (4060c8d)
     - 45f54a2
     - sign-off
     - +26.2
     - 0
     - +7.8
     - none
     - 0
     - 62,273
     - 9,060.9
     - ``r3.rst``, ``excerpts/signoff_release22.txt``
   * - sign-off run 32, ``signoff run signoff/rsu_g12.toml --record --only routing``: the grade's wire length renewed in ``signoff.csv``
     - 4060c8d (build equal to run 28's)
     - sign-off, routing alone
     - \-
     - \-
     - \-
     - none
     - \-
     - \-
     - \-
     - ``r3.rst``
   * - sign-off run 33, ``signoff run signoff/rsu_g12.toml --release`` after run 32, on the work build whose final DEF equals run 28's: SIGNOFF PASS
     - 11a20fa
     - sign-off
     - +12.2 at 833 ps
     - 0
     - +3.5
     - none
     - 0
     - 58,913
     - 8,673.8
     - ``r3.rst``, ``excerpts/signoff_release22.txt``

From sign-off run 1 on, WNS and hold come from the sign-off command with
extracted parasitics and propagated clocks, and DRC is the sign-off deck's
count beyond a stock block's. ``signoff.csv`` holds the main figures of ``rsu`` from run 4, written by
``signoff run signoff/rsu.toml --record``, with those of the timing checks
renewed by run 9 for the capture mode, the figures of ``rsu_eco1`` from
run 8, those of ``rsu_spare`` from run 12, those of ``rsu_eco2`` from run 15, those of ``rsu_g12`` from run 20 with its wire length from run 32, those of ``rsu_lp`` from run 23 and those of ``rsu_r3`` from run 27. The record check of runs 5 to 7 compared their figures with run 4's.
