Ujiji-RSU implementation plan
=============================

Ujiji-RSU removes row-varying wobble from 8-bit YUV 4:2:0 video ahead of the
encoder of a four-sensor camera. It is hardened as one flat ASAP7 block,
``rsu``, clocked at 1.0 GHz and signed off at SS, 0.63 V and 100 C, with hold
also checked at FF. What is seen at its ports and registers is given in the
interface manual, and every number here that verification needs stands
there.

The block fits a smooth row-varying displacement to the encoder's block
motion vectors at 16 knots per frame of each sensor, separates jitter from
pan with a first-order filter per knot, and resamples each output row of a
128-sample stripe from a ring of source rows with Catmull-Rom filters.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - register file
     - ``rsu_regs``
     - ``cfg_clk``
     - AXI4-Lite slave, settings, job queue of two entries, status
   * - vector binning
     - ``rsu_mv_bin``
     - ``clk``
     - input slice, sums of one pair of bracketing knots in registers
   * - knot memory
     - ``rsu_knot_mem``
     - ``clk``
     - 64x256 SRAM, clearing sweep after reset, fixed-priority arbiter
   * - knot solver
     - ``rsu_solver``
     - ``clk``
     - pending flags, Thomas recurrence, sequential reciprocal, shared
       pipelined multiplier
   * - temporal smoother
     - ``rsu_smoother``
     - ``clk``
     - leaky state per knot, clamp, select bits and set-complete flags
   * - row interpolator
     - ``rsu_row_interp``
     - ``clk``
     - job control, correction copy, offsets, phases and coefficients per row
   * - tile buffer
     - ``rsu_tile_buffer``
     - ``clk``
     - ring of 64 rows in eight 256x64 SRAMs, pair writes, window reads,
       alignment registers
   * - resampler
     - ``rsu_resampler``
     - ``clk``
     - ``LANES + 1`` vertical and ``LANES`` horizontal filters, packing,
       output FIFO
   * - pass-through
     - ``rsu_pass``
     - ``clk``
     - two register stages, 272 bits
   * - wrappers
     - ``rsu_sram_tile``, ``rsu_sram_knot``, ``rsu_clock_gate``,
       ``rsu_reset_sync``
     - 
     - kit macros and cells, one module each

``LANES`` is the parameter of ``rsu`` that sets the size, 4 by default and 2
to 5 accepted. Shared field positions and widths stand in the package
``rsu_pkg``.

Every product outside the solver's multiplier is an ``rsu_product``, which
writes the rows of a product and its carry-save tree out in the RTL and ends
in one carry-propagate add. Synthesis keeps these inner sums, so the
equivalence of the final netlist with the RTL is proved for every register.
A plain ``*`` was rebuilt in the synthesis tool's own form and left 867
compare points to random simulation. A signed operand's rows carry their
sign bit inverted, and one constant row takes the inversions back out, so
no row is sign-extended.

Clocking and resets
-------------------

``cfg_clk`` is divided from ``clk`` outside the block, and its rising edges
coincide with every other rising edge of ``clk``. The two clocks are timed
together as synchronous clocks, so every path between them gets one core
period. An event passes between the domains either as a toggle, which the
receiving side compares with its own copy, or as a level held for at least
one ``cfg_clk`` period. A one-cycle pulse from ``clk`` could fall between two
``cfg_clk`` edges, and a one-cycle pulse from ``cfg_clk`` is seen twice by
``clk``, so neither is used.

``rsu_reset_sync`` takes a raw reset through two flip-flops on its own
clock, for assertion and release alike, so every reset change is launched by
a clock edge and timed. With ``scan_mode`` at 1 the raw reset drives the
output directly, so the reset can be controlled in test. Every other
register uses the synchronized reset synchronously: ASAP7 has no scan
flip-flop with an asynchronous reset.

Both halves of the pop toggle pair are cleared while either synchronized
reset is active, and its event output is masked meanwhile, so a pair cleared
on one edge and its copy on another never shows a false event. The done
toggle pair is cleared, and its event output masked, by the register reset
alone. A core reset changes neither of its halves, so it shows no false
event, and a job whose last beat is taken on the edge at which the core
reset becomes active is still counted. Releases before 2.2 clear and mask the
done pair in either reset.
The clock domains see each other's synchronized reset directly, as a
synchronous signal. The AXI4-Lite ready outputs are held at 0 while either
reset is active, so no job is accepted into a queue that is held empty. A
job running in the core when the register reset arrives is marked cancelled
and its end is not counted. It keeps the geometry that it latched at its
start.

``rsu_clock_gate`` wraps ``ICGx1_ASAP7_75t_R``, with its test enable on
``scan_en``, and ORs the domain's synchronized reset into the enable, so that
registers behind a closed gate still see the reset. Each resampler lane, the
solver and binning have their own gate.

Unit interfaces
---------------

Internal signals use the active-high synchronized resets ``core_reset`` and
``cfg_reset``.

Knot memory ports
~~~~~~~~~~~~~~~~~

Each of the four requesters has one port, with the prefix ``smo_``,
``sol_``, ``rit_`` or ``bin_``, in the fixed priority order of that list:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - description
   * - ``*_req_valid``
     - 1
     - to memory
     - a request is offered; held with its fields until taken
   * - ``*_req_ready``
     - 1
     - from memory
     - the request is taken on this edge
   * - ``*_req_write``
     - 1
     - to memory
     - 1 writes the whole word, 0 reads it
   * - ``*_req_addr``
     - 6
     - to memory
     - ``sensor * 16 + knot``
   * - ``*_req_wdata``
     - 256
     - to memory
     - the word to write
   * - ``*_rsp_valid``
     - 1
     - from memory
     - read data of this port's oldest outstanding read
   * - ``*_rsp_data``
     - 256
     - from memory
     - the word read

A read's data returns a fixed number of cycles after it is taken, in
request order. ``mem_ready`` rises when the clearing sweep after a core
reset has written all 64 words with 0, and no request is taken before.

