Ujiji-RSU integration notes
===========================

``rsu`` is a flat hard block in ASAP7 with nine SRAM macros inside, eight
``fakeram_256x64`` for the tile buffer and one ``fakeram7_64x256`` for the
knot memory. It takes two synchronous clocks, two asynchronous resets, three
AXI4-Stream interfaces, an AXI4-Lite slave, a 272-bit pass-through and 16
scan chains. What is seen at its ports and registers is given in the
interface manual. The outline, every pin and every supply strap are
tabulated in Ujiji-RSU pins, which is generated from the abstract.

The block passed sign-off run 6, made from a clean checkout of release 1.0
(commit 6ba1d52). Every figure in these notes comes from that run unless it
names another. Release 1.1 (commit 6bad4b5) passed sign-off run 10, made from a
clean checkout of that commit, at both levels, and what changes in it is
given in `Release 1.1`_. Release 1.2 (commit 56e5a0d), the tape-out
database of revision 2, adds spare cells to the layout of 1.1 and passed
sign-off run 14, made from a clean checkout of that commit, at all three
levels (`Release 1.2`_). Release 1.3 is revision 3 in spare cells and
metal on the database of 1.2 (`Release 1.3`_). It is not signed off: in
sign-off run 17, made from a clean checkout of commit 48b3b2d with the
release bars, it failed the sign-off's rtl check alone, a fault of that
check that the project's equivalence check stands in for, while the
other three levels passed again. Release 2.0 is the speed grade at 1.2 GHz
(`Speed grade 1.2 GHz`_), which passed sign-off run 21, made from a clean
checkout of commit 2afc9c0 with the release bars, where the first four
levels gave the verdicts of run 17 again. Release 2.2 adds three port rules
to revision 3 (`Release 2.2`_).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - Layout of the whole block with the kit's standard cells, taps and
       fillers. The two SRAM cells are empty, because the kit has no layout
       for them, and the memories' own layout must be merged in under the
       same cell names.
   * - LEF
     - Outline, pins and obstructions over the whole outline on M1 to M9,
       which leave each pin shape free by the layer's spacing, so the SoC
       reaches every pin from the die edge and no SoC wiring crosses the
       block on those layers. ``clk`` and ``cfg_clk`` are ``USE CLOCK``,
       every other signal pin ``USE SIGNAL``.
   * - Liberty, SS and FF
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in the
       functional mode, with ``scan_en`` and ``scan_mode`` at 0. They were
       written from the block's functional constraints without their
       driving cells.
   * - SPEF, SS and FF
     - Parasitics of the final netlist. The kit gives one set of wire RC for
       every corner, so both files carry the same parasitics to within
       rounding.
   * - netlist
     - Final Verilog netlist with the scan chains stitched. It holds the
       logic cells and the macros, without taps and fillers.
   * - hand-off SDC
     - One file for each mode, ``func``, ``shift`` and ``capture``, with the
       port budgets as numbers (see `Port budgets`_).
   * - slice report
     - Distance of the 1,544 slot registers from their slots, by group,
       among them both pass-through stages in their columns at the west and
       east edges.

Pins
----

The streams and the pass-through enter on the west edge and leave on the
east edge, on M4 and M6. The AXI4-Lite port, the clocks, the resets and the
scan ports are on the north edge, on M5 and M7. The south edge has no pin.
Signals are routed on M2 to M7 inside the block, and M8 and M9 carry only
supplies. Ujiji-RSU pins gives the layer, count, coordinates, pitch and bit
order of each group on each edge, and the rule by which ``pass_in[i]`` on
the west edge lies level with ``pass_out[i]`` on the east edge.

The pass-through is two register stages with no reset, one in a column at
the west edge and one at the east edge. A bus that meets ``pass_in`` on the
west edge leaves from ``pass_out`` on the east edge at the same height and
in the same bit order, so the neighbours' buses run straight through.

Clocks
------

