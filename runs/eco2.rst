ECO 2: release 1.3
==================

Release 1.3 is revision 3 made on the final database of release 1.2 in
spare cells and the metal and via layers alone. The plan, section
Metal-only ECO 2, gives the gate-level change, the new registers, the
layers and the goals. The RTL, the patches of revisions 2 and 3 and the
layouts of releases 1.0, 1.1 and 1.2 are unchanged, and each stays
buildable from the same checkout.

The stage
---------

``flow/eco_metal.tcl`` (``make eco2-final``) runs on a copy of the release
1.2 final database with the change of ``eco/eco2/netlist.tcl`` and the
layers of ``eco/eco2/layers.tcl``, and writes a database after each step
to ``build/eco2/steps``:

1. The change by query (``1_netlist.odb``). Every start object is found by
   a register name or from a register's pins, and the cells met on the way
   must be the AND-OR cells, hold buffer and inverters that synthesis gave
   release 1.2. The 18 spares of islands 53, 63 and 64 are freed from
   dont_touch with their tie nets, and their pins connected. The chain
   listing gains the four history flops behind the registers named in the
   plan.
2. The wires of the 8 nets that lost a pin are removed (``2_unrouted.odb``).
3. Every other wire, 64,229 nets with 1,142,910 shapes, is copied into
   special wiring and its own wire detached, so that the router sees it as
   fixed metal. The 13 nets that gained a pin keep their wires as they are.
4. Global routing of the 39 nets on M2 to M4 (``3_groute.odb``) and
   detailed routing with the nets of the change routed first and without
   timing, which keeps them to their guides' layers (``4_droute.odb``).
5. The held wires are attached again and the special copies removed. The
   stage then requires every held net to have its start shapes exactly,
   every branched net to keep the area of its start shapes, the new shapes
   on the planned layers alone, no cell moved, resized, added or removed,
   and 0 DRC markers, antenna violations and wiring faults on the whole
   layout (``reports/eco_metal.rpt``).
6. The final database, DEF, netlist and GDS as in the base flow. No repair
   round runs.

The stage takes about 20 seconds on 8 threads. The router split start
wires of branched nets at the new junctions, which the area comparison
accepts, and dropped four patches of M2 (two on ``net2810``, one each on
``_030705_`` and ``net2809``), which count as changes on M2.

.. image:: ../doc/images/rsu_eco2.png
   :width: 640

The picture draws the whole of each net of the change, start wires of the
branched nets included, over the release 1.3 layout.

What failed on the way
----------------------

The stage was written in trial runs on the release 1.2 database before the
first sign-off run, and these failed first:

- The taken spares and their tie nets are dont_touch, so the first
  connection stopped (ODB-0370). The stage frees them.
- With every wire held, a branch was first routed as a net of its own from
  the start pin nearest its new pin. The router found no access point on
  the B2 pins of the two AND-OR cells, whose neighbours' vias were now
  fixed metal (DRT-0073). With the held shapes of a branched net handed to
  its branch, 475 violations stayed after 18 rounds, most between those
  shapes and the pins of their own net, and among them two real spacing
  faults at the AND-OR cell of ``mv_reserved`` and a loop on ``net2810``.
- Left unheld with the router's top layer at M4, the branched nets were
  routed anew in full on M2 to M4, because the router routes anew a net
  with wires above its top layer. Their wires on M5 to M7 would have gone.
  With the flow's top layer, M7, they kept their start wires and the
  router only added the branches.
- Two branches joined a wire of their own net on M5 through a V4 cut
  (``_045201_`` and ``net162``). M5 and V4 joined the planned layers
  before the first sign-off run, which made nine masks of the first seven.
- Shapes were first compared one by one, so a wire split at a new junction
  counted as a change. The comparison is by area now.

Then in partial sign-off runs of ``rsu_eco2`` (each with ``--only`` and its
own output folder):

- The first held the layout to the layers of the change, where the frozen
  table names the layers that must not change. The table now holds V5 to
  M9. Slack, electrical limits, parasitics, routing and clocks passed:
  setup +23.666 ps and hold +1.491 ps.
- The second failed the bench on the final netlist (``ID`` read as
  0x52535502) and the equivalence on ``u_regs.u_r_slice.data[0]``. The
  plan had left out bit 0 of ``ID``, which ECO 1 masked with an ``AND2``.
  A NOR2 and an inverter of island 64 now set it again, and the rerouting
  goal became 39 nets.
- The third ran every check but those of the front end, the views and the
  record. All passed but ``rtl``, whose proof found six registers of
  ``u_solver.u_mult`` unmatched: the RTL reader named one register
  ``s1_rows[164]`` where the netlist has ``s1_rows[2][46]``. The multiplier
  is untouched by every ECO, and the same check passed on release 1.2.

Sign-off run 15
---------------