Knot word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - while binning
     - after the forward solve
     - after the smoother
   * - 31:0
     - ``D``, unsigned 24 bits
     - ``r``, unsigned 27 bits
     - 0
   * - 63:32
     - ``O``, unsigned 24 bits
     - ``O``
     - 0
   * - 95:64
     - ``BX``, signed 28 bits
     - ``gx``, signed 30 bits
     - 0
   * - 127:96
     - ``BY``, signed 28 bits
     - ``gy``, signed 30 bits
     - 0
   * - 143:128
     - ``ex``, signed
     - ``ex``
     - new ``ex``
   * - 159:144
     - ``ey``, signed
     - ``ey``
     - new ``ey``
   * - 175:160, 191:176
     - set 0 ``cx``, ``cy``
     - unchanged
     - written if set 0 is not current
   * - 207:192, 223:208
     - set 1 ``cx``, ``cy``
     - unchanged
     - written if set 1 is not current
   * - 255:224
     - 0
     - 0
     - 0

Signed fields are stored sign-extended to the field. The smoother writes the
sums back as 0, so the first vector of the next frame finds zero sums and a
knot that the frame never touches gives zero sums to the solve. The
clearing sweep after a core reset gives every field 0.

Binning, solver and smoother
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - description
   * - ``frame_end_valid``, ``frame_end_sensor``
     - 1, 2
     - binning, solver
     - one-cycle pulse once the frame's last sums are written back
   * - ``pending``
     - 4
     - solver, binning and registers
     - solve pending or running, per sensor
   * - ``knot_valid``, ``knot_ready``
     - 1, 1
     - solver, smoother
     - one knot of the backward pass, from knot 15 down to 0
   * - ``knot_sensor``, ``knot_index``
     - 2, 4
     - solver, smoother
     - the knot
   * - ``knot_dx``, ``knot_dy``
     - 16, 16
     - solver, smoother
     - ``d`` of the knot, signed, in 1/256
   * - ``knot_keep``
     - 8
     - solver, smoother
     - ``keep`` as latched at the solve's start
   * - ``knot_word``
     - 256
     - solver, smoother
     - the knot word as read in the backward pass
   * - ``smooth_done_valid``, ``smooth_done_sensor``
     - 1, 2
     - smoother, solver
     - one-cycle pulse once knot 0 is written; clears ``pending``
   * - ``flip_valid``, ``flip_sensor``
     - 1, 2
     - row interpolator, smoother
     - a frame-starting job begins; one-cycle pulse
   * - ``select``, ``complete``
     - 4, 4
     - smoother, row interpolator and registers
     - select bits and set-complete flags

A flip and the start of the smoother on one sensor in one cycle are taken
flip first, so the smoother writes the set that is not current after the
flip. The row interpolator reads ``select`` from the cycle after its flip.

Register file and job control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - description
   * - ``keep``, ``lambda``
     - 8, 16
     - registers, solver
     - settings
   * - ``height``, ``knot_scale``
     - 4x12, 4x16
     - registers, binning and row interpolator
     - geometry per sensor, sensor 0 in the low bits
   * - ``job_count``, ``job_head``
     - 2, 5
     - registers, row interpolator
     - queued jobs and the head entry (``frame_start``, ``plane``,
       ``sensor`` from bit 4 down)
   * - ``job_pop_toggle``
     - 1
     - row interpolator, registers
     - toggles when the head is taken
   * - ``job_pop_seen``
     - 1
     - registers, row interpolator
     - the register side's copy; a new job is taken only while both are
       equal
   * - ``job_done_toggle``
     - 1
     - row interpolator, registers
     - toggles when a job that is not cancelled ends
   * - ``busy``
     - 1
     - row interpolator, registers
     - a job runs
   * - ``tile_framing``, ``mv_reserved``
     - 1, 1
     - tile buffer and binning, registers
     - sticky error levels
   * - ``error_clear``
     - 2
     - registers, tile buffer and binning
     - clear levels, each held for one ``cfg_clk`` period

Row interpolator and datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``stripe_start``
     - 1
     - one-cycle pulse as a job starts
   * - ``stripe_height``
     - 12
     - plane height ``Hp`` of the job, valid from ``stripe_start``
   * - ``row_valid``, ``row_ready``
     - 1, 1
     - one descriptor for each output row, in order
   * - ``row_y``
     - 12
     - output row
   * - ``row_iy``, ``row_py``
     - 6, 5
     - vertical offset, signed, and phase
   * - ``row_ix``, ``row_px``
     - 6, 5
     - horizontal offset, signed, and phase
   * - ``row_vcoef``, ``row_hcoef``
     - 36, 36
     - coefficients, tap -1 in bits 8:0 up to tap 2 in bits 35:27
   * - ``row_last``
     - 1
     - the last row of the job
   * - ``stripe_done``
     - 1
     - one-cycle pulse as the job's last beat is taken

Tile buffer and resampler
-------------------------

A source row has 192 samples, 24 words of 8 samples. Row ``r``, word ``w``
lives in the SRAM of bank ``r mod 4`` and parity ``w mod 2``, at address
``(r div 4 mod 16) * 12 + w div 2``, which uses 192 of each SRAM's 256
words. Output row ``y`` reads source rows ``y + iy - 1`` to ``y + iy + 2``
with ``|iy|`` at most 16, so 37 rows are in use and 27 are free for the
writer to run ahead.

A window read fetches one word pair from all eight SRAMs in one cycle, 4
rows by 16 samples. The row-bank select, which lets any bank feed any window
row so that clamped edge rows repeat, and the even and odd word merge lie
between the SRAM outputs and the alignment registers, and that whole path is
one cycle. The alignment registers keep the last four columns of the
previous read beside the new sixteen (640 registers), because the vertical
pass takes ``LANES + 1`` columns a cycle and would otherwise lose a cycle at
the end of most windows.

One output row of 128 samples takes ``128 / LANES`` cycles. It needs 131
vertically filtered columns, three more for the horizontal taps, so the
vertical pass has ``LANES + 1`` filters and the horizontal pass ``LANES``.
It needs 9 window reads. Writing 24 single words per source row would give
9 + 24 = 33 SRAM cycles against 32 at four lanes, so the write side gathers
the even and odd word of one row and writes the pair into both SRAMs of its
bank in one cycle. That gives 9 + 12 = 21 busy cycles per row, with slack
at every lane count (25.6 cycles at five lanes). A read wins a conflict and
a pending pair waits in a buffer of two pairs.

