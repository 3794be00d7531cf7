Speed grade 1.2 GHz: release 2.0
================================

The speed grade ``rsu_g12`` is revision 3 laid out afresh from its RTL at
833 ps for ``clk`` and 1,666 ps for ``cfg_clk``, on the footprint of release
1.3. The plan, section Speed grade 1.2 GHz, gives the path classes, the Vt
plan, the grid and the hold margin, and was committed (0430a25) before the
first synthesis at 833 ps. ``make g12-final`` runs the stages of the base
flow in a make of its own (``g12/g12.mk``), with the revision-3 sources
under ``build/g12/src``, the functional SDC ``constraints/g12/func.sdc`` and
a copy of the stage scripts beside the grade's settings. The spare islands
of release 1.2 are added to the routed design by the spare stage, followed
by a second repair round. No RTL change was needed, so ``g12/rtl`` holds no
patch.

Trial
-----

Synthesis and placement at 833 ps (``make g12-place``, commit 0430a25), with
scan, clock gates, OCV derates and uncertainty in, gave the figures below.
Synthesis maps to RVT and LVT alone and chose LVT for 6,593 of 50,275 cells.
Its own estimate of the layout put ``clk`` 336 ps short, as it put the 1.0
GHz netlist 289 ps short before that block closed. Placement repair then
swapped 3,433 cells to another Vt, most of them to SLVT, and met the clock
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - trial placement
   * - cells, registers
     - 55,275, 9,474
   * - utilization (cells and macros over the core)
     - 56.06%
   * - setup at SS, ideal clocks
     - WNS 0, worst +9.4 ps
   * - hold at FF, before the tree
     - -6.6 ps
   * - SLVT share
     - 15.67% (8,663 cells)
   * - trial global route
     - 13.19% of the resources, no overflow, tightest tile 103% at
       (167.6, 100.3) um, 0.0% of the die above 100%

The worst setup paths of the trial are spread over the classes that the
plan expected to fail, each within 16 ps of the worst: the smoother
(``low_x`` to ``scaled_x``, +9.4 ps), the resampler's product to pair stage
(+10.9 ps), binning (+12.9 ps), the row interpolator (+13.3 ps) and the
vertical filters' products (+14.0 ps). No port class and no crossing is
among the 20 worst. The congestion map shows the same hot spots as release
1.0, the alignment slots in the channel between the tile SRAM pairs, none
over capacity, and the placement picture keeps the unit regions of the
plan. Placed setup met the clock with 15.7% SLVT, inside the plan's 20%
line, so every class is met by the Vt plan alone and no RTL change is made.

Full flow
---------

The first full run failed twice on the way:

- Detailed placement of fill stopped on rows of SLVT cells (DPL-0050, no
  fill for the SLVT implant). The grade's route settings add the SLVT fill
  cells.
- The first form of the planned grid gave each net's two straps in calls
  of their own (``-nets``). The whole sign-off run of that layout (sign-off
  run 18, commit 0430a25 with the fill above) failed grid, lvs and ir: the
  second net's stacks were missing, so the VSS rails of the north band and
  the top M4 stripe of the knot memory were cut off. The second form placed
  two pairs of straps in every pitch, each pair as the 1.0 GHz block places
  its one, with the second pair at 8.4 um. Both nets were in one piece, but
  the grid generator kept only the first of two stripe definitions on M9,
  so the layout had the grid of release 1.0. That was found only when the
  straps were counted for the integration notes, after sign-off runs 19
  and 20.

Grid
----

The plan called for a second strap pair because a plain scaling of release
1.0's worst drop gave 2.96%. Sign-off runs 19 and 20 measured the grade
with the grid of release 1.0 at 2.61% (16.5 mV) on VDD and 2.42% (15.2 mV)
on VSS, at 84.59 mW. Release 1.0's worst node, on the bottom rows at x = 111
um, does not recur in the grade's placement, whose worst nodes lie in the
north band at x = 150 to 170 um. The grade therefore keeps the grid of
release 1.0: the drop meets the 3% limit with 0.39 points left for the SoC,
and the supply pins stay those of release 1.3, so the SoC grid takes either
block unchanged. The settings and script of the second pair, which built
nothing, were taken out (commit 5071b79). The layout stayed the same
but for the supply pins in the DEF, which the abstract now gives exactly as
in release 1.3, and the views were written again.