``cfg_clk`` is divided from ``clk`` at the SoC's clock controller, and each
rising edge of ``cfg_clk`` coincides with every other rising edge of
``clk``. The block times the two together as synchronous clocks, and every
path between them gets one core period. The SoC constraints must not
declare them asynchronous or exclusive.

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - insertion delay at SS, sign-off run 6
     - insertion delay at FF, sign-off run 6
   * - ``clk``
     - 1.0 ns
     - 5.0 ns
     - 232.9 ps
     - 135.1 ps
   * - ``cfg_clk``
     - 2.0 ns
     - 5.0 ns
     - 249.8 ps
     - 145.5 ps

The insertion delay is the mean clock arrival at the block's registers,
counted from the clock pin. The port registers lie within 5.7 ps of their
clock's mean (sign-off run 6). The Liberty models carry the clock tree
delays as arcs of the clock pins.

Both clocks must be balanced at the block's pins. The block was signed off
with the rising edges of ``clk`` and ``cfg_clk`` aligned at its pins and a
clock uncertainty of 30 ps for setup and 10 ps for hold, and the skew that
the SoC's tree leaves between the two pins, together with jitter, must fit
within that uncertainty. The two insertion delays differ inside the block,
and the paths between the domains were signed off with that difference.
The SoC's tree must therefore not offset the two pins to even it out.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous to both clocks.
Each passes through a two-stage synchronizer on its own clock, for
assertion and release alike. A reset pulse must last at least two
``cfg_clk`` periods, with both clocks running while it is asserted
(interface manual, section Clocks and resets). Either reset may be asserted
alone. What each clears and keeps is given in the interface manual,
section Resets, and the pass-through keeps passing data through both.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - first access after the reset ends
   * - ``rst_n``
     - ``clk``: core, streams, knot memory
     - The knot memory is cleared in 64 cycles after the synchronized reset
       ends, and only then does ``s_mv_tready`` rise and a job start. A job
       written meanwhile waits in the queue.
   * - ``cfg_rst_n``
     - ``cfg_clk``: register file, job queue
     - The AXI4-Lite slave takes requests again once its synchronized reset
       has ended, unless the core reset is active.

The AXI4-Lite ready outputs stay at 0 while either synchronized reset is
active. A request held on the port is taken once both have ended, on the
edge that the interface manual gives for each reset in section Resets.
Inside the block each reset pin reaches its first synchronizer stage within
one period of its clock, and no hold check applies to it. The Liberty models carry this path
as a setup arc to the reset's own clock with no hold arc, so an SoC that
drives a reset from a register can time it, and an asynchronous source
needs no constraint.

Port budgets
------------

A budget is the external delay at the block's pins that the SoC's side may
take, counted from the mean clock arrival at the block's registers. An input
budget applies to the data arriving at the pin and an output budget to the
path from the pin to the SoC's capturing register. The minimum delay is 0
both ways. In both modes every input is timed with a ``BUFx2_ASAP7_75t_R``
driving it and every output with a load of 4 fF, and the Liberty models
give the delay at other drivers and loads.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - budget, ``func``
     - budget, ``shift``
   * - tile stream
     - ``s_tile_tvalid``, ``s_tile_tdata``, ``s_tile_tlast``
     - ``s_tile_tready``
     - ``clk``
     - 550 ps
     - 2.5 ns
   * - vector stream
     - ``s_mv_tvalid``, ``s_mv_tdata``, ``s_mv_tlast``
     - ``s_mv_tready``
     - ``clk``
     - 500 ps
     - 2.5 ns
   * - pixel stream
     - ``m_pix_tready``
     - ``m_pix_tvalid``, ``m_pix_tdata``, ``m_pix_tlast``
     - ``clk``
     - 450 ps
     - 2.5 ns
   * - pass-through
     - ``pass_in``
     - ``pass_out``
     - ``clk``
     - 400 ps
     - 2.5 ns
   * - AXI4-Lite
     - ``s_axil_`` inputs
     - ``s_axil_`` outputs
     - ``cfg_clk``
     - 1000 ps
     - 2.5 ns
   * - scan
     - ``scan_in``
     - ``scan_out``
     - ``clk``
     - 500 ps
     - 2.5 ns
   * - resets
     - ``rst_n``, ``cfg_rst_n``
     - 
     - own clock
     - none (see `Resets`_)
     - 2.5 ns

