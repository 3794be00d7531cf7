Low-power derivative: release 2.1
=================================

The low-power derivative ``rsu_lp`` is revision 3 with 15 power patches in
``lp/rtl``, laid out afresh at 1.0 GHz on the footprint and M9 straps of
release 1.3. The plan, section Low-power derivative, gives the power
budget, the levers with their estimates and the clock gating, and was
committed (3558077) before the first synthesis of the derivative. ``make
lp-final`` runs the stages of the base flow in a make of its own
(``lp/lp.mk``), with the patched sources under ``build/lp/src``, the
functional SDC of release 1.0 and a copy of the stage scripts beside the
derivative's settings, in which ``lp/flow/place.tcl``, ``lp/flow/cts.tcl``
and ``lp/flow/timing.tcl`` replace their base files. The spare islands of
release 1.2 are added to the routed design, followed by a second repair
round.

Every power figure below is the sign-off's power check, which runs the
workload test on the final netlist with its extracted parasitics, unless
it is called an estimate.

Trial
-----

Synthesis and placement at 1.0 ns with scan, clock gates, OCV derates and
uncertainty in (``make lp-place``), with the first two patches (the SRAM
gates and the gates' test enable), gave the figures below. The work tree
held the content that a78bb6f later committed for the level, with
``lp/settings/cts.tcl`` not yet written.

.. list-table::
   :header-rows: 1

   * - figure
     - trial placement, patches 01 and 02
   * - cells, registers, clock gates
     - 55,358, 9,474, 17
   * - utilization (cells and macros over the core)
     - 56.27%
   * - setup at SS, ideal clocks
     - WNS 0, worst +11.8 ps (resampler coefficient to product)
   * - hold at FF, before the tree
     - -5.7 ps
   * - enable setup of the SRAM gates at SS
     - +285.7 ps
   * - trial global route
     - 12.86% of the resources, no overflow, tightest tile 112% at (60.4,
       49.0) um in the central channel
   * - SLVT share (``make lp-vt-share``)
     - 0%

The power estimate at placement (``make power-estimate``, a gate-level
run of the workload on the placed netlist and the router's analyser with
placement parasitics) has no clock tree to count, so it reads about 3 mW
under the sign-off's figure of a routed layout. The trial's own placement
was rebuilt with all 15 patches before it was estimated, so lever 1 was
placed again for the estimate at commit d04f1fa (``make lp-place
LP=build/lp_l1`` with ``LP_PATCHES`` set to patches 01 and 02).

.. list-table::
   :header-rows: 1

   * - placement
     - estimate
     - sign-off, routed
   * - release 1.0
     - 66.53 mW
     - 69.98 mW
   * - lever 1, patches 01 and 02
     - 48.76 mW
     - 51.82 mW
   * - levers 1 and 2, patches 01 to 15
     - 45.98 mW
     - 48.81 mW

Levers
------

Lever 1 (patch 01, with the test enable of patch 02) was laid out and
routed first and judged by the sign-off's power check (``--only power,ir``
on the routed layout of patches 01 and 02, built from the work tree before
a78bb6f). Lever 2 (patches 03 to 15) is that of sign-off run 23. The tables
are ``make power-budget`` on each run's power output, against the release
1.0 table of ``runs/excerpts/lp_budget.txt``.

.. list-table::
   :header-rows: 1

   * - kind, mW
     - release 1.0
     - lever 1
     - levers 1 and 2
   * - SRAM clock pins (view charge on every edge)
     - 24.21
     - 6.19
     - 6.19
   * - SRAMs, other
     - 1.61
     - 1.42
     - 1.42
   * - SRAMs, locked
     - 28.00
     - 28.00
     - 28.00
   * - registers
     - 8.06
     - 8.03
     - 5.32
   * - clock gates
     - 0.01
     - 0.06
     - 0.08
   * - clock buffers
     - 2.76
     - 2.66
     - 2.37
   * - combinational
     - 5.32
     - 5.45
     - 5.43
   * - total
     - 69.98
     - 51.82
     - 48.81
   * - leakage, within the rows above
     - 1.39
     - 1.38
     - 1.42
   * - static IR drop, worst rail at SS
     - 2.456%
     - 2.451%
     - 2.490%

Lever 1 saved 18.16 mW against the plan's 18.0 mW, and lever 2 saved 3.01
mW against the plan's 2.5 to 3.5 mW: 2.73 mW of register clock power and
0.29 mW of clock buffers, less 0.02 mW for the new gates. Levers 3 to 5
were not taken, since the target was met with 3.19 mW to spare. Data
gating found no multiplier or filter whose operands move while its lane or
the solver idles, and no Vt or sizing recovery was run.

The nine SRAM gates are ICGx8DC_ASAP7_75t_L cells, at about 6 uW each,
and the 48 register gates with their trees cost less than the leaf buffers
that they stop.

