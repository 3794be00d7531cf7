ECO 1: clamp flags and ID revision 2
====================================

Revision 2 adds ``STATUS.clamped`` (bits 30:27, one sticky bit per sensor,
set when the smoother limits a knot's state) and reads ``ID`` as
0x52535502. It was made as a functional ECO on the final database of
release 1.0 (commit 6ba1d52), which stays buildable beside it. The RTL,
model, testbench and interface manual of revision 2 are patches in
``eco/eco1/`` that ``make eco1-source`` applies to a copy under
``build/eco1/src``. The layout was neither synthesized, placed nor routed
again.

The change
----------

The RTL patch adds, in ``rsu_smoother``, the clamp test on ``scaled[24:8]``
of each axis at step 3 of a knot, two delay registers of the clamp event and
the four flags, and in ``rsu_regs`` four more clear pulses
(``error_clear[5:2]``, from ``wdata[30:27]``), the flags in ``STATUS`` and
the new ``ID``. A clear written through AXI4-Lite reaches the core domain on
the two ``clk`` edges after the ``cfg_clk`` edge that takes the write, so
the flag is set again on both of them. A clamp on the write's own edge is
then kept, as the specification asks. The first version of the patch had
one delay register, and a simulation of the manual's cases showed that a
clamp on the write edge was lost on the second edge of the clear.

Netlist
-------

Only ten registers are new, and every other register's next state is the
same function of the same registers except for six bits of the read slice
(``u_regs.u_r_slice.data`` 0, 1 and 27 to 30). The ECO script
``eco/eco1/netlist.tcl`` therefore keeps the start netlist and adds the
difference at its boundary, with every start object found by register,
instance or pin name:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - boundary in the start netlist
   * - clamp test, both axes
     - 21
     - ``QN`` of ``u_smoother.scaled_x`` and ``scaled_y`` bits 24:8
   * - clamp event, its two delay registers, sensor decode
     - 13, 2 of them registers
     - ``QN`` of ``u_smoother.busy``, ``step``, ``sensor``; the core reset
   * - flags
     - 16, 4 of them registers
     - the clear pulses; the core reset
   * - clear pulses ``error_clear[5:2]``
     - 9, 4 of them registers
     - the net that the ``D`` logic of ``error_clear[0]`` and ``[1]``
       shares; ``QN`` of ``u_regs.u_w_slice.data`` bits 30:27
   * - reads of ``ID`` and ``STATUS``
     - 14
     - ``QN`` of ``u_regs.u_ar_slice``, ``u_r_slice.full``,
       ``core_reset_seen``; both resets; the ``D`` nets of
       ``u_r_slice.data`` 0, 1, 27 to 30, which the script moves behind
       the new gates
   * - total
     - 73, 10 of them registers
     -

Synthesis of the patched RTL gives 50,047 cells against 49,083, because the
synthesis restructures much of the design, and serves only the equivalence
check.

Layout
------

``flow/eco_change.tcl`` (``make eco1-final``) runs on a copy of the release
1.0 final database and writes a database after each step to
``build/eco1/steps``:

1. The netlist change (``1_netlist.odb``).
2. Placement (``2_place.odb``): fill is taken out, each new cell goes to the
   mean of the start pins on its nets and is legalized with every start
   cell locked. Fill goes back under its own name wherever no new cell
   landed (357 fill cells gave way), and the gaps get new fill. Each new
   clock pin joins the leaf of the nearest register behind the same clock
   gate, each reset pin the nearest branch of its synchronizer's buffer
   tree with the right polarity, and each new register joins the scan chain
   of its clock whose nearest flop it stands in front of.
3. Global routing of the 157 nets whose pins changed, 73 of them new
   (``3_groute.odb``), and detailed routing (``4_route.odb``).
4. The repair round of the base flow (``flow/eco.tcl``), which found setup,
   hold and the electrical limits met and changed nothing.
5. The final database, DEF, netlist and GDS as in the base flow.

The stages take about a minute on 8 threads.

.. image:: ../doc/images/rsu_eco1.png
   :width: 640

The new cells (``make picture-eco1``) lie in the northern band between the
tile SRAMs and the knot memory, where the smoother and the register file
are placed: the flags, their clears and the reads in cluster 1, the clamp
test in cluster 4.

What failed on the way
----------------------

- The first placement joined the new reset pins to the roots of the reset
  trees and the new flops to one leaf of their clock. The reset root then
  drove wires across the die, and the flow's timing missed setup at
  ``s_tile_tready`` by 43.8 ps and ``s_mv_tready`` by 29.4 ps, both behind
  the core reset, and at a solver register by 4.0 ps, whose launch leaf had
  gained the new flops. The repair round added 21 cells. With every clock
  and reset pin on its nearest branch, the flow's worst setup is that of
  release 1.0 (+11.8 ps in its own timing) and the repair round adds
  nothing.
- The sign-off's netlist reader refused the first final netlist, because
  each new cell had the name of its output net.
- The sign-off's reader of the frozen start cannot read the router's
  database format, so ``[frozen]`` starts from the release 1.0 final DEF.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - release 1.0
     - revision 2
     - new flops
   * - 4
     - ``cfg_clk``
     - 263
     - 267
     - ``u_regs.error_clear[5:2]``
   * - 5
     - ``clk``
     - 613
     - 617
     - ``u_smoother.clamped[3:0]``
   * - 6
     - ``clk``
     - 613
     - 615
     - ``u_smoother.clamp_delay[1:0]``

The other 13 chains keep their lengths. ``make own-signoff-eco1`` shifts
every chain of the ECO's final netlist.

Before and after
----------------

Sign-off run 8 (``signoff run signoff/rsu_eco1.toml --record`` on the
ECO's layout, commit b774204) gave SIGNOFF PASS with 30 checks passed and
recorded the figures of ``rsu_eco1`` in ``runs/signoff.csv``. Release 1.0's
figures are those of sign-off run 6, and its capture mode those of sign-off
run 9 (``--only rebuilt,sdc,constrained,exceptions,slack --record``, commit
3012b4b). Both logs are excerpted in ``runs/excerpts/signoff_run8.txt`` and
``signoff_run9.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - revision 2
   * - placed cells
     - 58,261
     - 58,334 (73 added, 0 removed, moved or resized)
   * - registers
     - 9,460
     - 9,470
   * - nets rerouted
     -
     - 171 (157 whose pins changed, 14 neighbours)
   * - setup at SS, func
     - +23.666 ps
     - +23.666 ps
   * - hold at FF, all modes
     - +4.876 ps
     - +1.502 ps
   * - setup at SS, shift and capture
     - +2.039 ns
     - +2.038 ns
   * - clock skew, port skew
     - 13.9 ps, 5.7 ps
     - 16.2 ps, 5.7 ps
   * - static IR drop at SS
     - 2.456% (15.5 mV)
     - 2.456% (15.5 mV)
   * - power at the workload
     - 69.98 mW
     - 69.99 mW
   * - DRC beyond a stock block's, default draw
     - 0
     - 0 (20,977 stock markers against 20,956)
   * - lines, branches covered
     - 99.0%, 96.9%
     - 99.0%, 96.9%
   * - mutants caught, all, control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

The worst hold path of revision 2 is new: ``u_mv_bin.s5_d_upper_high[5]``
into the scan input of ``u_smoother.clamp_delay[1]``, which the stitching
put behind it. It is a direct ``QN`` to ``SI`` connection between a leaf of
the binning clock gate and a leaf of the free clock tree, and holds by
1.5 ps at FF in every mode. The flow's own timing gave 3.0 ps, so its
repair round, whose hold margin is 0, left it. The release 1.0 worst path,
``s_axil_araddr[2]``, holds by 5.0 ps in revision 2.

Setup is unchanged because the new cells lie off the critical paths and
every clock and reset pin joined the branch nearest to it. The equivalence
checks prove the ECO's final netlist against the patched RTL (rtl) and
against the synthesis of the patched RTL (equiv), each register by register,
with scan held in functional mode, and the frozen check holds ports, pins,
pin order, outline and the placement of every start cell.

Release run
-----------

Sign-off run 10 made release 1.1 from a clean checkout of commit 6bad4b5 with an
empty build folder: ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release
1.0 from the RTL, applied the ECO to its final database, wrote the views of
both and ran the sign-off command with the release bars and the own checks
on each. ``rsu`` gave SIGNOFF PASS with 30 checks passed and ``rsu_eco1``
SIGNOFF PASS with 31 checks passed, the record of both against
``runs/signoff.csv`` and the rebuilt views among them, and every own check
passed. The ECO's figures equal those of run 8 above
(``runs/excerpts/signoff_run10.txt``).

Not checked or open
-------------------

- The layout's own timing and the sign-off differ by 1.5 ps on the new
  worst hold path; a repair round with a hold margin would have padded it.
- The bench of revision 2 sweeps a clear across a clamp for one sensor and
  one axis only, and no run makes a clear meet a reset (``tb/README.rst``).
- The core reset of ``clamp_delay`` survives as a mutant, because only a
  reset shorter than the interface manual allows would show it.
- Only the default DRC draw was run on revision 2's GDS; windows outside it
  are unjudged.
- Every SRAM path and the power are estimates, as in release 1.0.
- The scan shift simulation of revision 2 uses the testbench and SRAM
  models of release 1.0, which the ECO does not change.