Every stream and AXI4-Lite channel enters and leaves through a register
slice, so no path runs from an input pin to an output pin. In sign-off run
6 the worst setup slack of a port path is +88.6 ps at SS, from
``m_pix_tready``, and the worst hold path of the block, +4.9 ps at FF,
starts at ``s_axil_araddr[2]``. The worst path of each port group is given
in the run record of the closure, section Worst paths. An SoC path beyond
its budget takes that slack from the block.

The block's own constraints find the mean arrival in the clock tree while
they are read, with a procedure of the sign-off command. The hand-off SDC
states the same budgets as plain numbers against the block's clock pins.
Each ``-max`` delay is moved by the mean clock arrival at SS and each
``-min`` delay by the mean arrival at FF, as ``make views`` measures them on
the final layout, within 2 ps of the insertion delays in `Clocks`_. The
arrival is added to an input delay and taken from an output delay. The hand-off SDC serves setup at SS and hold at FF; a hold check at
SS against it counts from the FF arrival and reads too pessimistic.

Supplies
--------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its
supply pins are vertical M9 straps, which stand across the core and on the
west and east sides of the M8 and M9 ring in the die margin. Ujiji-RSU pins,
section Supply pins, gives their count, width, positions and pitch. The SoC
grid connects to the block on these M9 pins, and the block has no other
supply pin. Inside, the M8 ring ties the straps together, via stacks reach
the standard-cell rails on M1 and M2 and the SRAMs' M4 stripes, and no
supply shape stands on M3 to M7 other than via pads.

.. list-table::
   :header-rows: 1

   * - figure, sign-off run 6
     - value
   * - static IR drop per rail at SS
     - 2.46% (15.5 mV) on VSS, 1.85% (11.7 mV) on VDD
   * - power at the workload
     - 70.0 mW, of which 53.8 mW in the SRAMs

The drop was computed for the block alone, with ideal supplies at its M9
pin shapes, because the SoC's bump map is not known here. The limit is 3% of
the supply per rail, and in a hierarchy it is shared out between the levels.
The SoC grid has the rest from its bumps down to the block's M9 pins, which
with the drop of sign-off run 6 is 0.54% (3.4 mV at 0.63 V) on VSS.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - ``rst_n``, ``cfg_rst_n``
     - clocks
   * - ``func``
     - 0
     - 0
     - asynchronous
     - ``clk`` 1.0 ns, ``cfg_clk`` 2.0 ns
   * - ``shift``
     - 1
     - 1
     - held at 1
     - both 5.0 ns (200 MHz), in phase, from the tester

In the functional mode ``scan_en`` and ``scan_mode`` must be held at 0.
``scan_en`` is also the test enable of every clock gate, so gated registers
shift too. With ``scan_mode`` at 1 each reset pin drives its domain's
synchronized reset directly and bypasses the two synchronizer flops, so the
tester controls the resets. Both reset pins must be held at 1 while the
chains shift, because through the bypass a reset would clear flops
mid-shift.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and every chain
holds the flops of one clock. The chains are numbered from the west, and
each chain's pins lie above its own strip of the core.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, sign-off run 6
   * - 0 to 3 and 5 to 15
     - ``clk``
     - 613, except 612 in chains 3 and 12
   * - 4
     - ``cfg_clk``
     - 263

The chains hold 9,456 of the 9,460 registers, and the four flops of the two
reset synchronizers stay outside them. The lengths are those of the
stitching report of the placement stage. The shift simulation of the final
netlist traced the same lengths from each ``scan_in`` to its ``scan_out``
and moved data through all 16 chains without a mismatch. The scan flops
have only an inverted output, so the data inverts from flop to flop, and
the polarity of each chain follows from the netlist. In the shift mode
setup had +2.04 ns of slack at SS, and hold had +4.9 ps at FF in both modes
(sign-off run 6).