What rests on the SRAM views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 21.17 mW saved, 18.02 mW (85%) is the SRAM clock-pin energy that the
kit's views charge on every edge whatever ``ce_in`` does. A real memory
gates most of that inside itself while ``ce_in`` is low, so on a real
memory most of lever 1's saving would already be there, and the saving of
the derivative would be nearer lever 2's 3.01 mW. The figure of 48.81 mW is
the sign-off's, by the kit's views and the locked SRAM powers.

By unit
~~~~~~~

Power by unit of sign-off run 23 against release 1.0, with the clock
buffers and logic of flat names split among the units that they feed.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0, mW
     - levers 1 and 2, mW
     - register clock edges a ns, release 1.0 and derivative
   * - tile buffer
     - 49.25
     - 32.91
     - 0.63, 0.40
   * - knot memory
     - 7.63
     - 4.80
     - 1.00, 0.13
   * - resampler
     - 7.19
     - 6.25
     - 0.87, 0.55
   * - pass-through
     - 2.45
     - 2.67
     - 1.00, 1.00
   * - row interpolator
     - 1.07
     - 0.49
     - 1.00, 0.38
   * - binning
     - 0.97
     - 0.59
     - 0.47, 0.20
   * - solver
     - 0.55
     - 0.45
     - 0.29, 0.21
   * - smoother
     - 0.45
     - 0.32
     - 1.00, 0.60
   * - register file
     - 0.20
     - 0.09
     - 0.50, 0.08

RTL patches
-----------

Each patch is named after the line of the power budget that calls for it.
The estimate is that of the RTL, at 0.6 uW a register clock pin and 2 uW a
gate, before layout. Open is the share of the workload's clock edges that
the gate passes (``make lp-gating``).

.. list-table::
   :header-rows: 1

   * - patch
     - gates
     - registers
     - open
     - estimate
   * - 01 SRAM clock views
     - one in each SRAM wrapper, on ``ce``
     - 9 SRAMs
     - 26.3 to 27.8%, knot memory 16.3%
     - 18.07 mW
   * - 02 clock-gate test
     - the test enable of every gate from ``scan_en`` or ``scan_mode``
     -
     -
     -
   * - 03 sequential, pixel FIFO
     - a gate on each FIFO slot and on its output
     - 594
     - 38% on slot 0, under 0.1% on the others
     - 0.31 mW
   * - 04 sequential, knot memory
     - write data and response
     - 512
     - 7.9%, 8.4%
     - 0.28 mW
   * - 05 sequential, knot state
     - the row interpolator's knots
     - 352
     - 0.7%
     - 0.21 mW
   * - 06 sequential, filter coefficients
     - coefficient loads of each lane and of the vertical filter
     - 396
     - 2.4%
     - 0.17 mW
   * - 07 sequential, smoother
     - the smoother's state
     - 137
     - 1.0%
     - 0.08 mW
   * - 08 sequential, solver
     - the solver's word registers
     - 422
     - 3.4%
     - 0.06 mW
   * - 09 sequential, configuration
     - the registers that software writes
     - 136
     - 0.04%
     - 0.04 mW
   * - 10 sequential, register slices
     - the AXI4-Lite slices but the write response's
     - 94
     - 0.1 to 9.9%
     - 0.03 mW
   * - 11 sequential, tile input
     - the tile packer and its read stage
     - 276
     - 0 to 29%
     - 0.14 mW
   * - 12 sequential, vector binning
     - the six stages and the two sums, in place of binning's one gate
     - 1,076
     - 3.8%, 7.2%
     - 0.19 mW
   * - 13 sequential, step scheduler
     - row and clamp registers
     - 177
     - 2.4%
     - 0.10 mW
   * - 14 sequential, row interpolator
     - job and row registers
     - 180
     - 0.1%, 2.4%
     - 0.10 mW
   * - 15 sequential, pair head
     - the tile pair's head
     - 139
     - 51%
     - 0.04 mW

Every enable is the OR of its group's load conditions of revision 3, ANDed
with the enable of the gate above it where there was one, and every
register keeps its own load condition. With all 15 patches the 12 runs of
the locked bench pass in both simulators with every port trace equal to
revision 3's, as do the X check and the 8 edge runs. Three groups stay
clocked on every edge, because their registers have no load condition to
gate on: the smoother's pipeline (about 220 bits), the row interpolator's
stages (about 250) and the solver's multiplier (about 545). The AXI4-Lite
valids (patch 10) and ``m_pix_tready`` (patch 03) now reach gate enables
from the ports, and meet their budgets with the gate's setup.

Clock tree and gates
--------------------

