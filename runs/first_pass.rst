First full pass
===============

The full-size netlist was carried through clock tree, routing, ECO, GDS
and the views, and signed off twice. ``make gds views`` rebuilds the whole
layout in 3 to 5 minutes on 8 threads, of which synthesis takes 15 s,
placement 50 s, the clock tree 50 s, routing 31 to 48 s and the ECO 20 s.

Clock tree
----------

``clk`` and ``cfg_clk`` each get a tree of their own, bounded in skew. The
SRAM clock pins are taken off the register tree while it is built and hung
on a branch of their own from the clock port, which reaches them about
60 ps before the registers. That meets the SRAMs' 50 ps input hold without
hold buffers and gives the read path the same time. ``cfg_clk`` carries
delay buffers at its root so that its mean arrival matches ``clk``'s,
because the two are timed as one clock family. Port registers, with both
pass-through stages at opposite edges, lie within a few picoseconds of
their mean. From ``build/rsu/reports/4_cts_arrivals.rpt`` of run 2:

.. code-block:: text

   clock    corner     mean_ps    min_ps    max_ps port_early port_late  ports
   clk      slow         244.8     241.6     251.1      -2.5       2.1    877
   clk      fast         142.4     136.9     148.4      -3.6       2.8    877
   cfg_clk  slow         256.8     256.3     257.2      -0.4       0.3    103
   sram                                     arrival_ss   lead_ss arrival_ff
   u_knot_mem.u_sram.u_ram                      179.0      65.7     103.5
   u_tile_buffer.sram[0].u_ram.u_ram            182.3      62.5     110.2

Sign-off measured a latency of 224 ps, a skew of 14.5 ps, a port skew of
6.2 ps and a clock slew of 41.8 ps at TT in run 1.

Routing
-------

Global routing had no overflow. M6, the horizontal layer over the tile
buffer and the layer of the pass-through, is at 22.1%, M4 at 20.6% and all
layers together at 12.9%. Detailed routing on M1 to M7 ended with no DRC
marker, no antenna and no wiring fault, and the ECO stage found nothing to
repair.

Sign-off run 1
--------------

Run 1 was made on the layout of commit 58bda24 with ``signoff run
signoff/rsu.toml --record`` (26 minutes). Every check passed but two;
the rest failed only on pending rows that had been written before a
layout existed. Setup slack was +35.9 ps at SS, hold +4.3 ps at FF, static
drop 2.08% and power 69.6 mW. ``excerpts/signoff_run1.txt`` keeps the
summary.

.. code-block:: text

   OPEN  crossings    2 of 3 items passed
         fail synchroniser/rst_n: cfg_rst_n to u_regs.u_ar_slice.data[0]: stage 1 of 2
         (u_regs.u_ar_slice.data[0]) must feed one flip-flop of its own clock and nothing else
   OPEN  drc          3 of 4 items passed
         fail rule/M7.W.2: 54 of 'Max. horizontal width of M7 : 640nm' at (29.52, 87.26)

Crossings. Synthesis had built the ``scan_mode`` bypass of each reset
synchronizer as a mux with a consensus term (an ``OA222`` whose third term
reads the raw reset and the second stage). With ``scan_mode`` at 0 that term
is not constant, so the raw reset still reached every register of its
domain through it, and the check saw 1,333 unsynchronized crossings. The
bypass is now a kit ``AO22`` cell whose raw-reset term is 0 while
``scan_mode`` is 0 (commit 5abc34c).

DRC. At each crossing of an M9 strap with the tile SRAMs' M4 supply
stripes, the via stack had pads as wide as the strap (1.6 um) on M5 to M8,
and M7 allows 640 nm. The SRAM stacks now use two cut columns and
minimum-width pads, as the core stacks do (commit 86782b9).

Sign-off run 2
--------------

Run 2 was made on the layout of commit 86782b9 after both fixes.
The whole sign-off passed (24 minutes):

.. code-block:: text

   PASS  crossings    3 of 3 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 17 pin shapes on M9
   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup slack, func, SS
     - +35.9 ps
     - +24.8 ps
   * - hold slack, func and shift, FF
     - +4.3 ps
     - +6.3 ps
   * - setup slack, shift, SS
     - +2.01 ns
     - +1.97 ns
   * - clock latency, skew, port skew
     - 224, 14.5, 6.2 ps
     - 251, 17.3, 5.7 ps
   * - clock slew at TT
     - 41.8 ps
     - 41.2 ps
   * - crossings judged
     - 1,333 (failing)
     - 2
   * - DRC markers beyond a stock block's
     - 54 (M7.W.2)
     - 0
   * - static IR drop
     - 2.08% (13.1 mV)
     - 2.05% (12.9 mV)
   * - power at the workload
     - 69.6 mW
     - 69.4 mW
   * - cells synthesized, placed at the end
     - 46,337, 53,530
     - 44,897, 52,526
   * - utilization, cells, taps and macros
     - 55.5%
     - 55.8%

Synthesis gave 1,440 fewer cells in run 2, because the raw reset no longer
fans out into the logic behind the old bypass.

The project's own checks passed on the same final netlist and database
(``make own-signoff``): every one of the 16 chains shifted with no
mismatch, the SLVT share is 0%, all 1,544 slot registers lie within 1 um
of their slots, the four-state run from power-up saw no unknown control
output, and no path runs from an input port to an output port in func
(``make port-paths``, added after run 2 and run on the same DEF).

What the figures rest on
------------------------

The SRAMs have only a typical timing view, so paths through them carry a
10% derate and are estimates. Their power is what Liberty and the
specification's 3 mW and 4 mW give, so power and the drop are estimates
too. The drop is computed with the supplies fed over the M9 strap pins of
the block, as the SoC grid would join them; it leaves out the SoC's own
drop above the block. The DRC deck ran on 66 of the die's 330 windows, as
the sign-off draws them; two more runs of the check alone on the same GDS
with ``--seed 2`` and ``--seed 3`` drew other windows and passed too, so
at most 198 windows have been judged. The equivalence with the RTL rests for 867 of
29,630 compare points on 20,000 random cycles (binning's row-times-scale
products), not on a proof.

RTL freeze
----------

The RTL is frozen at commit 5abc34c, and the outline with it: a core of
203.148 by 135.54 um inside a die of 211.788 by 144.18 um. From here an RTL
change needs a reason from a report, a review or a failing test.