Capture (``scan_en`` 0 with ``scan_mode`` 1) is timed as a mode of its own,
``capture``, at the tester's 200 MHz on both clocks with the uncertainty and
on-chip variation of shift. The tester must hold both reset ports inactive
in capture as in shift, because through ``scan_mode`` they reach every
domain and the ready outputs directly. On the layout of release 1.0
capture has +2.04 ns of setup slack at SS and +4.9 ps of hold slack at FF
(sign-off run 9, ``signoff run signoff/rsu.toml --only
rebuilt,sdc,constrained,exceptions,slack --record``).

Estimates
---------

The SRAMs have only a typical timing view, which is used at both corners
with twice the on-chip derate of the other cells (10% in place of 5%).
Every figure that rests on them is an estimate: the slack of every path that
starts or ends at an SRAM, and the SRAMs' power, which is what their
Liberty and the stated 3 mW for each tile SRAM and 4 mW for the knot memory
give. The total power and the IR drop are therefore estimates too.

Unchecked
---------

- The DRC deck judges a draw of 66 of the die's 330 windows. Eight draws
  on the final GDS passed (the default one of sign-off run 6 and seven with
  other seeds); the report names no window, so the windows outside the
  draws are unjudged.
- DRC and LVS took the SRAMs as black boxes with their LEF pins.
- The kit has no antenna rules, and no antenna check was made.
- Only the static IR drop was computed, for the block alone.
- Two mutants of the sign-off's draw survive, for the reasons given in
  Testbench, section Surviving mutants.
- No test patterns have been generated.

Release 1.1
-----------

Release 1.1 is revision 2 of the block, made as an ECO on the final database
of release 1.0. It adds the sticky ``STATUS.clamped`` bits, by which
software can flag the frames whose wobble exceeded the correction range.
The ports, clocks, resets and port budgets are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.0
     - release 1.1
   * - ``ID``
     - 0x52535501
     - 0x52535502
   * - ``STATUS`` bits 30:27
     - read as 0, writes ignored
     - ``clamped``, one sticky bit per sensor (bit 27 for sensor 0), cleared
       by writing 1 with ``wstrb[3]`` at 1 and by ``rst_n``, kept through
       ``cfg_rst_n`` alone

Software that checks ``ID`` must accept both values if it is to run on
either release. A write of 1 to every bit of byte 3 of ``STATUS`` now clears
``clamped`` too. The interface manual, sections Revisions and Registers,
gives the rules in full, among them how a clamp, a clear and a reset meet.

The change adds ten registers, six on ``clk`` (the four ``clamped`` bits
and two delay stages of the clamp event) and four on ``cfg_clk`` (the clear
register grows from two bits to six). The ECO stitches them into the chains
of their clocks. Chain lengths of release 1.1 are given in the table below.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length 1.0
     - length 1.1
   * - 0
     - ``clk``
     - 613
     - 613
   * - 1
     - ``clk``
     - 613
     - 613
   * - 2
     - ``clk``
     - 613
     - 613
   * - 3
     - ``clk``
     - 612
     - 612
   * - 4
     - ``cfg_clk``
     - 263
     - 267
   * - 5
     - ``clk``
     - 613
     - 617
   * - 6
     - ``clk``
     - 613
     - 615
   * - 7
     - ``clk``
     - 613
     - 613
   * - 8
     - ``clk``
     - 613
     - 613
   * - 9
     - ``clk``
     - 613
     - 613
   * - 10
     - ``clk``
     - 613
     - 613
   * - 11
     - ``clk``
     - 613
     - 613
   * - 12
     - ``clk``
     - 612
     - 612
   * - 13
     - ``clk``
     - 613
     - 613
   * - 14
     - ``clk``
     - 613
     - 613
   * - 15
     - ``clk``
     - 613
     - 613

