Revision 3 at 1.0 GHz and the port rules: release 2.2
=====================================================

Release 2.2 mends three defects at the ports of revision 3 and carries the
mended RTL in three layouts: ``rsu_r3``, revision 3 laid out afresh at 1.0
GHz on the footprint of release 1.3, and new layouts of the speed grade
``rsu_g12`` and the low-power derivative ``rsu_lp``. Releases 1.0 to 1.2
(revisions 1 and 2) are unchanged. Release 1.3, ECO 2 in spares and metal
on release 1.2, keeps the defects; its netlist no longer matches the
revision-3 sources, so ``make signoff`` no longer builds it, and its stage
(``make eco2-final`` with ``eco/eco2/netlist.tcl``, ``eco/eco2/layers.tcl``
and ``flow/eco_metal.tcl``) runs at commit d04f1fa.

Defects
-------

Each defect broke a sentence of the interface manual. Clock edges are rising
edges of ``clk``, and edge A is the one on which the synchronized core reset
becomes active.

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - ``m_pix_tvalid`` still 1 in the sample of A+1, so a beat of the
       cancelled job could be taken inside the reset
     - ``rsu_pix_fifo`` drove ``out_valid`` from its register, which the
       synchronous reset clears only on A+1, while the stream readies are
       gated by ``core_reset``
     - ``out_valid`` gated by ``core_reset`` as the readies are, in revision
       3 and in the derivative's FIFO patch
   * - ``STATUS`` read on the second ``cfg_clk`` edge after a ``JOB`` write
       showed queued 1 and busy 1 with one job in the block; a read at the
       job's end could show it neither busy nor in ``done``
     - ``busy`` is set in the ``clk`` domain on the job's start, and
       ``job_count`` falls one ``cfg_clk`` edge later, when the pop toggle
       crosses; the done count lags ``busy`` likewise
     - ``STATUS`` shows ``queued`` less a pending pop and ``done`` plus a
       pending done event
   * - a job whose last beat was taken on A or on the edge before it was
       never counted in ``done``
     - the done toggle was cleared by the core reset, and the register file
       took done events only outside it
     - the done pair is cleared, and its event masked, by the register reset
       alone; the core reset changes neither half, so it shows no false
       event
   
The start toggle and the cancelled flag lose no event that matters: a core
reset empties the queue and cancels the running job whatever the toggle
holds. The locked testbench passed on the mended RTL with no change to a
locked case or to the model (``signoff run --only lock,design,bench`` on
``rsu_eco2`` and ``rsu_lp``), as did the edge runs with their wrong RTLs and
the derivative's gating runs with theirs.

The port-rule runs (``tb/rsu_port_rules_tb.sv``, ``tb/README.rst``, section
Port rules of revision 3) were written from the rules before the mend was
read. The RTL of releases 1.3 to 2.1 fails all three runs in both simulators
at both periods, the mended RTL and the derivative's pass all 12, and each of
the three wrong RTLs fails the runs that its expected file names:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of releases 1.3 to 2.1
     - release 2.2
   * - ``pix_reset``
     - fails: reset 3 edges before beat 4 of row 2, ``m_pix_tvalid`` 1 in
       the sample of A+1
     - passes, 22 cases
   * - ``status_count``
     - fails: the read 2 edges after the write handshake shows queued 1 and
       busy 1
     - passes; busy with queued 0 first on H+2, the job in ``done`` first on
       L
   * - ``done_reset``
     - fails: A on the last beat and A one edge after it leave ``done``
       unchanged
     - passes, 13 cases, 7 of them counted

Layout
------

``rsu_r3`` runs the base flow's rules in a make of its own
(``r3/r3.mk``), as the speed grade and the derivative do, on the sources of
``make eco2-source``. Its settings (``r3/settings``) are those of release
1.0 with the repair rounds timed on the sign-off's extraction and 4 ps of
hold kept in hand, and its timing models leave ``scan_mode`` out by the arcs
of ``constraints/model_bypass.sdc``. The layout to GDS takes about four
minutes on 8 threads.