The first tree stage kept the RTL's ICGx1 in front of each SRAM, whose
clock pin of about 25 fF then saw 380 to 450 ps of slew, and the SRAM pins
arrived 14 to 113 ps late against the 60 ps lead. Placement now gives each
SRAM gate ICGx8DC_ASAP7_75t_L (``lp/settings/place.tcl``), with 33 to 41
ps of slew at SS. With the 48 register gates the tree builder used 33 ps of
its 50 ps skew bound, and the spread of the ``clk`` registers reached 32.9
ps after the tree and 34.9 ps on the final layout, against the plan's 30
ps, with the registers of ``u_mv_bin.u_s2_gate`` late. The bound is 25 ps
in the derivative (``lp/settings/cts.tcl``), and the mean after the tree
is 262.8 ps.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - limit
     - after the tree
     - final layout
   * - spread of the ``clk`` register arrivals
     - 30 ps
     - 26.7 ps
     - 29.5 ps
   * - mean insertion delay of ``clk``
     - 300 ps
     - 262.8 ps
     - 248.1 ps
   * - lead of each SRAM clock pin on the ``clk`` mean
     - 45 to 80 ps
     - 63.4 to 69.5 ps
     - 62.2 to 70.0 ps
   * - port registers against their clock's mean
     - within 25 ps
     - -5.8 to +18.1 ps
     - -6.2 to +19.1 ps

Seven SRAM gates stand 2.6 to 3.7 um from their SRAM's clock pin. Those of
tile SRAMs 1 and 7 stand 24.2 and 20.2 um away, beside the gates of SRAMs
3 and 5, because those two pins face the 4 um gap between SRAM pairs, which
has no rows (``build/lp/reports/3_place_sram_gates.rpt``). Their leads are
63.6 and 63.4 ps, as the others'. The picture ``doc/images/rsu_lp_gates.png``
(``make picture-lp``) shows every gate with the registers that it clocks:
7,258 registers behind the 48 register gates and 2,216 on the ungated
tree, among them the pass-through columns.

Timing
------

Every slack is at or above 0 in the three modes at SS and FF, on the
sign-off's extraction of the final DEF (``make lp-timing``), and the
clock-gate columns give the worst check at an ICG pin.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - gate setup
     - gate hold
   * - func, SS
     - +25.4 ps
     - +25.6 ps
     - +407.5 ps
     - +98.9 ps
   * - func, FF
     - +245.9 ps
     - +7.3 ps
     - +680.4 ps
     - +44.8 ps
   * - shift and capture, SS
     - +1,985.2 ps
     - +25.6 ps
     - +2,175.0 ps
     - +98.9 ps
   * - shift and capture, FF
     - +2,215.5 ps
     - +7.3 ps
     - +2,321.0 ps
     - +44.8 ps

Hold repair keeps 4 ps in hand after global routing and in both repair
rounds, as in release 2.0 (``lp/settings/route.tcl``, ``lp/settings/eco.tcl``).
SLVT stands at 0% of the cells: the derivative maps to RVT and LVT alone,
as release 1.0 did, and leakage is 1.42 mW, 1.16 mW of it the SRAMs'.

Timing models
~~~~~~~~~~~~~

With ``scan_mode`` held at 0 by case analysis, the derivative's SS model
gave the hold of ``s_axil_wvalid`` 5.68 ps above flat timing, as in the
speed grade. The models of both levels are now written with the arcs that
``scan_mode`` reaches disabled instead (``constraints/model_bypass.sdc``:
the reset bypass and the test enables of the clock gates), and the
timing-model check passes every row on both, with 3,532 figures within 5
ps. ``make lp-model-bypass-check`` holds the models' arcs to those of
models written with the case: the same 1,379 arcs at each corner, and none
of ``scan_mode``. A first version that disabled the ``scan_mode`` port
alone left it four setup and hold arcs at the gates' test enables, and the
check failed on them.

Function
--------

- The locked bench, the X check and the edge runs pass on the patched RTL
  (``make lp-edges``), and the bench on the final netlist in the sign-off's
  gatesim check. ``make lp-edges-netlist``, written after the release run,
  runs the two edge runs on the final netlist with the kit's cell models
  and no delays: both pass on the layout of a78bb6f, with the cases,
  cycles and latencies of the RTL runs (42 cases in 15,319 cycles and 33 in
  13,005), and a run of an unknown test fails it.
- The gating runs (``make lp-gating``, ``tb/README.rst`` section Clock
  gates of the low-power derivative) hold every SRAM ``ce_in`` and every
  register change of revision 3 to an open gate over the 12 bench runs,
  and each gate's open share to its bound. Three wrong RTLs fail them
  (``make lp-gating-selftest``). 198 of 210 mutants of the 30 new gates are
  caught, 7 survivors are proven equivalent and 5 stay listed in
  ``tests/gating/survivors.txt``.
- The sign-off's rtl and equiv checks pass on the patched RTL and the
  derivative's synthesis (9,474 registers, clocks and resets), and
  ``make lp-equivalence-final`` proves the routed netlist against the
  patched RTL.