The lengths of release 1.0 are those of sign-off run 6 (``make signoff`` at
commit 6ba1d52), those of release 1.1 are those that the ECO stage stitched
and the shift simulation of its final netlist traced. Chains 4, 5 and 6
grow by 4, 4 and 2 flops, and the other 13 keep their lengths.

The ports, their pins and layers, the outline and the placement of every
cell of release 1.0 are unchanged, and the hand-off views of release 1.1
are in ``views/rsu_eco1/``: the abstract ``rsu.lef``, the Liberty models
``rsu_ss.lib`` and ``rsu_ff.lib``, and the SDCs ``func.sdc``, ``shift.sdc``
and ``capture.sdc``. The new sinks on the clock trees move the mean clock
arrival at the registers, from which the hand-off SDCs count the budgets,
by at most 0.4 ps: ``cfg_clk`` from 251.2 to 251.6 ps at SS and from 146.1
to 146.3 ps at FF, and ``clk`` from 134.4 to 134.5 ps at FF. The timing
models of release 1.1 agree with its flat timing within 5 ps at every port
(``make own-signoff-eco1``). No other port figure moves.

Release 1.1 is judged with ``signoff/rsu_eco1.toml``, whose design
description ``eco/eco1/design.json`` takes the sources from
``build/eco1/src/``. ``make eco1-source`` writes that copy from the sources
of release 1.0 and the patches in ``eco/eco1/``, and must be run before any
sign-off run of release 1.1. Release 1.0 stays buildable beside it. Its RTL,
model, testbench, tests and interface manual are unchanged in the
repository, ``make`` builds its layout in ``build/rsu/``,
``signoff/rsu.toml`` judges it, and ``views/`` keeps its views.

Release 1.2
-----------

Release 1.2 is revision 2 with islands of spare cells, the database that
goes to tape-out. Its function, registers, ports, pins, outline and port
budgets are those of release 1.1, and software sees no difference. Every
cell, net and clock tree of release 1.1 keeps its place and its wires,
except that fill gives way to the spares and the router rerouted 126
neighbouring nets round the islands.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - placed cells
     - 58,334
     - 59,283, of them 876 spares and 73 tie cells
   * - registers
     - 9,470
     - 9,470, and 146 spare flops on no clock and no chain
   * - standard-cell area
     - 8,603.0 um2
     - 8,728.6 um2
   * - scan chains
     - 16, lengths as in `Release 1.1`_
     - unchanged
   * - mean clock arrival at the registers
     - ``clk`` 232.34 ps at SS, 134.46 ps at FF
     - ``clk`` 232.35 ps at SS, 134.47 ps at FF; ``cfg_clk`` unchanged

The 73 islands are spread so that every register lies within 20 um of one
(the plan, section Spare cells). Each holds two ``SDFHx1`` scan flops, two
inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2 and a buffer,
all RVT, with every input on a tie-low cell of its own island and every
output open. The hand-off SDCs of release 1.2 differ from those of 1.1 by
0.1 ps in some budgets, from the rounding of the mean arrival. The spares
leak about 1.7 uW at SS, inside the rounding of the block's power.

A later change in metal and vias alone takes spares from the nearest island
as the plan describes. Its GDS must then be merged in again, and the views
written anew, but the base layers and the cells' places stay those of
release 1.2.

The views of release 1.2 are in ``views/rsu_spare/`` (LEF, Liberty at SS
and FF, and the SDCs of the three modes), and ``make views-spare`` writes
them with the GDS, netlist, SPEF and slice report to
``build/spare/views/``. The abstract equals that of release 1.1 but for its
first line. Release 1.2 is judged with ``signoff/rsu_spare.toml``, which
takes the sources of revision 2 from ``build/eco1/src/`` (``make
eco1-source``) and holds the layout to that of release 1.1 for ports,
pins, outline, placement, clock trees and logic. ``make spare-final``
builds it from the final database of release 1.1, which stays buildable
beside it with release 1.0.

Release 1.3
-----------