``signoff run signoff/rsu_eco2.toml --record`` on commit 7d270dd passed 29
checks, with frozen (16 items, the four history flops excepted under
``clock_tree``), the goals (0 cells added, removed, moved or resized; 39
nets rerouted against at most 39), equiv (9,474 of 9,474 registers against
the synthesis of revision 3), gatesim, mutants (29 of 30 and 18 of 20, the
survivors of revision 2), DRC on the default draw and LVS among them. It
wrote the figures of ``rsu_eco2`` to ``runs/signoff.csv``. The rtl check is
open under its tool item in ``signoff/pending``, so the run read SIGNOFF
OPEN (``runs/excerpts/signoff_run15.txt``).

On the same layout the rtl check passed in 147 s on a copy of the final DEF
in which only the four history flops carry the names that the RTL gives
them, and it passes on release 1.2 with revision 2 as before. The project's
equivalence check (``make equivalence-eco2``) proved the ECO netlist, with
the same four names, equal to the revision-3 RTL, every register.

Release runs 16 and 17
----------------------

Sign-off run 16 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ff3ed52 with an empty build folder, on an earlier
machine. Its summary gave SIGNOFF PASS for ``rsu`` (30 checks),
``rsu_eco1`` (31) and ``rsu_spare`` (31), and SIGNOFF FAIL for
``rsu_eco2``, 30 checks passed and rtl failed: the release bars count an
item of ``signoff/pending`` as failed. The log was lost with that
machine before its own checks were read, and no figure here comes from
it.

Sign-off run 17 was the same command from a clean checkout of commit
48b3b2d beside the locked limits, with an empty build folder, on the
present machine. It rebuilt all four layouts from the RTL and gave the
same verdicts: SIGNOFF PASS for ``rsu`` (30), ``rsu_eco1`` (31) and
``rsu_spare`` (31), and SIGNOFF FAIL for ``rsu_eco2`` on rtl alone (30
passed). The rtl check left ``u_solver.u_mult.s1_rows[164]`` of its
reading of the RTL and ``u_solver.u_mult.s1_rows[2][46]`` of the final
netlist unpaired, and failed six registers of ``u_solver.u_mult``, as in
run 15. Every own check passed on all four layouts: the scan shift of all
16 chains, the SLVT share, the slice rule, the port-to-port paths, the
floorplan check, the four-state check, the abstract and timing-model
checks with their self-tests, and on release 1.3 the spare check with its
self-test, the mask list (7 of 45 layers differ, each allowed) with its
self-test, the equivalence with the revision-3 RTL and the timing from the
sign-off's extractor. The figures equal those of run 15, and the checkout
was left unmodified (``runs/excerpts/signoff_run17.txt``). Release 1.3 is
therefore not signed off.

Before and after
----------------

Sign-off figures of release 1.2 (sign-off run 14) and of release 1.3
(sign-off run 15).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, SS, func
     - +23.666 ps
     - +23.666 ps
   * - hold slack, FF, func, shift and capture
     - +1.502 ps
     - +1.465 ps
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 39 (goal at most 39)
   * - static IR drop
     - 2.456%
     - 2.456%
   * - power at the workload
     - 69.99 mW
     - 70.00 mW
   * - wire length
     - 414,809 um
     - 414,917 um
   * - DRC markers beyond a stock block's, default draw
     - 0
     - 0