At 3 and 5 lanes ``128 / LANES`` is not a whole number, and a row that ends
in mid-cycle costs a cycle unless the lanes take the next row's coefficients
and window in the same cycle. The RTL accepts every ``LANES`` from 2 to 5;
3 or 5 is chosen only with that row-boundary sharing in place.

The lanes advance on credits from an output FIFO deep enough for every beat
in flight, so ``m_pix_tready`` never fans out into the datapath.

SRAM wrappers
~~~~~~~~~~~~~

``rsu_sram_tile`` wraps ``fakeram_256x64`` and ``rsu_sram_knot`` wraps
``fakeram7_64x256``. Each has the ports ``clk``, ``ce``, ``we``, ``addr``,
``wdata`` and ``rdata``. A read (``ce`` 1, ``we`` 0) gives its word on
``rdata`` after the next rising edge, and the word must be registered in
that cycle: ``rdata`` is undefined after a write or an idle cycle. A write
replaces the whole word.

Vector flow control
~~~~~~~~~~~~~~~~~~~

``s_mv_tready`` is a register output, so it is decided a cycle before the
beat it takes. Binning keeps the sums of one knot pair of one sensor. While
no sensor is held it takes one beat a cycle as long as the beats stay in
that pair, and each beat of another pair or sensor costs 10 cycles more,
with the knot memory otherwise idle, while the old pair is written back and
the new one read. A vector of weight 0 changes no pair. From a ``tlast``
beat until the sensor's smoother has finished, binning takes a beat only
after it has seen the beat's sensor at the port for one cycle, so no vector
of a held sensor is ever taken and the stream runs at one beat every two
cycles within a pair meanwhile. ``STATUS.pending`` shows a sensor from the
cycle after its ``tlast`` beat is taken.

Solver precision
~~~~~~~~~~~~~~~~

``g`` carries no fraction bits, so knots far from every vector of a sparse
frame (a single vector, say) come out a few samples off the exact
least-squares solution, while a frame with vectors near every knot tracks
the exact solution within 1/256 sample. The model fixes the arithmetic, and
the testbench compares bit for bit.

Size
----

The planned size is 58,261 placed cells at ``LANES`` 4, of which 49,083
come from synthesis, as sign-off run 6 measured them (``make signoff`` at
commit 6ba1d52). The specification's estimate of about 50,000 cells, by
which the trial placement chose four lanes with 50,129 placed cells
(``make place`` at commit 4274e5f), fell short for two reasons.

The products written out as rows and carry-save trees in ``rsu_product``,
which the equivalence proof needs, raised the synthesized netlist from
44,897 cells (sign-off run 2, commit 86782b9) to 49,083 (sign-off run 3,
commit b152e5c). Its cell area at the floorplan rose by 364 um2, from 7,404
to 7,768 um2.

The layout adds 9,178 cells to the synthesized netlist, mostly buffers. The
stage metrics of the layout built for sign-off run 3, whose final DEF run 6
rebuilt unchanged, split them as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - cells at the end
     - added
     - mainly
   * - synthesis
     - 49,083
     - 
     - 
   * - placement
     - 55,364
     - 6,281
     - buffers and rebuilt logic of the repair during and after global
       placement, among them 882 port buffers and 38 hold buffers
   * - clock trees
     - 57,161
     - 1,797
     - 1,419 hold buffers, the rest clock-tree, SRAM branch and delay
       buffers
   * - repair after global routing
     - 58,261
     - 1,100
     - 754 hold buffers and 346 setup buffers
   * - detailed routing and the repair round after it
     - 58,261
     - 0
     - 

``LANES`` stays at 4. Three lanes would need the row-boundary sharing that
the RTL does not have, and the block closed at four lanes on the frozen
outline.

Floorplan
---------

The outline follows from the synthesized area. At ``LANES`` 4 the netlist
of the RTL freeze (commit 5abc34c) took 7,404 um2 of cells after the scan
swap, and the macros 7,174 um2, which filled 52.95% of a core of 203.148 by
135.54 um (27,535 um2, a ratio of 1.5). The outline was frozen at that
size. The die adds 4.32 um on each side for the supply ring, 211.788 by
144.18 um (30,536 um2). After the freeze the products were written out as
rows and carry-save trees, so that the equivalence with the RTL is proved
for every register. That raised the cells to 7,768 um2 and the floorplan
to 54.27% of the same core (``make floorplan`` at commit b152e5c).

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - tile buffer
     - south-west
     - eight SRAMs in two rows of four columns at 0, 20.72, 67.44 and
       88.16 um from the west core edge; the west pair is turned MY (upper)
       and R180 (lower), the east pair R0 (upper) and MX (lower), so all
       pins face the 30 um central channel and the read pins lie 9.4 um from
       the centre line
   * - central channel
     - between the column pairs
     - pair-write registers, the 640 alignment registers in slots by window
       row, column and bit, and the vertical filters
   * - resampler
     - south-east
     - horizontal filter lanes in slices by lane and bit, stages from west to
       east, the packer, the output FIFO and the ``m_pix_`` pins
   * - control
     - north band, about 49 um high
     - register file under the north pins, binning near the ``s_mv_`` pins,
       solver, smoother and row interpolator
   * - knot memory
     - north-east, turned R0
     - pins facing west, 7 um in from the east core edge, so that the second
       pass-through column fits beside it
   * - pass-through
     - west and east edges of the north band
     - first stage in a column at the west edge, second at the east edge,
       pins on M6 at every second track, ``pass_in[i]`` level with
       ``pass_out[i]``

Macros keep a 2 um halo with no rows. Tap cells stand in every row within
the kit's 30 um.

Power grid
----------

The standard-cell rails run on M1 and M2. M9 straps run vertically at a
pitch of 14.4 um, which gives every tile SRAM column a VDD and a VSS strap,
and reach the rails and the SRAMs' M4 stripes through via stacks. An M8 ring
in the die margin ties the M9 straps together. M8 straps across the core
would cover the rails under them from the M9 via stacks, so the ring takes
their place. No supply shape stands on M3 to M7 other than via pads, and every
stack keeps two cut columns with minimum-width pads, because M7 allows no
pad wider than 640 nm. With 3 mW in each tile SRAM and 4 mW in the knot
memory, and the supplies fed over the M9 strap pins, the static drop at SS
is 2.05% (sign-off run 2), so the 14.4 um pitch holds the 3% limit with
room for the SoC's share.