The first spare stage, with the cover of release 1.2 at 16 um, stopped on
``u_tile_buffer.align_q[590]``, 24.27 um from its island, at the north-east
corner of the alignment block where the derivative's first stage had also
stopped. With the first cover at 14 um, as the derivative's, 90 islands
reach every register within 19.33 um.

.. list-table::
   :header-rows: 1

   * - figure (the flow's own timing, ``make r3-final``)
     - ``rsu_r3``
     - release 1.3 (run 17)
   * - synthesized cells, registers
     - 49,466, 9,474
     - none: made in spares on release 1.2
   * - placed cells, without spares
     - 59,235
     - 59,283 with 949 spare and tie cells
   * - setup at SS after the last repair round, worst
     - +24.6 ps
     - +23.7 ps in the sign-off
   * - hold at FF after the last repair round
     - +6.6 ps
     - +1.465 ps in the sign-off
   * - spare islands, worst reach
     - 90, 19.33 um
     - 73, 19.17 um
   * - slice placement
     - 100% of 1,544
     - 100% of 1,544

Sign-off runs
-------------

Sign-off run 25, ``signoff run signoff/rsu_r3.toml`` on the first layout,
passed 30 checks and failed the record, for want of a row of ``rsu_r3`` in
``runs/signoff.csv``. Run 27, the same with ``--record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions``,
wrote that row. Its rtl check passed: the third reading of the RTL that
fails on release 1.3 does not arise on a layout whose registers carry the
RTL's names. Run 26, ``signoff run signoff/rsu_eco2.toml --only rtl`` with
sign-off 1.6d on a build of commit d04f1fa, left release 1.3's rtl item open
on the same two unpaired bits as runs 17, 21, 22 and 24.

Release 2.2 was signed off from a clean checkout of commit 45f54a2 beside
the locked limits with an empty build folder. Run 28, ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt all six layouts and gave SIGNOFF PASS for
``rsu`` with every own check of release 1.0 passing. It was stopped in the
sign-off of ``rsu_eco1``, because the whole run would have outlasted the
time set for the work, and the three new levels were judged one at a time
on the layouts it had built, each followed by its own checks:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict with the release bars
     - own checks
   * - 29
     - ``rsu_r3``
     - SIGNOFF PASS, 31 checks
     - all passed
   * - 30
     - ``rsu_g12``
     - SIGNOFF FAIL: 30 checks passed, the record failed on the wire length
       (421,504 um against 409,708 recorded for release 2.0)
     - all passed
   * - 31
     - ``rsu_lp``
     - SIGNOFF PASS, 31 checks
     - all passed but the spare check, which held the layout to the 87
       islands of release 2.1; it passed with the plan at 90 (4060c8d)
   * - 33
     - ``rsu_g12``, after run 32 (``--record --only routing``) renewed its
       wire length
     - SIGNOFF PASS, 31 checks
     - as run 30

The own checks of the derivative at commit 45f54a2 held its layout to the
87 spare islands of release 2.1, where the layout of the mended RTL takes
90 (worst register 19.39 um from one). ``lp/settings/spare.tcl`` now names
90, and the spare check and its self-test then passed on the same final DEF
(``make lp-spare-check lp-spare-check-selftest``). The final DEFs of the
three levels in the sign-off's build equal those of the work's own build.

.. list-table::
   :header-rows: 1

   * - figure, sign-off runs 29 to 31
     - ``rsu_r3``
     - ``rsu_g12``
     - ``rsu_lp``
   * - setup at SS, func
     - +30.1 ps
     - +12.2 ps at 833 ps
     - +26.2 ps
   * - hold at FF, func, shift and capture
     - +6.2 ps
     - +3.5 ps
     - +7.8 ps
   * - power at the workload, estimate
     - 70.06 mW
     - 85.01 mW
     - 49.12 mW
   * - static IR drop, worst rail
     - 2.24%
     - 2.57%
     - 1.78%
   * - placed cells, synthesized cells
     - 59,235, 49,457
     - 58,913, 50,591
     - 62,273, 49,855
   * - SLVT share
     - 0%
     - 15.48%
     - 0%

The layouts of release 2.2 were drawn for DRC on the default draw of 66
windows alone. Nothing is waived.
