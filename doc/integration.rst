Ujiji-RSU integration notes
===========================

``rsu`` is a flat hard block with nine SRAM macros inside. It takes two
synchronous clocks, two asynchronous resets, three AXI4-Stream interfaces, an
AXI4-Lite slave, a 272-bit pass-through and scan. Ports and registers are
given in the interface manual.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk``
     - 1.0 ns
     - core clock
   * - ``cfg_clk``
     - 2.0 ns
     - divided from ``clk`` at the SoC clock controller, rising edges aligned
       with every other rising edge of ``clk``

The two clocks must be balanced against each other at the block's pins
within the clock uncertainty, because every path between them is timed as
one core period. Do not declare them asynchronous or exclusive in the SoC
constraints.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronized inside the block on its own clock, for assertion and release.
A reset pulse must last at least two ``cfg_clk`` periods with both clocks
running. The effect of each reset alone is given in the interface manual,
section Resets. The pass-through has no reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - case analysis
   * - functional
     - ``constraints/func.sdc``
     - ``clk`` 1.0 ns, ``cfg_clk`` 2.0 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - scan shift
     - ``constraints/shift.sdc``
     - both 5.0 ns, in phase
     - ``scan_en`` 1, ``scan_mode`` 1

Timing budgets
--------------

Budgets are the external delay at the block's pins, counted from the mean
clock arrival at the block's port registers. The same figure applies to a
stream's ready in the other direction. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driver and every output with a 4 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - prefix
     - clock
     - budget each way
   * - tile stream
     - ``s_tile_``
     - ``clk``
     - 550 ps
   * - vector stream
     - ``s_mv_``
     - ``clk``
     - 500 ps
   * - pass-through in
     - ``pass_in``
     - ``clk``
     - 400 ps
   * - pixel stream
     - ``m_pix_``
     - ``clk``
     - 450 ps
   * - pass-through out
     - ``pass_out``
     - ``clk``
     - 400 ps
   * - AXI4-Lite
     - ``s_axil_``
     - ``cfg_clk``
     - 1000 ps
   * - scan
     - ``scan_in``, ``scan_out``
     - both, shift mode
     - 2500 ps

Every stream and AXI4-Lite channel enters and leaves through a register
slice, so no path runs from an input pin to an output pin.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports
   * - west
     - M4, M6
     - ``s_tile_``, ``s_mv_``, ``pass_in``
   * - east
     - M4, M6
     - ``m_pix_``, ``pass_out``
   * - north
     - M5, M7
     - ``s_axil_``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, scan

``pass_in[i]`` and ``pass_out[i]`` lie at the same height on M6, in
ascending bit order from south to north, so that the neighbours' buses run
straight through.

Power
-----

Signals use M1 to M7. M8 and M9 carry only power: M9 straps run vertically
and M8 straps horizontally. The SoC grid connects to the block on M9.

Views
-----

``make views`` writes the hand-off views to ``build/rsu/views/``: the GDS,
the LEF abstract, Liberty timing models at SS and FF (each written in a
session of its own, from the functional SDC without its driving cells),
SPEF at both corners, the final netlist and both SDC files. The slice
placement script is ``flow/slices.tcl``; ``make slices DB=build/rsu/final.odb``
writes its report for the final database.