Clock tree
----------

``clk`` and ``cfg_clk`` have trees of their own, with bounded skew. The
SRAM clock pins leave the register tree while it is built and hang on a
branch of their own from the clock port, which reaches them about 60 ps
ahead of the registers. That meets the SRAMs' 50 ps input hold without hold
buffers and gives the same time to the read path into the alignment
registers. ``cfg_clk`` carries delay buffers at its root, so that its mean
arrival matches ``clk``'s, because every path between them is timed as one
core period. Port registers, with both pass-through stages, are balanced to
within a few picoseconds of their mean, inside the sign-off's port-skew
window. The SDC is read again after the tree, so that the port budgets
count from the propagated mean arrival.

Spare cells
-----------

Revision 2 goes to tape-out with islands of spare cells, so that a later
change can be made in the metal and via layers alone. The islands are added
to the final layout of release 1.1, where every start cell, net and tree
stays in place, and fill gives way to them.

Each island holds the cells below, all in RVT. A spare stays unused for
most of the product's life and only leaks, and RVT leaks about a seventh of
what LVT does at SS (23.7 nW an island against 162 nW, averaged over the
input states in the kit's SS views). The threshold voltage is a base layer,
so a spare can't be swapped later. The drives are the smallest that the
flow allows (the ``xp`` cells are barred), except the inverters and the
buffer at x2, so that a spare can drive a wire across its island's reach or
serve as a delay.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 0.729
     - the scan flop of the design, so that a new register can join a chain
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 0.117
     - inversion, drive
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - logic
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
     - logic
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 0.117
     - and-or logic, muxing with an inverter
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 0.117
     - or-and logic
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.175
     - compares, parity
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.073
     - drive, hold delay
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.044
     - holds every input of the island at 0
   * - island
     - 13
     - 1.720
     -

Every input of a spare, the flops' ``CLK``, ``D``, ``SI`` and ``SE``
included, is on the island's tie net, which only its own tie cell drives.
Outputs are left open. No spare is on a scan chain or a clock tree, and
spares and tie nets are marked dont_touch, so that no repair takes them.

Islands are placed by where the registers sit, because a fix most often
adds or changes a register and the logic beside it. Every register must lie
within 20 um of an island, measured from the register's cell origin to the
centre of the island's cells (Manhattan). No island stands in a macro's
halo, which has no rows, in the alignment slot block, in a resampler stage
column or in a pass-through column. Each of these keep-outs is the box of
its slotted registers.

The islands are chosen from the layout. Candidate points lie on a 2 um grid
over the core, outside the keep-outs, and each must have twice an island's
width (13 um of rows) free within 4 um across and 1.62 um up and down. A
greedy cover then takes the candidate that reaches the most registers not yet
reached, first within 16 um, so that packing the island up to 4 um off its
point keeps the 20 um. On release 1.1 this gives 70 islands and leaves 41
registers in the middle of the east pass-through column, which the knot
memory walls in from the west. Islands placed against both ends of that
column, at 19 um, reach them. The cells of an island take the free sites
nearest its point, in rows within 2 um. A site is clear where no signal wire
or via of the start layout lands on M2 within one site of it, and a cell
takes the nearest clear site if one lies within 3 um. Over a spare on a
clear site the router reaches the pins without moving a neighbour, and so
can a later metal change. Of the 653,576 free sites, 370,400 are clear.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - islands
     - 73
   * - spare cells, tie cells
     - 876, 73
   * - spare flops
     - 146
   * - area of the islands
     - 125.6 um2, 1.46% of the 8,603.0 um2 of standard cells
   * - leakage of the islands at SS
     - 1.7 uW
   * - spare and tie cells on clear sites
     - 735 of 949
   * - worst distance from a register to an island
     - 19.17 um (``u_pass.east_q[136]``)
   * - islands by the unit with most registers nearest to them
     - resampler 28, tile buffer 9, solver 8, binning 7, pass-through 7,
       row interpolator 4, knot memory 4, smoother 2, register file 2,
       none 2

The figures come from the spare stage (``make spare-final``) on the final
database of release 1.1. The spare check holds the layout to the mix, the
island count, the ties and the reach.

Taking a spare
~~~~~~~~~~~~~~

A change in metal takes the nearest island's cells. At each input that the
change uses, the tie net's M1 to M2 via and its M2 stub to the pin are
removed, so the pin leaves the tie net while the island's other spares stay
tied. The new wires run on M2 to M7 with vias V1 to V6, the layers that the
router uses for signals. No cell, fill or well changes, and the cells' own
M1 stays as drawn.

A spare flop takes its ``CLK`` from the nearest leaf net of its clock tree,
with a wire from the leaf's nearest branch point, so that the tree's buffers
stay as they are and the flop's arrival is that of its neighbours. It joins
the scan chain of its clock in front of the chain's nearest flop: that
flop's ``SI`` net moves to the spare's ``SI``, the spare's ``QN`` drives the
freed ``SI``, and ``SE`` joins the chain's enable net. ``SDFHx1`` gives only
``QN``, so the chain's inversion count changes by one, and the chain listing
and the shift check are renewed. A flop that no change needs stays tied.
The ECO stage of revision 2 (``flow/eco_change.tcl``) joins new flops to
leaves and chains in this way.

Metal-only ECO 2
----------------

Release 1.3 makes revision 3 on the final layout of release 1.2 in spare
cells and the metal and via layers alone, so that only the changed masks
are remade. Release 2.2 lays revision 3 out afresh (section Clocking and
resets gives its done pair), and this change runs at commit d04f1fa.
Every cell, fill cell and base layer of release 1.2 stays. The change gives
``tile_framing`` and ``mv_reserved`` the rule of ``clamped``: a clear has no
effect on a bit on the two ``clk`` edges after an event of that bit.

Gate-level change
~~~~~~~~~~~~~~~~~

In release 1.2 the next state of each bit comes from one AND-OR cell:
``AO33x2`` for ``tile_framing`` (``u_tile_buffer.framing_q``), which drives
the register's ``D``, and ``AO32x1`` for ``mv_reserved``
(``u_mv_bin.mv_reserved``), which drives it through a hold buffer. Each
has an inverted reset, the inverted clear from ``u_regs.error_clear``, the
bit (an inverter on the register's ``QN``) and the two terms of the event.
The cell's output is called ``start`` below. The change adds to each bit

.. code-block:: none

   quiet[0] <= ~(event_a & event_b)          no event on the last edge
   quiet[1] <= quiet[0]                      none on the edge before
   next      = start | (~core_reset & bit & ~(quiet[0] & quiet[1]))

and is built in eight spares of the island nearest the bit's register:

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``nand0``
     - the two event terms of the AND-OR cell
     - ``quiet_d``, to ``dff0/D``
   * - ``dff0``
     - ``D`` = ``quiet_d``, ``SI`` from the chain, ``SE``, ``CLK``
     - ``QN`` = ``event1``, an event on the last edge
   * - ``inv0``
     - ``event1``
     - ``quiet0``, to ``dff1/D``
   * - ``dff1``
     - ``D`` = ``quiet0``, ``SI`` = ``event1``, ``SE``, ``CLK``
     - ``QN`` = ``event2``, an event on the edge before
   * - ``nor0``
     - ``event1``, ``event2``
     - ``quiet``
   * - ``nand1``
     - the inverted reset and the bit of the AND-OR cell
     - ``idle``
   * - ``inv1``
     - ``start``
     - ``start_n``
   * - ``oai0``
     - ``A1`` = ``idle``, ``A2`` = ``quiet``, ``B`` = ``start_n``
     - ``next``, to the pin that ``start`` fed

``SDFHx1`` gives only ``QN``, so the first stage stores ``quiet[0]`` (no
event) from the ``NAND2`` and gives the event itself on ``QN``, and the
second stage takes ``quiet[0]`` again through ``inv0``. The RTL of revision
3 writes the history in the same sense, so that its registers and the
spares hold the same value and the equivalence check matches them. The
``OAI21`` gives ``~((idle | quiet) & start_n)``, which is ``next``.

.. list-table::
   :header-rows: 1

   * - bit
     - island
     - distance to the register
     - RTL registers of the spare flops
   * - ``tile_framing``
     - ``spare_i53``
     - 3.2 um
     - ``u_tile_buffer.framing_quiet[0]``, ``[1]``
   * - ``mv_reserved``
     - ``spare_i63``
     - 4.8 um
     - ``u_mv_bin.reserved_quiet[0]``, ``[1]``

``ID`` changes from 0x52535502 to 0x52535503, bit 0 alone. Revision 2 clears
bit 0 of a read of ``ID`` with an ``AND2`` and the inverted ID read, which
ECO 1 added in front of ``u_regs.u_r_slice.data[0]``. The bit is set again
by an OR with the ID read itself, ``nor0`` and ``inv0`` of ``spare_i64``,
the island 6.3 um from that register, which gives
``data[0]`` = ``(start & ~id_read) | id_read`` = ``start | id_read``.

Every input of a spare taken leaves its island's tie net, so the tie net
keeps the other spares and the tie cell. ``xor0``, ``aoi0``, ``buf0`` and
``nor1`` stay tied in islands 53 and 63, ten spares in island 64, and the
other 70 islands are untouched.

New registers
~~~~~~~~~~~~~

The history stages have no reset in the RTL. No event can be made while the
core reset is active, because the block takes no tile beat or vector then,
so both stages read "no event" from the second edge of any core reset on,
and the bit itself is cleared by the reset. The bench runs of revision 3
that put an event next to the end of a core reset, and the four-state check
of revision 3, show it.

Each stage takes the clock leaf of the register that it serves
(``clknet_leaf_147_clk`` for ``tile_framing``, ``clknet_leaf_37_clk`` for
``mv_reserved``), so that it has the same clock and the same arrival within
a few picoseconds, and no tree buffer is added. Both stages join a chain of
``clk`` behind a register next to the island, whose ``QN`` already fed the
next register's ``SI``: the register's ``QN`` goes to ``dff0/SI``, and
``event2`` takes over the next register's ``SI``. ``SE`` comes from the scan
enable net of that register.

.. list-table::
   :header-rows: 1

   * - island
     - chain
     - behind
     - length before, after
   * - ``spare_i53``
     - 2
     - ``u_resampler.u_sched.a_row_q[2][1]``
     - 613, 615
   * - ``spare_i63``
     - 3
     - ``u_row_interp.job_scale[10]``
     - 612, 614

Each stage inverts, so each chain gains two inversions and keeps its
parity. The ECO stage writes the chain listing with the new stages, and the
scan shift check runs on it.

Layers and masks
~~~~~~~~~~~~~~~~

A change that stays on the planned layers leaves the others as they are.
The ECO stage holds every wire that the change does not touch as a fixed
shape and routes only the change:

* 18 new nets, between the spares and to the pins that ``start`` and the
  masked ``ID`` bit fed,
* 8 nets that lose a pin and are routed again in full: the two ``start``
  nets, the masked ``ID`` bit, the two chain links that now end at
  ``dff0/SI``, and the three islands' tie nets,
* 13 nets that gain a pin and keep their wires, with a branch to the new
  pin: the four event terms, two inverted resets, the two bits, the two
  clock leaves, the two scan enable nets and the ID read.

New wires follow global routes on M2 to M4 and reach pins on M1. The tie
nets reach M4 in release 1.2, and a branch may join a wire of its net on M5
with a V4 cut, so the change may use M1, V1, M2, V2, M3, V3, M4, V4 and M5:
nine masks, with M6 to M9, V5 to V9 and every base layer unchanged. The
sign-off's frozen check holds the wires and vias of V5 to M9 and the base
layers as they are, and the GDS of release 1.3 is compared with that of
release 1.2 layer by layer.

Goals
~~~~~

* No cell added, removed, moved or resized, fill included.
* Nets rerouted: at most the change's own 39 nets, with no allowance for
  neighbours, because every other wire is held. The first plan left out
  the ``ID`` bit and set 34, the nets of the two sticky bits alone; a
  partial sign-off run failed the bench on the netlist and the equivalence
  on the read register of ``ID``, and the change and this goal took it in.
* Timing at SS and FF in func, shift and capture, setup and hold, from the
  sign-off's extractor, at or above 0.

Speed grade 1.2 GHz
-------------------

The speed grade ``rsu_g12`` is revision 3 laid out afresh from its RTL with
``clk`` at 833 ps and ``cfg_clk`` at 1,666 ps, on the die, pins and layers of
release 1.3, so that the SoC floorplan takes either block. Its targets are
those of the interface manual (section Speed grade 1.2 GHz). This section
was written before the first synthesis at 833 ps, and the run record of the
grade (``runs/g12.rst``) gives what came of it.

Path classes
~~~~~~~~~~~~

The table takes the worst setup slack of each class at SS in func from
sign-off run 4 (release 1.0, 1,000 ps) and subtracts the 167 ps by which
the period shrinks. That holds for the crossings too, since every path
between ``clk`` and ``cfg_clk`` is timed as one core period, and for the
ports, whose budgets are the neighbours' own delays and stay fixed in ps.
The scan ports keep half a period in func, 416 ps against 500, so their
paths lose 83 ps. The SRAM paths carry their 10% derate on the SRAMs' own
delays in both columns. Classes with more than 100 ps left at 833 ps are
left out: the AXI4-Lite ports, the pass-through ports and stages, the
scan chain links, the resets, the tile SRAM read and the knot memory
write.

.. list-table::
   :header-rows: 1

   * - class
     - slack at 1,000 ps (run 4)
     - at 833 ps, same delays
   * - resampler
     - +23.7
     - -143.3
   * - solver recurrence
     - +31.2
     - -135.8
   * - vector binning
     - +41.3
     - -125.7
   * - row interpolator
     - +47.7
     - -119.3
   * - temporal smoother
     - +47.8
     - -119.2
   * - resampler, from other units
     - +83.8
     - -83.2
   * - pixel stream inputs (``m_pix_tready``)
     - +88.6
     - -78.4
   * - vector stream inputs
     - +112.3
     - -54.7
   * - tile stream inputs
     - +115.0
     - -52.0
   * - tile stream outputs
     - +124.3
     - -42.7
   * - knot memory, other
     - +137.6
     - -29.4
   * - tile buffer, other
     - +137.6
     - -29.4
   * - vector stream outputs
     - +152.6
     - -14.4
   * - cfg_clk to clk
     - +227.7
     - +60.7
   * - tile SRAM write
     - +275.1
     - +108.1
   * - pixel stream outputs
     - +274.4
     - +107.4
   * - scan outputs (func)
     - +221.3
     - +137.8
   * - knot memory read
     - +325.2
     - +158.2

Thirteen classes fail with the delays of release 1.0, by up to 143 ps, or
15% of the path. Release 1.0 met 1,000 ps with RVT on 91% of its cells
(44,876 of 49,083 synthesized cells), so the gain of a faster Vt is open
on nearly every path. The port classes cannot buy time from the period:
an input with a 550 ps budget leaves 253 ps for the port buffer, the logic
and the setup of the first register, against about 305 ps in release 1.0.

Threshold voltage
~~~~~~~~~~~~~~~~~

The kit's Liberty at SS (0.63 V, 100 C), with an input slew of 20 ps and a
load of 2.88 fF, gives these delays, averaged over the rising and falling
output, and the leakage of each cell in all states.

.. list-table::
   :header-rows: 1

   * - cell
     - RVT
     - LVT
     - SLVT
   * - NAND2x1, input to output
     - 29.5 ps
     - 23.1 ps
     - 19.0 ps
   * - DFFHQNx1, clock to output
     - 95.1 ps
     - 70.9 ps
     - 56.6 ps
   * - NAND2x1, leakage
     - 1.0 nW
     - 7.2 nW
     - 46.3 nW
   * - DFFHQNx1, leakage
     - 3.1 nW
     - 21.5 nW
     - 137.4 nW

LVT gains 22% over RVT on the NAND2 and 25% on the flop, and SLVT gains
another 18% and 20% over LVT, at 6.4 times its leakage. LVT alone covers
the 15% that the logic classes need, so it is the grade's main library and
has no limit. Synthesis maps to RVT and LVT alone, with every SLVT cell on
its dont_use list, and chooses LVT where the clock needs it. SLVT comes in
only through the Vt swaps of timing repair in layout, on the paths that
still fail, which are expected to be the port inputs and the deepest
products of the resampler and the solver: a few thousand cells, or under
10% of the block. The project's own count (``make vt-share``) is read at
every stage of the trial. If a stage goes above 20%, the repairs after it
run without Vt swaps, so that the 28% limit is never reached by the last
stages, where the hold buffers come in.

RTL
~~~

The RTL of the grade is revision 3. A change is made only for a class that
the trial placement shows failing after the Vt plan above, as a patch on
revision 3 in ``g12/rtl/``, and the run record names the class that called
for it. Each change keeps the function: the locked bench of revision 3
passes at 833 ps, the workload still gives one sample per lane per cycle,
and the pass-through keeps its two register stages. A multicycle or false
path inside ``clk`` is added only with a proof or a bench assertion.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 1.0 reads 70.0 mW at the workload and a static drop of 2.456% on
VSS at SS (sign-off run 17). Switching power scales with the clock, and so
do the locked SRAM powers of the grade (3.6 mW for each tile SRAM and
4.8 mW for the knot memory), which gives 84 mW. The Vt plan adds leakage:
about 40,000 LVT cells at some 7 nW and 5,000 SLVT cells at some 46 nW at
SS come to about 0.5 mW, against well under 0.1 mW in RVT. The estimate is
84.5 mW, and a plain scaling of the drop gives 2.96%, with nothing left for
the SoC's share.

The drop of release 1.0 is not spread evenly. A run of the sign-off's power
and IR checks on the release 1.0 layout (``--only power,ir``, sign-off
1.6d, on this commit's parent) reads 15.5 mV at worst on VSS and 1.16 mV on
average. The worst nodes are rails of the bottom rows at x = 111 to 116 um,
4 um from the nearest VSS strap, and the SRAM supply pins (11.8 mV), which
reach M9 only where a strap crosses their M4 stripes. Both are fed by
stacks that stand 14.4 um apart on each net. The grade therefore gets a
second M9 strap of each net in every pitch, decided before the first
route: VSS at 3.6 and 8.4 um and VDD at 10.8 and 1.2 um into each 14.4 um
pitch from the west core edge. The straps of the 1.0 GHz block stay where
they are, every neighbour keeps 0.8 um of space, the widest gap between
stacks of one net falls from 14.4 to 9.6 um, each SRAM column gets twice
the stacks, and each rail has twice the M9 pins. The stacks take a few more
vertical tracks on M3 to M7, which the trial global route is read for.

As built, the grid generator kept only the first of the two strap
definitions, and the grade measured 2.61% with the grid of release 1.0,
which it keeps (run record of the grade, section Grid).

Hold
~~~~

SLVT and LVT cells shorten the short paths as much as the long ones, and
release 1.3 holds only +1.465 ps at FF. The router's extraction reads hold
up to 3.96 ps better than the sign-off's (``runs/spares.rst``, section
Timing as the sign-off reads it), so the hold repair after global routing
and in the repair round of the grade keeps 4 ps in hand, and the repair
round times the routed design on the sign-off's extraction, which OpenROAD
gives from the DEF. The clock tree stage keeps its 5 ps. The sign-off's
figure is then the thinner one by no more than the margin.

Floorplan
~~~~~~~~~

The grade keeps the outline, the macro places, the pin places, the slices
and the slice plan of release 1.0 with the grid above, and the spare islands of release
1.2 are added to its routed design as they were to that of release 1.1.
The stage scripts are those of release 1.0, run from a copy beside the
grade's settings (``g12/settings``), each of which adds its changes to the
base file. The classes that fail in the table above are logic inside the
units and paths from the ports to their first registers, which a change of
floorplan does not shorten, so none is planned before the trial. The trial
placement is read for the port classes in particular, since their registers
already stand at the pins.

Low-power derivative
--------------------

The derivative ``rsu_lp`` is revision 3 with clock gating in its RTL, laid
out afresh at 1.0 GHz on the die, pins and supply straps of release 1.3. Its
targets are those of the interface manual (section Low-power derivative):
at most 52.0 mW at the sustained workload, which is 25.7% below release
1.3, with every other target of the 1.0 GHz block. This section was
written before the first synthesis of the derivative, and the run record
of the derivative gives what came of it.

Power budget
~~~~~~~~~~~~

The sign-off's power check on the release 1.0 layout at 1.0 GHz reads
69.98 mW at the workload, and release 1.3 reads within 0.02 mW of it.
Sign-off runs the workload test on the final netlist and takes the activity
of every pin from it, clock pins included, so a gated clock counts in the
figure.

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - share
   * - SRAMs, locked per-instance power (3.0 mW a tile SRAM, 4.0 mW the
       knot memory)
     - 28.00
     - 40.0%
   * - SRAMs, clock pin energy of the views (1.345 pJ on every edge)
     - 24.30
     - 34.7%
   * - SRAMs, other internal, switching and leakage
     - 1.52
     - 2.2%
   * - registers (sequential)
     - 8.06
     - 11.5%
   * - combinational logic
     - 5.32
     - 7.6%
   * - clock tree
     - 2.78
     - 4.0%
   * - total
     - 69.98
     -

The leakage of 1.39 mW is inside these rows, and 1.16 mW of it is the
SRAMs'. The SRAM views charge 1.345 pJ on each of the two edges of every
clock cycle, whatever ``ce_in`` does, which is 2.70 mW in each of the nine
SRAMs. In the workload ``ce_in`` is high on 26 to 28% of cycles for each
tile SRAM and on 16% for the knot memory. The block has eight clock gates,
on the four resampler lanes, the vertical filter, the solver, binning and
the alignment slots, and nearly all of its 9,474 registers are clocked on
every edge.

By unit, the power of the named cells is taken from the instances' names,
and the clock buffers and logic with flat names are split among the units
that they feed (``make power-budget``, ``runs/excerpts/lp_budget.txt``).
Quiet registers are those whose outputs toggle less than once in 100 ns of
the workload, and their column gives what their clock pins and internal
power cost.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - SRAMs, mW
     - registers, mW
     - logic and clock buffers, mW
     - total, mW
     - quiet registers
   * - tile buffer
     - 1,350
     - 46.99
     - 1.10
     - 1.16
     - 49.25
     - 347, 0.32 mW
   * - knot memory
     - 538
     - 6.84
     - 0.50
     - 0.29
     - 7.63
     - 152, 0.15 mW
   * - resampler
     - 3,243
     -
     - 3.42
     - 3.77
     - 7.19
     - 1,351, 1.20 mW
   * - pass-through
     - 544
     -
     - 0.94
     - 1.50
     - 2.45
     - 0
   * - row interpolator
     - 827
     -
     - 0.74
     - 0.32
     - 1.07
     - 752, 0.68 mW
   * - binning
     - 1,200
     -
     - 0.58
     - 0.39
     - 0.97
     - 342, 0.17 mW
   * - solver
     - 1,156
     -
     - 0.35
     - 0.20
     - 0.55
     - 761, 0.22 mW
   * - smoother
     - 335
     -
     - 0.31
     - 0.14
     - 0.45
     - 334, 0.31 mW
   * - register file
     - 263
     -
     - 0.13
     - 0.07
     - 0.20
     - 261, 0.13 mW
   * - reset synchronizers and logic that reaches no unit
     - 4
     -
     - 0.00
     - 0.23
     - 0.24
     - 4, 0.00 mW

By how they load, the register bits of each unit fall into four classes
(``lp/scripts/load_profile.py`` on the workload test of revision 3, 59,502
cycles after the core reset, ``lp/load_profile.txt``). Registers that take their next value on every
edge are counted as loading every cycle, whatever that value is. Each cell
gives the bits and the mean share of cycles on which a bit of theirs takes
a new value.

.. list-table::
   :header-rows: 1

   * - unit
     - every cycle
     - on a valid
     - only at frame end
     - only at configuration
   * - tile buffer
     - 869, 20.5%
     - 483, 36.1%
     -
     -
   * - knot memory
     - 20, 12.3%
     - 519, 7.9%
     -
     -
   * - resampler
     - 1,777, 65.2%
     - 1,506, 31.5%
     -
     -
   * - pass-through
     - 544, 100%
     -
     -
     -
   * - row interpolator
     - 243, 1.5%
     - 604, 1.0%
     -
     -
   * - binning
     - 13, 2.6%
     - 1,245, 4.0%
     -
     -
   * - solver
     - 644, 6.3%
     - 2, 0.0%
     - 524, 2.2%
     -
   * - smoother
     - 217, 0.9%
     -
     - 148, 0.5%
     -
   * - register file
     - 1, 0.0%
     -
     -
     - 266, 0.1%
   * - reset synchronizers
     - 4, 0.0%
     -
     -
     -

The quiet registers cost 3.16 mW of the 8.06 mW of registers, and they are
what lever 2 can take. The pass-through loads on every cycle and has
nothing to gate.

Levers
~~~~~~

The savings below are estimates made before any change, from the figures
above.

.. list-table::
   :header-rows: 1

   * - lever
     - estimate
     - basis
   * - 1. a clock gate on each SRAM's clock, open on the cycles on which
       that SRAM reads or writes
     - 18.0 mW
     - 2.70 mW times the idle share, 72 to 74% for each tile SRAM and 84%
       for the knot memory
   * - 2. clock gates on register groups that hold their value through
       most of the workload
     - 2.5 to 3.5 mW
     - about 0.6 uW of clock pin power a register at 1 GHz, and the
       leaf buffers below each gate
   * - 3. data gating of multiplier and filter operands while a lane or
       the solver is idle
     - under 0.3 mW
     - the resampler lanes are busy on nearly every cycle of the
       workload, so only the solver's products idle
   * - 4. the clock tree: gates near their registers, fewer and smaller
       buffers
     - about 0.3 mW
     - the tree's 2.78 mW, of which the gated branches stop
   * - 5. Vt and sizing recovery on paths with slack
     - about 0.2 mW
     - 0.23 mW of logic leakage and the drive of cells on paths with slack

Levers 1 and 2 are taken first, and the estimate with both is 48 to 49 mW,
3 to 4 mW under the target. A gate costs about 2 uW at 1 GHz, so a group
pays for its gate from about five registers that stand idle most of the
time. Levers 3 to 5 are taken only as far as the trial shows them needed.

A real memory gates most of its clock power inside itself while ``ce_in``
is low, and the kit's SRAM view does not. Lever 1 saves 18.0 mW in the
sign-off's figure only because the view charges every edge, so on a real
memory most of it would be saved already. That is 83% of the planned
saving. The records therefore give the saving of each lever apart and say
how much of the total rests on that view.

Clock gating
~~~~~~~~~~~~

Every gate is the kit's latch-based gate ``ICGx1_ASAP7_75t_R`` behind
``rsu_clock_gate``, as in revision 3. Its reset input opens the gate while
the domain's synchronized reset is asserted, so registers behind a closed
gate still take their reset values. Its test enable is ``scan_en`` or
``scan_mode``, formed once at the top, so every gate is open in shift and
in capture, where ``scan_mode`` stays high, and the scan chains and capture
see an ungated clock.

The latch is transparent while the clock is low, so the enable has the
whole cycle up to the gate's setup before the rising edge. Each enable is
formed from the same signals as the loads that it serves, never from a
registered copy. The enable of an SRAM gate is that SRAM's ``ce``, which
already meets the SRAM's own setup, and the SRAM gate stands beside the
SRAM's clock pin, so the enable's path is that of ``ce_in`` plus the
difference of the two setups. The setup and hold checks of every gate's
enable are timed at SS and FF in every mode, and must be at or above 0 as
any other slack.

Each SRAM gate is placed and fixed beside its SRAM's clock pin before
global placement. The SRAM branches of the clock tree then drive the gates'
clock pins instead of the SRAMs', with the early arrival still measured at
the SRAM pin through the gate, so the SRAM inputs keep their hold without
rows of hold buffers. Each register gate is placed by the placer among its
registers and drives a tree of its own, as in release 1.0. The project's
own clock figures are read after the clock tree and on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0 after the clock tree
   * - spread of the ``clk`` register arrivals at SS (max less min)
     - 30 ps
     - 13.1 ps
   * - mean insertion delay of ``clk`` at SS
     - 300 ps
     - 246.4 ps
   * - lead of each SRAM clock pin on the ``clk`` mean at SS
     - 45 to 80 ps
     - 62.6 to 67.1 ps
   * - port registers against their clock's mean at SS
     - within 25 ps
     - -3.2 to +5.2 ps

RTL
~~~

Each change is a patch on revision 3 in its own file in ``lp/rtl/``, named
after the line of the power budget above that calls for it. The function
stays that of revision 3: the locked bench and the edge runs pass on the
patched RTL and on the final netlist, the workload gives at least one
sample per lane per cycle, the pass-through keeps its two register stages
and ``ID`` reads 0x52535503. A register keeps its own load condition of
revision 3, and only its clock changes to the gated one, so the data paths
do not change. A new bench run asserts that every cycle on which an SRAM's
``ce_in`` is high meets an open gate on that SRAM's clock, and that every
gated register group loads only on cycles on which its gate is open.

IR drop and power after the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With levers 1 and 2 the estimate is 48 to 49 mW. The 28.0 mW of locked
SRAM power stays, so the current falls by about 30%, most of it from the
SRAM pins. Release 1.0 reads a static drop of 2.456% on VSS at SS (sign-off
run 17), and the same grid at the lower current gives about 1.7%, within
the 3% limit with the grid of release 1.3 unchanged.

Floorplan
~~~~~~~~~

The derivative keeps the outline, the macro places, the pin places, the
power grid, the slices and the slice plan of release 1.0, and the spare
islands of release 1.2 are added to its routed design, as in the speed
grade. The nine SRAM gates are the only new fixed cells, each in the rows
beside its SRAM's clock pin. The stage scripts are those of release 1.0, run
from a copy beside the derivative's settings (``lp/settings``), and the
clock tree stage of the derivative differs only in taking the SRAM gates
onto the SRAM branches.