Timing of both layouts with parasitics from the sign-off's extractor, one
mode and corner a session (``make eco2-timing``, ``reports/timing.txt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.2
     - setup, 1.3
     - hold, 1.2
     - hold, 1.3
   * - func, SS
     - +23.576 ps
     - +23.576 ps
     - +17.781 ps
     - +17.792 ps
   * - func, FF
     - +250.160 ps
     - +249.724 ps
     - +1.469 ps
     - +1.432 ps
   * - shift, SS
     - +2,037.949 ps
     - +2,037.935 ps
     - +17.781 ps
     - +17.792 ps
   * - shift, FF
     - +2,235.802 ps
     - +2,235.415 ps
     - +1.469 ps
     - +1.432 ps
   * - capture, SS
     - +2,037.949 ps
     - +2,037.935 ps
     - +17.781 ps
     - +17.792 ps
   * - capture, FF
     - +2,235.802 ps
     - +2,235.415 ps
     - +1.469 ps
     - +1.432 ps

The worst hold path is that of release 1.2 and lost 0.04 ps to the four
new loads on the two clock leaves. Of the new paths, the closest to hold at
FF runs from ``s_mv_tdata[55]`` through the reserved-bit OR to
``spare_i63_dff0/D``, with +7.8 ps in the sign-off's report. It has no hold
buffer, where the revision-2 path through the AND-OR cell has one.

Masks
-----

``make masks-eco2`` compares the GDS of release 1.2 with that of release
1.3 layer by layer (``reports/masks.rpt``). Of the 45 layers in the two
files, seven differ, each of them a layer of the plan:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS layer
     - XOR area (um2)
     - shapes
   * - V1
     - 21/0
     - 0.0369
     - 114
   * - M2
     - 20/0
     - 0.7867
     - 126
   * - V2
     - 25/0
     - 0.0564
     - 174
   * - M3
     - 30/0
     - 1.3111
     - 108
   * - V3
     - 35/0
     - 0.0328
     - 76
   * - M4
     - 40/0
     - 1.4169
     - 36
   * - V4
     - 45/0
     - 0.0012
     - 2

Every other layer is equal: the wells, fins, gate, active, selects, local
interconnect, V0, M1, M5 to M9, V5 to V9, the threshold-voltage layers and
the pins and labels. M1 and M5 were planned, and new V1 and V4 cuts landed
on them, but their enclosures lie inside pin shapes and wires already
drawn, so neither mask changes. Seven masks are remade. The sign-off's
frozen check holds the wires and vias of V5 to M9 and the base layers
(same cells in the same places, fill too); it counts a new cut as a change
on the metal layers on both sides of it, so M1 and M5 can't be held there.

Own checks
----------

``make own-signoff-eco2`` ran every own check of release 1.2 on the layout
and added the ECO's (10 minutes):

- Scan shift through all 16 chains with the listing of the stage: chains 2
  and 3 are 615 and 614 flops long, 9,470 flops in all, and every chain
  shifts. Each history flop inverts, so each chain keeps its parity.
- SLVT share 0%, slice rule 100%, no port-to-port path, floorplan and scan
  targets, the four-state check of revision 3, and the abstract and
  timing-model checks with their self-tests.
- The spare check with the 18 spares of ``eco/eco2/settings.tcl``: each
  taken spare off its tie net with every output loaded and each taken flop
  on a clock, every other spare tied as planned. Its self-test fails on
  nine faulty copies. The reach left by cell kind is in the table below.
- The masks above, and the self-test of the comparison, which fails on a
  copy of the release 1.2 GDS with a square added on Active and M5 (and
  allows one on M2), and on a GDS cut short.
- The equivalence of the ECO netlist with a synthesis of the revision-3
  RTL, every register, on a copy of the netlist whose four history flops
  carry the RTL's names (EQUIVALENT).
- The timing table above, which fails on a negative slack of release 1.3.

.. list-table::
   :header-rows: 1

   * - spare kind
     - islands that still offer it
     - worst register distance
     - registers beyond 20 um
   * - flop, NAND2, OAI21
     - 71
     - 22.275 um (``u_mv_bin.head[14]`` to ``spare_i64``)
     - 15
   * - inverter
     - 71
     - 22.275 um
     - 15
   * - NOR2, AOI21, XOR2, buffer
     - 73
     - 19.17 um
     - 0

Islands 53 and 63 have given up both flops, both NAND2, both inverters,
a NOR2 and the OAI21, so 15 registers near them no longer have those kinds
within 20 um. A later change there reaches farther, to island 64 for the
worst of them.

DRC windows
-----------

The sign-off's drc check runs the deck on a draw of 66 of the die's 330
windows. On the final GDS of release 1.3 it ran in sign-off run 15 on the
default draw and alone (``signoff run signoff/rsu_eco2.toml --only drc
--seed N --out DIR``) on seven further draws, all on the build of commit
7d270dd. Nothing is waived.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - markers beyond a stock block's
     - markers in rules that stock blocks break too
     - result
   * - default (run 15)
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
     - 21,547
     - PASS
   * - ``--seed 4``
     - 66
     - 0
     - 21,269
     - PASS
   * - ``--seed 5``
     - 66
     - 0
     - 22,044
     - PASS
   * - ``--seed 6``
     - 66
     - 0
     - 21,940
     - PASS
   * - ``--seed 7``
     - 66
     - 0
     - 21,674
     - PASS
   * - ``--seed 8``
     - 66
     - 0
     - 22,569
     - PASS

The check leaves a clip of each window it judged. ``scripts/drc_windows.py``
places each clip in the window of the 22 x 15 grid that its cells cover
most and lists the windows of every draw
(``runs/excerpts/eco2_drc_windows.txt``). The eight draws judged at least
186 distinct windows of 330; in four draws the script put two clips in one
window, so a few more may have been judged. Every window that holds a
spare of the change was judged: c4r11 and c5r11 (island 53) in the default
draw and in seeds 4, 5 and 6, c6r12 (island 63) in the default draw and
seed 2, and c7r13 (islands 63 and 64) in seeds 2, 3, 6, 7 and 8. The
script places the spares, not the new wires, which run within a few um of
them and may cross into a neighbouring window. About 140 windows are
unjudged.

Not checked
-----------

- The rtl check of ``rsu_eco2`` fails in the sign-off's register matching
  (``signoff/pending``), and the equivalence check of the project stands in.
- The stage checks only that the wires of the change lie on the planned
  layers; the masks are compared on the GDS.
- No run of revision 3 puts an event on the last edge before the core reset
  asserts, or a clear against an event and ``cfg_rst_n`` at once
  (``tb/README.rst``, section Revision 3).