The stages of the layout that was signed off, from the flow's own
figures (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup worst (ps)
     - hold worst (ps)
   * - placement
     - 55,275
     - +9.4, ideal clocks
     - -6.6
   * - clock tree and repair
     - 56,717
     - +1.7
     - 
   * - global route, before repair
     - 56,717
     - -7.1
     - 
   * - global route, after repair (hold margin 4 ps)
     - 57,670
     - +7.8
     - 
   * - detailed route
     - 57,670
     - +10.1
     - 
   * - repair round on the sign-off's extraction
     - 57,670
     - +10.1
     - 
   * - spare islands and second repair round
     - 58,781
     - +10.1
     - 

The whole flow takes about five minutes on 8 threads. The own timing of
the final layout on the sign-off's extraction, one mode and corner a
session (``make g12-timing``), reads setup +16.0 ps at SS and hold +6.3 ps
at FF in func, with shift and capture above +2.1 ns and +6.3 ps.

Vt share by run
---------------

The project's own count (``scripts/vt_share.py``) on each netlist or DEF:

.. list-table::
   :header-rows: 1

   * - run
     - SLVT
     - LVT
     - RVT
   * - synthesis, commit 0430a25
     - 0%
     - 13.1%
     - 86.9%
   * - trial placement, commit 0430a25
     - 15.67%
     - 
     - 
   * - detailed route of the first full run
     - 16.07%
     - 15.42%
     - 68.51%
   * - final layout, commit 64d9d25
     - 13.62%
     - 
     - 

No stage came near the plan's 20% line, so the repairs kept their Vt swaps
in every stage.

Spare islands
-------------

The spare stage of release 1.2 runs unchanged on the grade's routed design.
Its cover reaches every register with 72 islands of the release 1.2 mix,
all in RVT and tied as planned; the worst register lies 19.79 um from an
island (``u_pass.east_q[136]``). The release 1.2 layout took 73 islands, so
the grade's settings give 72 as the count that the spare check holds the
layout to. The first full run took 70 islands with the first grid, and the
check failed until the setting followed the layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 17)
     - speed grade (runs 19 and 20)
   * - clock
     - 1.0 GHz
     - 1.2 GHz
   * - setup at SS, func
     - +23.7 ps
     - +16.2 ps
   * - hold at FF
     - +1.465 ps
     - +6.2 ps
   * - standard cells, placed
     - 59,283
     - 58,781
   * - cell area
     - 8,728.6 um2
     - 8,637.0 um2
   * - SLVT share
     - 0%
     - 13.62%
   * - power at the workload
     - 70.00 mW
     - 84.59 mW
   * - static IR drop, worst rail
     - 2.46% (VSS)
     - 2.61% (VDD), VSS 2.42%
   * - M9 supply pins
     - 14 VDD and 15 VSS straps
     - the same
   * - throughput
     - 1.000
     - 1.000

Power came within 0.1 mW of the plan's estimate of 84.5 mW.

DRC windows
-----------

The sign-off's drc check runs the deck on a draw of 66 of the die's 330
windows. On the final GDS of the grade it ran in sign-off run 21 on the
default draw, and alone (``signoff run signoff/rsu_g12.toml --only drc
--seed N -j 4 --out DIR``) on the draws of seeds 2 to 27, on the build of
the content of commit 5071b79, whose final DEF equals that of the release run. Every
draw passed, with no marker beyond a stock block's and 19,889 to 22,291
markers in the 12 to 14 rules that stock blocks break too. Nothing is
waived.

``scripts/drc_windows.py``, the window script of release 1.3, places each
clip in the window of the 22 x 15 grid that its cell layers cover most and
lists the windows of every draw (``runs/excerpts/g12_drc_windows.txt``).
The 27 draws judged 223 distinct windows of 330. The windows left are
of two kinds:

- 78 windows hold no standard cell: those over the eight tile SRAMs and the
  knot memory, whose GDS is empty, and parts of the die margin beside them.
  The script places a clip by its cells and would stop on a clip without
  any, and none of the 1,700-odd clips was such a clip. The drc check's
  own output does not name its windows: ``report.json`` gives only their
  count ("the deck ran on 66 of the die's 330 windows"), and the clips
  ``window0.gds`` to ``window65.gds`` and their logs carry no place. That
  the draws take only windows with cells is therefore inferred from where
  the clips fell, not stated by the check. Only the wires and straps over
  the SRAMs lie in these windows, and no draw judged them.