Release 1.3 is revision 3, made on the database of release 1.2 in spare
cells and the metal and via layers alone. Two sticky bits of ``STATUS``
change: a clear of ``tile_framing`` or ``mv_reserved`` clears only the
events made before its write edge, as a clear of ``clamped`` does, and
``ID`` reads 0x52535503 (interface manual, sections Revisions and
Registers). Ports, pins, register addresses, the outline and the port
budgets are those of release 1.2. Software that polls these bits sees
every event once, and need not clear them twice.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - placed cells
     - 59,283
     - unchanged, 18 spares of islands 53, 63 and 64 now in use
   * - registers
     - 9,470, and 146 spare flops
     - 9,474, of them 4 former spare flops, and 142 spare flops
   * - scan chains
     - 16
     - 16, chain 2 at 615 flops and chain 3 at 614
   * - mean clock arrival at the registers
     - ``clk`` 232.35 ps at SS, 134.47 ps at FF
     - ``clk`` 232.36 ps at SS, 134.48 ps at FF, over 9,205 registers;
       ``cfg_clk`` 146.33 ps at FF
   * - masks
     -
     - seven remade: V1, M2, V2, M3, V3, M4, V4

For the mask order, the layers that differ from the GDS of release 1.2
are V1, M2, V2, M3, V3, M4 and V4. Every other layer of the GDS is equal:
the wells, fins, gate, active, selects, local interconnect, V0, M1, M5 to
M9, V5 to V9, the threshold-voltage layers, and all pins and labels.

For an integrator, the LEF of release 1.3 equals that of 1.2 but for its
first line. The timing models and hand-off SDCs differ by the rounding of
the clock arrival (0.1 ps in some budgets), and the SPEF by the nets of the
change. The scan chains that take the four new flops are 2 and 3, each two
flops longer. Each new flop inverts, so the parity of each chain is that
of release 1.2. The chain listing of release 1.3 is written by the ECO
stage to ``build/eco2/reports/scan_chains.txt``.

The views of release 1.3 are in ``views/rsu_eco2/``, and ``make
views-eco2`` writes them with the GDS, netlist, SPEF and slice report to
``build/eco2/views/``. Release 1.3 is judged with
``signoff/rsu_eco2.toml``, which holds the layout to that of release 1.2 for
ports, pins, outline, placement, base layers and clock trees, and for the
wires and vias of V5 to M9. At commit d04f1fa ``make eco2-final`` builds it
from the final database of release 1.2, and ``make eco2-source`` writes the
sources of revision 3 that it matches (see `Release 2.2`_).

In sign-off run 17 (commit 48b3b2d, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout with an empty build folder) ``rsu_eco2`` passed 30
checks, the layout, timing, DRC, LVS, frozen and goal checks among them,
and failed the rtl check, whose register matching pairs the same
multiplier bit under two names. The item stands in ``signoff/pending`` as
a fault of that check, and the project's equivalence check proves every
register of the final netlist against the revision-3 RTL. Until the check
passes, release 1.3 is a candidate and not signed off; release 1.2 stays
the tape-out database of record.

Speed grade 1.2 GHz
-------------------

The speed grade ``rsu_g12`` is the block of revision 3, the function of
release 1.3, laid out afresh for a core clock of 1.2 GHz (interface manual,
section Speed grade 1.2 GHz). It is release 2.0 of the project. The SoC
floorplan takes it in place of release 1.3 unchanged: the die, every signal
pin with its place, layer and order, and the supply straps on M9 are those
of release 1.3. The grade's LEF differs from that of release 1.3 only in
its first line and in the SLVT implant layers among its obstructions. The
frozen check of the sign-off holds its ports, pins, pin order and outline to
the final DEF of release 1.0, which 1.3 shares.

What an integrator changes for the grade:

- ``clk`` runs at 833 ps and ``cfg_clk`` at 1,666 ps, still divided from
  ``clk`` with aligned rising edges and timed together with it. Shift and
  capture stay at 5 ns.
- The AXI4-Lite master and the interconnect of the register port run at
  600 MHz.
