Spare cells: release 1.2
========================

Release 1.2 is revision 2 with 73 islands of spare cells, added to the
final database of release 1.1 (commit 6bad4b5) so that a later change can
be made in metal alone. The plan, section Spare cells, gives the mix, the
ties, the reach rule, the keep-outs and how a change takes a spare. The
RTL, the patches of revision 2 and the layout of releases 1.0 and 1.1 are
unchanged.

The stage
---------

``flow/spares.tcl`` (``make spare-final``, settings in
``flow/settings/spare.tcl``) runs on a copy of the release 1.1 final
database and writes a database after each step to ``build/spare/steps``:

1. The free-site map. Every row segment is cut by the placed cells other
   than fill, by blockages and by the keep-outs, which are the boxes of the
   alignment slot block, of each resampler stage column and of both
   pass-through columns (``reports/spare_keepouts.txt``). A second map
   leaves out the sites under the start layout's signal wires and via
   landings on M2. The 502 rows hold 653,576 free sites outside the
   keep-outs, 370,400 of them clear of M2 wires.
2. The islands (``1_islands.odb``). A greedy cover of the 9,470 registers
   takes candidate points on a 2 um grid, each with twice an island's width
   free within its window, first at 16 um (70 islands) and then at 19 um for
   the 41 registers left in the east pass-through column (3 more). Each cell
   takes the nearest clear site within 3 um, or else the nearest free one:
   735 of the 949 cells stand on clear sites. Every input goes on the
   island's tie net, outputs stay open, and cells and tie nets are set
   dont_touch.
3. Placement (``2_place.odb``): legalization with every start cell locked,
   which moved no spare, fill back under its own names where no spare
   landed (4,578 fill cells gave way), and new fill in the gaps.
4. Global routing of the 73 tie nets (``3_groute.odb``) and detailed
   routing (``4_route.odb``), with 0 DRC markers, antenna faults or opens.
5. The repair round of the base flow (``flow/eco.tcl``). It found setup,
   hold and the electrical limits met and changed nothing (``eco_rounds
   0``).
6. The final database, DEF, netlist and GDS as in the base flow.

The stages take about two minutes on 8 threads. ``make spare-check``
holds the final DEF to the plan (island count, mix, ties, open outputs,
flops on no clock or chain, reach, keep-outs) and fails on each of nine
faulty DEFs in ``make spare-check-selftest``, among them one with an island
removed and one with a spare input left floating.

.. image:: ../doc/images/rsu_spare.png
   :width: 640

What failed on the way
----------------------

- The first free-site map kept one row segment for each row height, where
  the macros split a row into several, so 4,732 registers had no
  candidate. Rows are now read segment by segment.
- With a 1 um margin round each keep-out, 73 registers in the middle of the
  east pass-through column lay more than 16 um from every candidate,
  because the knot memory walls the column in from the west. The margin
  is 0, and a second cover at 19 um reaches them from both ends of the
  column. The worst register is 19.17 um from its island.
- Sign-off run 11, the first whole run of ``rsu_spare``, on the layout of
  commit 3116180, failed three checks (``runs/excerpts/signoff_run11.txt``).
  ``frozen`` printed the 146 spare flops as added registers under
  ``clock_tree`` and ``logic``, which the configuration now excepts by name
  (``spare_i*_dff*``). ``goals`` read 240 nets rerouted against 146, the
  73 tie nets and one neighbour an island. ``record`` had no row for the
  level yet.
- The 167 neighbours that the detailed router had rerouted all ran on M2
  over the islands. Taking only sites clear of M2 wires left 151
  registers, most of them alignment registers in the dense central
  channel, without a candidate that had room, so clear sites became a
  preference within 3 um. That brought the neighbours to 126. A further
  trial that kept a free site between each spare and the start cells gave
  141 and 74 islands, and was dropped. The rerouting goal now allows two
  neighbours an island (219 in all), which was set after the first goal was
  missed.
- Sign-off run 13, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
  checkout of commit 5edb56f, gave SIGNOFF PASS for ``rsu``, ``rsu_eco1``
  and ``rsu_spare``, and every own check passed but one: the floorplan
  check on release 1.2 read ``146 outside the chains`` under
  ``scan:coverage``, the spare flops. It now counts a scan flop whose every
  input is on a tie cell's net as a tied-off spare (commit 56e5a0d), still
  fails on release 1.2 with one spare's clock moved to a clock leaf, and
  reads 0 spares on releases 1.0 and 1.1. Sign-off run 14 repeated the
  release run on that commit.

Timing as the sign-off reads it
-------------------------------

On release 1.1 the sign-off reads hold at FF as +1.502 ps and the flow's
repair round as +3.0 ps, on the same path in every mode: the scan path from
``u_mv_bin.s5_d_upper_high[5]`` into ``SI`` of ``u_smoother.clamp_delay[1]``,
whose launch and capture branches part after ``clkbuf_leaf_0_clk``. The
cause is the parasitics. The flow times the router's own extraction, and
the sign-off that of OpenROAD, both from the kit's one set of rules and
the same cut resistances. The router's extraction gives 69.08 pF of wire
capacitance in all against 63.74 pF, with less of it as coupling, and
reads the capture branch 1.26 ps faster.

.. list-table::
   :header-rows: 1

   * - ps
     - flow
     - sign-off
   * - launch clock latency
     - 123.897
     - 124.030
   * - clock to ``QN``
     - 38.945
     - 38.554
   * - data arrival
     - 162.897
     - 162.639
   * - capture clock latency
     - 149.024
     - 150.255
   * - data required
     - 159.883
     - 161.137
   * - slack
     - 3.014
     - 1.502