- 29 windows with cells: along the top edge of the die, beside the
  knot memory and in the sparse south-east corner. Each holds few cells, so
  a clip of it goes to the neighbour that holds more of its cells, and
  these may have been judged without the script showing it. The last six
  draws added three windows, so more draws were stopped.

Sign-off runs
-------------

Sign-off run 19, ``signoff run signoff/rsu_g12.toml`` on the layout of
commit 64d9d25 (built from its content before the commit), passed every
check but record, which needs a row that only a ``--record`` run writes.
Sign-off run 20, ``signoff run signoff/rsu_g12.toml --record`` on the same
build, gave SIGNOFF PASS with 30 checks and wrote the grade's row of
``runs/signoff.csv``. Its equiv check proved 9,474 of 9,474 registers of
the final netlist against the grade's synthesis, and its rtl check passed
on the revision-3 RTL. The frozen check holds ports, pins, pin order and
outline to the final DEF of release 1.0, with 0 changes in each. It also
prints cell figures against that DEF (9,777 cells added, 9,257 removed,
37,732 resized, 46,919 moved, 67,968 nets rerouted), which carry no goal:
the grade is laid out afresh, and only its footprint is kept.

Sign-off run 21, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 2afc9c0 beside the locked limits with an empty build
folder, rebuilt all five layouts and gave SIGNOFF PASS for ``rsu_g12`` with
31 checks, the record among them, with the figures of run 20. Its final DEF
equals that of the build on which the DRC draws below ran. Of the grade's
own checks, all passed (scan shift on 16 chains, SLVT share 13.62%, slice
rule 100%, port paths, floorplan check, four-state check, LEF check, spare
check, timing on the sign-off's extraction, the edge runs and every
self-test) but the timing-model check below
(``runs/excerpts/signoff_run21.txt``).

Timing models
-------------

In release 2.0, ``make liberty-check`` on the grade's views failed one row
of 49: the SS model gave ``s_axil_wvalid`` a hold of 151.20 ps where flat
timing of the final database reads 145.53 ps, 5.67 ps apart against the
check's 5 ps, with the model on the pessimistic side. Three attempts missed
it, and the row stood in ``signoff/pending``:

1. Swapping the two SLVT cells of that input to LVT moved the model's and
   the flat figure by the same amount.
2. ``make g12-model-probe`` (``scripts/model_probe.tcl``, table in
   ``runs/excerpts/g12_model_probe.txt``) writes the SS model again after
   one change at a time and times the port flat in the same session. The
   model exceeded flat timing by 5.67 to 6.12 ps over its table, stayed
   without the OCV derates (+5.97) and without the case analysis of
   ``scan_en`` (+5.67), and fell to 0.00 when ``scan_mode`` was not held
   at 0, while flat timing did not move. No Vt or drive of the cells of the
   worst hold path brought it within 5 ps.
3. The open timing analyser's model writer writes scalar arcs without the
   OCV derates, 16.31 ps below its own flat timing, on the unsafe side.

Writing the models without the case on ``scan_mode`` would have timed the
scan-mode reset bypass into the functional view, so a fourth attempt left
the bypass out by disabling its arcs instead: ``A1``, ``A2`` and ``B1`` to
``Y`` of both reset synchronizers' ``u_bypass`` cells, with the case line
dropped from the models' SDC alone. The probe's row ``bypass_arcs`` (run
at commit 3558077) reads 0.00 ps on both edges of the port, and the whole
check then passed every row, 3,532 figures within 5 ps. ``make
g12-model-bypass-check`` writes the models with the case once more and
compares the arcs: the same 1,379 at each corner, and none of
``scan_mode``, so the functional view still leaves the bypass out. The
grade's views (``views/rsu_g12/rsu_ss.lib`` and ``rsu_ff.lib``) were
written again this way, and the row left ``signoff/pending``. The
constraints are ``constraints/model_bypass.sdc``, which also disables the
clock gates' test-enable arcs for the low-power derivative, whose
``scan_mode`` reaches them; on the grade that leaves the models as they
were.