- The timing views and hand-off SDCs are those of ``views/rsu_g12/``, which
  ``make g12-views`` writes with the GDS, netlist, SPEF and slice report to
  ``build/g12/views/``. The port budgets stay at the neighbours' delays in
  ps, as for 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - speed grade, sign-off run 20
   * - ``clk`` insertion delay, SS and FF
     - 232.4 ps, 134.5 ps
     - 216.1 ps, 126.4 ps
   * - ``cfg_clk`` insertion delay, SS and FF
     - 251.6 ps, 146.3 ps
     - 227.3 ps, 131.5 ps
   * - setup at SS, func
     - +23.7 ps at 1.0 GHz
     - +16.2 ps at 1.2 GHz
   * - hold at FF
     - +1.465 ps
     - +6.2 ps
   * - placed cells, SLVT share
     - 59,283, none
     - 58,781, 13.62% SLVT (the project's count)
   * - power at the workload
     - 70.0 mW
     - 84.6 mW, with 3.6 mW in each tile SRAM and 4.8 mW in the knot memory
   * - static IR drop per rail at SS
     - 2.46% on VSS
     - 2.61% (16.5 mV) on VDD, 2.42% on VSS
   * - spare islands
     - 73, 18 spares taken
     - 72, all free

The insertion delays are the mean clock arrivals at the registers from the
grade's hand-off SDCs. The grade's models carry its clock tree delays as
arcs of the clock pins, and the same rules on balance and uncertainty as
for release 1.0 apply (`Clocks`_). The drop leaves 0.39% of the 3% for the
SoC grid down to the block's M9 pins, against 0.54% for release 1.0. The
scan chains are the grade's own, 16 of them, with the capture
mode of release 1.1, and the chain listing is written by its placement to
``build/g12/reports/scan_chains.txt``. The grade is judged with
``signoff/rsu_g12.toml``, and ``make g12-final`` builds it from the RTL of
revision 3 beside releases 1.0 to 1.3. Its timing models leave ``scan_mode`` out by disabling the arcs that it
reaches, in place of the case on ``scan_mode`` of the hand-off SDCs, and
match flat timing of the layout within 5 ps on every port.

Low-power derivative
--------------------

The low-power derivative ``rsu_lp`` is the block of revision 3 with clock
gates on its nine SRAMs and on 48 register groups, laid out afresh at 1.0
GHz (interface manual, section Low-power derivative). It is release 2.1 of
the project. The SoC floorplan takes it in place of release 1.3 or of the
speed grade unchanged: the die, every signal pin with its place, layer and
order, and the supply straps on M9 are those of release 1.3, and its LEF
equals that of release 1.3 but for its first line. The frozen check of the
sign-off holds its ports, pins, pin order, outline and M9 wires to the
final DEF of release 1.0, which 1.3 shares. Ports, registers, function,
clocks and budgets are those of release 1.3.

What an integrator changes for the derivative is the views alone: the
timing models and hand-off SDCs of ``views/rsu_lp/``, which ``make
lp-views`` writes with the GDS, netlist, SPEF and slice report to
``build/lp/views/``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - derivative, sign-off run 23
   * - power at the workload
     - 70.0 mW
     - 48.8 mW
   * - of it, SRAMs: locked, clock pins of the views, other
     - 28.0, 24.2, 1.6 mW
     - 28.0, 6.2, 1.4 mW
   * - registers, clock tree and gates, logic
     - 8.1, 2.8, 5.3 mW
     - 5.3, 2.4, 5.4 mW
   * - leakage, within the rows above
     - 1.39 mW
     - 1.42 mW
   * - ``clk`` insertion delay, SS and FF
     - 232.4 ps, 134.5 ps
     - 248.1 ps, 146.9 ps
   * - ``cfg_clk`` insertion delay, SS and FF
     - 251.6 ps, 146.3 ps
     - 248.1 ps, 144.5 ps
   * - setup at SS, func
     - +23.7 ps
     - +25.9 ps
   * - hold at FF
     - +1.465 ps
     - +7.3 ps
   * - static IR drop per rail at SS
     - 2.46% on VSS
     - 2.49% (15.7 mV) on VSS, 1.92% on VDD
   * - clock gates, spare islands
     - 8, 73 islands
     - 57, 87 islands

The power of release 1.3 by kind is that of the release 1.0 layout, which
release 1.3 reads within 0.02 mW of (``runs/excerpts/lp_budget.txt``).
Of the 21.2 mW that the derivative saves, 18.0 mW, or 85%, is clock-pin
energy that the kit's SRAM views charge on every clock edge whatever
``ce_in`` does, and which the gates in front of the SRAMs stop on idle
cycles. A real memory gates most of its clock power inside itself while
``ce_in`` is low, so with such a memory the derivative would save about
the 3.0 mW of its register gates, and the SoC's power budget should take
the derivative's figure as one of the kit's views. The locked SRAM powers
of 3.0 mW and 4.0 mW stay in both columns.

Each clock gate is held open in shift and in capture through its test
enable, which is ``scan_en`` or ``scan_mode``, so the scan chains and the
capture mode see ungated clocks, and patterns cannot test the gates'
enable logic. The derivative's 16 chains and their listing are its own
(``build/lp/reports/scan_chains.txt``). Its timing models leave
``scan_mode`` out by the arcs that it reaches, as the speed grade's do. The
derivative is judged with ``signoff/rsu_lp.toml``, and ``make lp-final``
builds it from the RTL of revision 3 and the patches of ``lp/rtl``.

Release 2.2
-----------

Release 2.2 adds three port rules to revision 3 and carries them in three
blocks: ``rsu_r3``, revision 3 laid out afresh at 1.0 GHz on the
footprint of release 1.3, the speed grade ``rsu_g12`` and the low-power
derivative ``rsu_lp``. Each block keeps the ports, pins, registers, clocks
and port budgets of its earlier release (1.3, 2.0 and 2.1), and ``ID``
stays 0x52535503. The interface manual, sections Revisions, Registers and
Resets, gives the rules in full.

.. list-table::
   :header-rows: 1

   * - rule
     - releases 1.3 to 2.1
     - release 2.2
   * - ``m_pix_tvalid`` at a core reset
     - still 1 on the first edge of the reset, on which a beat of the cut
       job can be taken
     - 0 from the edge at which the synchronized core reset becomes active
   * - ``STATUS`` at a job's start and end
     - a read can show a starting job as queued and busy, or an ending job
       as neither busy nor done
     - each job counted once, as queued, busy or done
   * - ``done`` for a job whose last beat is taken on or just before the
       edge at which the core reset becomes active
     - not counted
     - counted

Because ``ID`` does not change, software that depends on these rules must
know the release that it runs on.

``rsu_r3`` takes the place of release 1.3 in the SoC floorplan unchanged.
Its LEF equals that of release 1.3 but for its first line, and its timing
models, hand-off SDCs, SPEF and scan chains are those of its own layout.
The views are in ``views/rsu_r3/``, and ``make r3-views`` writes them with
the GDS, netlist, SPEF and slice report to ``build/r3/views/``. The chain
listing is written by its placement to ``build/r3/reports/scan_chains.txt``.
The timing models and hand-off SDCs of ``rsu_g12`` and ``rsu_lp`` in
``views/rsu_g12/`` and ``views/rsu_lp/`` are written again from their
layouts of the RTL with these rules, and their LEFs are unchanged. The
figures of sections `Speed grade 1.2 GHz`_ and `Low-power derivative`_ are
those of releases 2.0 and 2.1. The README gives those of release 2.2,
among them 90 spare islands for the derivative where release 2.1 has 87.

``rsu_r3`` is judged with ``signoff/rsu_r3.toml``, which takes the sources
of revision 3 from ``build/eco2/src/`` (``make eco2-source``), and ``make
r3-final`` builds it. ``make signoff`` judges it and its own checks in place
of release 1.3. Release 1.3 keeps the earlier rules, its layout no longer
matches the sources that ``make eco2-source`` writes, and it builds at
commit d04f1fa.