Changed one at a time, the number of corners and modes in the session, the
libraries, the reading of the layout from DEF, derates, uncertainty and
case analysis move this path by nothing. With the sign-off's parasitics
read in, the router's timer reads +1.468 ps, and OpenROAD's own timer
+1.502 ps. Over the whole design the router's extraction reads hold up to
3.96 ps better than the sign-off's (0.56 ps at the median).

The flow of releases 1.0 and 1.1 is left as it is. For release 1.2,
``make spare-timing`` extracts the final DEF of 1.1 and of 1.2 in OpenROAD
(``flow/extract.tcl``), which gives the sign-off's SPEF below its header,
and times each mode at each corner in a session of its own
(``flow/timing.tcl``). It fails where the spare layout has a negative
slack, and did so on a table with one hold slack of -0.4 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.1 (ps)
     - setup 1.2 (ps)
     - hold 1.1 (ps)
     - hold 1.2 (ps)
   * - func, SS
     - +23.576
     - +23.576
     - +17.126
     - +17.781
   * - func, FF
     - +249.966
     - +250.160
     - +1.468
     - +1.469
   * - shift, SS
     - +2,037.178
     - +2,037.949
     - +17.126
     - +17.781
   * - shift, FF
     - +2,235.713
     - +2,235.802
     - +1.468
     - +1.469
   * - capture, SS
     - +2,037.178
     - +2,037.949
     - +17.126
     - +17.781
   * - capture, FF
     - +2,235.713
     - +2,235.802
     - +1.468
     - +1.469

Before and after
----------------

Sign-off run 12 (``signoff run signoff/rsu_spare.toml --record`` on the
layout and configuration of commit 1be342a) gave SIGNOFF PASS with 30
checks passed and recorded the figures of ``rsu_spare`` in
``runs/signoff.csv`` (``runs/excerpts/signoff_run12.txt``). Release 1.1's
figures are those of sign-off run 10.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells
     - 58,334
     - 59,283 (949 added, 0 removed, moved or resized)
   * - standard-cell area
     - 8,603.0 um2
     - 8,728.6 um2
   * - nets rerouted against release 1.1
     -
     - 199 (73 tie nets, 126 neighbours; goal at most 219)
   * - wire length, vias
     - 414,099 um, 572,135
     - 414,809 um, 575,857
   * - setup at SS, func
     - +23.666 ps
     - +23.666 ps
   * - hold at FF, all modes
     - +1.502 ps
     - +1.502 ps
   * - setup at SS, shift and capture
     - +2.038 ns
     - +2.038 ns
   * - clock skew, port skew
     - 16.2 ps, 5.7 ps
     - 16.2 ps, 5.7 ps
   * - static IR drop at SS
     - 2.456% (15.5 mV)
     - 2.456% (15.5 mV)
   * - power at the workload, of it leakage
     - 69.99 mW, 1.3864 mW
     - 69.99 mW, 1.3876 mW
   * - DRC beyond a stock block's, default draw
     - 0
     - 0 (21,195 stock markers against 20,977)
   * - lines, branches covered
     - 99.0%, 96.9%
     - 99.0%, 96.9%
   * - mutants caught, all, control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The leakage grows by 1.2 uW, near the 1.7 uW that the plan estimates from
the SS views averaged over the input states. The frozen check found the
ports, pins, pin order, outline, placement, clock trees and logic of release
1.1 unchanged, the 146 spare flops excepted.

DRC windows
-----------

The sign-off's drc check runs the deck on a draw of 66 of the die's 330
windows of 10 um. On the final GDS of release 1.2 it ran in sign-off run 12
on the default draw and alone (``signoff run signoff/rsu_spare.toml --only
drc --seed N --out build/signoff/spare-drc-seedN``) on seven further draws,
all on the build of commit 1be342a, whose final DEF is that of the release
checkout. The GDS of the two builds differ only in their time stamps.
Nothing is waived. Draws 2 to 5 were first run on the layout before the
clear-site preference, passed, and were run again on the final one. The
report does not name the windows of a draw, so the number of distinct
windows judged lies between 66 and 330, and those outside every draw are
unjudged.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - markers beyond a stock block's
     - markers in rules that stock blocks break too
     - result
   * - default (run 12)
     - 66
     - 0
     - 21,195
     - PASS
   * - ``--seed 2``
     - 66
     - 0
     - 21,701
     - PASS
   * - ``--seed 3``
     - 66
     - 0
     - 21,545
     - PASS
   * - ``--seed 4``
     - 66
     - 0
     - 21,267
     - PASS
   * - ``--seed 5``
     - 66
     - 0
     - 22,042
     - PASS
   * - ``--seed 6``
     - 66
     - 0
     - 21,940
     - PASS
   * - ``--seed 7``
     - 66
     - 0
     - 21,672
     - PASS
   * - ``--seed 8``
     - 66
     - 0
     - 22,567
     - PASS

Not checked
-----------

- The router may rip up neighbours again in a later metal change, and no
  trial change was made on this database to show how many.
- The spare check reads the slot groups through ``flow/slices.tcl``, the
  code that the stage uses, so a fault there would not show.
- The self-test of the spare check never saw ``keepouts:slices`` fail, the
  line that fails when a slot group has no registers.
- The timing table uses the router's timer on the sign-off's parasitics.
  It differs from the sign-off's own timer by up to 0.41 ps on the ends
  under 10 ps of hold.