- The equivalence checker can't prove the patched RTL against revision 3
  at the ports. The gated SRAM clock pins differ on idle cycles, which is
  true of a macro pin, and with the SRAM gates on both sides the whole
  block stays undecided. Units with their gates prove in runs that are not
  kept (``tools/README.rst``). The bench and the gating runs stand in.

Spare islands
-------------

With the first cover at 16 um, as in release 1.2, one alignment register
(``align_q[263]``) ended 21.06 um from its island, whose cells packed 5.1
um west of the cover's point among gaps narrower than a spare. The first
cover aims at 14 um (``lp/settings/spare.tcl``), and 87 islands reach every
register within 19.2 um, against 73 in release 1.2. A stricter count of
free room left 83 alignment registers uncovered and was dropped. Two
islands spread their cells along the rows over 50 to 67 um, and the spare
check, which measures reach from an island's centre, passes them.

DRC windows
-----------

The sign-off's drc check runs the deck on a draw of 66 of the die's 330
windows. On the derivative's final GDS it ran in sign-off runs 23 and 24 on
the default draw, and alone (``signoff run signoff/rsu_lp.toml --only drc
--seed N -j 4 --out DIR``) on the draws of seeds 2 to 20, on the
build of the content of commit a78bb6f, whose final DEF equals that of the
release run. Every draw passed, with no marker beyond a stock block's and
19,670 to 22,585 markers in the 12 to 14 rules that stock blocks break
too. Nothing is waived.

The drc check's output names no window: its note gives the count alone
("the deck ran on 66 of the die's 330 windows"), and the clips
``window0.gds`` to ``window65.gds`` carry no place. ``scripts/drc_windows.py``
places each clip in the window of the 22 x 15 grid that its cell layers
cover most, and with the final DEF counts the standard cells, fill and taps
among them, whose origin lies in each window
(``runs/excerpts/lp_drc_windows.txt``). 252 windows hold standard cells,
and the 78 others lie over the nine SRAMs, whose GDS is empty, and the die
margin beside them. The 20 draws judged 213 windows, all of them with
cells, so the draws appear to take only windows with cells; that is
inferred from the clips, not stated by the check.

39 windows with cells are left unjudged, and the last seven draws added
five, so the draws were stopped. Most lie along the die's edges, in rows 0
to 2 and 14 and in columns 20 and 21, where a clip also holds the cells of
its inner neighbour and may be placed there, so some of them may have been
judged without the script showing it. The others, c7r8, c9r13, c17r11 and
c17r12, lie beside the SRAMs' edges and may be placed in their neighbours
in the same way. The requirement that every window with standard cells be
judged is therefore not met, and which of the 39 the draws missed is not
known.

Sign-off runs
-------------

Sign-off run 24, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit d04f1fa beside the locked limits with an empty build
folder, rebuilt all six layouts and gave SIGNOFF PASS with the release bars
for the derivative (31 checks, the record among them) as for ``rsu``,
``rsu_eco1``, ``rsu_spare`` and ``rsu_g12``, and SIGNOFF FAIL for
``rsu_eco2`` on its rtl tool item alone. Its final DEF of the derivative
equals that of run 23, and its figures are run 23's. Every own check of the
derivative passed: scan shift (16 chains, 9,470 flops), SLVT share (0% of
60,363 cells), slice rule (100%), port-to-port paths, the X check, the
abstract and timing-model checks, the arc comparison, the floorplan check,
the spare check, the own timing and the edge runs, each with its self-test
(``runs/excerpts/signoff_run24.txt``).

Sign-off run 23, ``signoff run signoff/rsu_lp.toml --record`` on the layout
of commit a78bb6f, built from its content before the commit, gave SIGNOFF
PASS with 30 checks and wrote the derivative's row of ``runs/signoff.csv``:
48.812 mW, setup +25.9 ps and hold +7.3 ps. Its mutant draw caught 27 of
30 over all modules and 17 of 20 in control logic, above the bars of 85%
and 70%. Six mutants survived:

- bit 235 of the knot memory's read register inverted, and ``take_push`` of
  slot 16 of the resampler's column queue stuck at 1, the two survivors of
  revision 1 (``tb/README.rst``, section Surviving mutants);
- the core reset of the smoother's ``clamp_delay`` stuck at 0, the
  survivor of revision 2;
- the test enable of ``u_mv_bin.u_lower_gate`` inverted, which keeps that
  gate open. No run of the locked bench fails it, and the third wrong RTL
  of the gating runs, made from it, fails that gate's open bound;
- bit 9 of the row interpolator's ``last_row`` inverted in its
  ``JOB_PREPARE`` arm, and the arm ``job_count == 1`` of the register
  file's ``job_tail`` never taken. Neither is answered by a test yet, and
  both stay open.
