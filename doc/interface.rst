Ujiji-RSU interface
===================

This manual gives what is seen at the ports and registers of ``rsu``. The
testbench checks the block against it, and the reference model in ``model/``
computes every figure that it defines. Arithmetic is on integers. ``>>`` is
an arithmetic shift to the right (rounding toward minus infinity), ``sat(x,
lo, hi)`` limits ``x`` to the closed range, and ``min`` and ``max`` are the
usual ones.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - register clock, 500 MHz, divided from ``clk`` outside the block; every
       rising edge of ``cfg_clk`` coincides with a rising edge of ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to both clocks
   * - ``cfg_rst_n``
     - in
     - register reset, active low, asynchronous to both clocks

Each reset passes through a two-stage synchronizer on its own clock, for
assertion and for release alike, so every reset change inside the block is
launched by a clock edge. A reset pulse must last at least two ``cfg_clk``
periods, and the clocks must run while it is asserted. The synchronized reset
of a domain is active from the second rising edge of its clock after the
port falls until the second rising edge after the port rises.

The effect of each reset alone is given in `Resets`_.

Ports
-----

All stream and register ports are sampled on the rising edge of their clock.
Every ready and valid output is a register output, and no combinational path
runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``s_tile_tvalid``
     - 1
     - in
     - ``clk``
     - source tile beat valid
   * - ``s_tile_tready``
     - 1
     - out
     - ``clk``
     - source tile beat accepted
   * - ``s_tile_tdata``
     - 64
     - in
     - ``clk``
     - eight source samples
   * - ``s_tile_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a source row
   * - ``s_mv_tvalid``
     - 1
     - in
     - ``clk``
     - motion vector valid
   * - ``s_mv_tready``
     - 1
     - out
     - ``clk``
     - motion vector accepted
   * - ``s_mv_tdata``
     - 64
     - in
     - ``clk``
     - motion vector
   * - ``s_mv_tlast``
     - 1
     - in
     - ``clk``
     - last vector of a frame of the vector's sensor
   * - ``m_pix_tvalid``
     - 1
     - out
     - ``clk``
     - output beat valid
   * - ``m_pix_tready``
     - 1
     - in
     - ``clk``
     - output beat accepted
   * - ``m_pix_tdata``
     - 64
     - out
     - ``clk``
     - eight output samples
   * - ``m_pix_tlast``
     - 1
     - out
     - ``clk``
     - last beat of an output row
   * - ``pass_in``
     - 272
     - in
     - ``clk``
     - pass-through data from the image pipeline
   * - ``pass_out``
     - 272
     - out
     - ``clk``
     - pass-through data to the encoder
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - write address handshake
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``cfg_clk``
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - write data handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - 32, 4
     - in
     - ``cfg_clk``
     - write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1, 1
     - out, in
     - ``cfg_clk``
     - write response handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``cfg_clk``
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - read address handshake
   * - ``s_axil_araddr``
     - 12
     - in
     - ``cfg_clk``
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1, 1
     - out, in
     - ``cfg_clk``
     - read data handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - 32, 2
     - out
     - ``cfg_clk``
     - read data and response
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - 1
     - in
     - 
     - test mode, 0 in functional operation; 1 makes the reset ports drive
       the synchronized resets directly
   * - ``scan_in``
     - 16
     - in
     - 
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - 
     - scan chain outputs, 0 until the chains are stitched

Streams follow AXI4-Stream: a beat is transferred on a rising edge at which
both ``tvalid`` and ``tready`` are 1. A sender must keep ``tvalid`` and its
data until the beat is taken. The block keeps ``m_pix_tvalid`` and its data
likewise, except across a core reset.

Pass-through
------------

``pass_out`` equals ``pass_in`` delayed by exactly two rising edges of
``clk``. The two register stages have no reset and no enable, so data keeps
passing while either reset is asserted.

Motion vectors
--------------

Each beat of the vector stream carries one 16x16 block motion vector from the
encoder.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:0
     - ``dx``
     - horizontal displacement, signed, in quarter luma samples
   * - 31:16
     - ``dy``
     - vertical displacement, signed, in quarter luma rows
   * - 39:32
     - ``weight``
     - confidence, unsigned; 0 adds nothing
   * - 51:40
     - ``row``
     - luma row of the block centre, unsigned
   * - 53:52
     - ``sensor``
     - sensor 0 to 3
   * - 63:54
     - reserved
     - must be 0; a beat with any of these bits set is binned as usual and
       sets ``STATUS.mv_reserved``

``dx`` and ``dy`` give how far the block's content moved since the
reference frame, positive to the right and down, the negative of a motion
vector that points from the block to its reference.

``s_mv_tlast`` marks the last vector of a frame of the beat's sensor. That
beat is binned first, and the frame end then starts the sensor's solve (see
`Knot solve`_). From the beat with ``tlast`` until the smoother has written
the sensor's 16 knots, every vector of that sensor waits in the stream:
vectors are taken in order, so a waiting vector at the head also holds the
vectors of other sensors behind it. Vectors of other sensors that reach the
head first are taken as usual. The wait lasts at most 1,500 cycles after the
``tlast`` beat when no other solve is pending, and 1,500 cycles more for
each solve that runs before it.

Vectors of one frame may arrive in any row order. Each vector is binned with
the ``knot_scale`` of its sensor as the register holds it when the vector
is taken.

Binning
~~~~~~~

The 16 knots of a sensor split the frame's rows evenly. For a vector of
sensor ``s``, with ``scale`` the sensor's ``GEOM.knot_scale``:

.. code-block:: text

   dxc = sat(dx, -2048, 2047)
   dyc = sat(dy, -2048, 2047)
   u   = min((row * scale) >> 8, 3840)
   k   = min(u >> 8, 14)
   t   = u - 256 * k                          (0 to 256)
   a   = weight * (256 - t)
   b   = weight * t
   D[k]   += (a * (256 - t)) >> 12
   O[k]   += (a * t) >> 12
   D[k+1] += (b * t) >> 12
   BX[k]  += (a * dxc) >> 12
   BX[k+1] += (b * dxc) >> 12
   BY[k]  += (a * dyc) >> 12
   BY[k+1] += (b * dyc) >> 12

``D`` and ``O`` are unsigned 24-bit sums and ``BX`` and ``BY`` signed 28-bit
sums. Each addition saturates at the range of its sum, in the order in which
the vectors are taken. Every sum of a sensor is 0 at the first vector after
a core reset and after each of the sensor's solves.

Knot solve
~~~~~~~~~~

Solves of pending sensors run one at a time. When a solve ends, the next
starts with the first pending sensor after the one just solved, in the order
0, 1, 2, 3, 0. With no other solve pending, a solve starts within 100
cycles of the ``clk`` edge that takes the frame's ``tlast`` beat. ``lambda``
and ``keep`` are taken from the registers on the edge at which the solve
starts, so a ``LAMBDA`` or ``SMOOTH`` write taken on an earlier
``cfg_clk`` edge applies to it. The solve finds the knot displacements
``d`` of the regularised least-squares fit, by the Thomas recurrence:

.. code-block:: text

   Dp[k] = D[k] + lambda * (1 if k is 0 or 15 else 2)       k = 0..15
   Ob[k] = O[k] - lambda                                    k = 0..14
   FLOOR = 64

   m    = sat(Dp[0], FLOOR, 2^25 - 1)
   r[0] = floor(2^32 / m)
   g[0] = (BX[0], BY[0])
   for k = 1..15:
       f    = sat((Ob[k-1] * r[k-1]) >> 16, -2^24, 2^24 - 1)
       m    = sat(Dp[k] - ((f * Ob[k-1]) >> 16), FLOOR, 2^25 - 1)
       r[k] = floor(2^32 / m)
       g[k] = sat(B[k] - ((f * g[k-1]) >> 16), -2^29, 2^29 - 1)   for each axis

   d[15] = sat((g[15] * r[15]) >> 18, -2^15, 2^15 - 1)             for each axis
   for k = 14..0:
       d[k] = sat(((g[k] - ((Ob[k] * d[k+1]) >> 14)) * r[k]) >> 18, -2^15, 2^15 - 1)

``d`` is in 1/256 luma samples (``x``) or rows (``y``). The floor keeps the
solve defined for a frame with one vector, with all weights 0 or with
``lambda`` 0: its knots then get ``d`` near 0.

Smoother
~~~~~~~~

Each knot ``k`` of each sensor keeps a state ``e`` for each axis, 0 after a
core reset. As the solve produces ``d[k]``:

.. code-block:: text

   e = sat(((e + d[k]) * keep) >> 8, -4096, 4096)
   c = (e + 4) >> 3

``e`` is in 1/256 samples and ``c``, the knot's correction, in 1/32 samples,
so corrections lie within 16 samples and 16 rows. A steady pan of ``d`` a
frame holds ``e`` at ``keep * d / (256 - keep)``, while jitter stays in it.

Correction sets
~~~~~~~~~~~~~~~

Every knot holds two correction sets, and a select bit per sensor names the
current one. Both sets are 0 and every select bit is 0 after a core reset. The
smoother writes each knot's ``c`` into the other set, and keeps the current
set unchanged. A set-complete flag per sensor is cleared when the smoother
starts on the sensor and set when it has written knot 0.

A job with ``frame_start`` set flips the sensor's select bit when it starts,
and clears the flag, if the flag is set. If it is clear, the select bit stays,
and the job uses the current set without waiting. A job that starts while the
smoother writes the sensor's knots therefore uses the older set. Every stripe
of one frame thus uses one set, whatever solves end meanwhile.

Stripe jobs
-----------

A job processes one plane of one 128-sample stripe of a sensor's frame. The
source tile of a stripe is 192 samples wide: tile column ``j`` is plane
column ``x0 - 32 + j`` for a stripe whose first output column is ``x0``. The
sender supplies columns outside the plane as copies of the edge column.

Jobs run one at a time, in the order written. A job starts when the previous
job has sent its last output beat, the knot memory has been cleared after a
core reset, and the job is at the head of the queue. It takes ``height`` and
``knot_scale`` of its sensor from the registers when it starts, and copies the
16 corrections of the sensor's current set. With the tile stream offered, a
job that starts at once takes its first tile beat within 32 cycles of the
``cfg_clk`` edge at which the slave takes its ``JOB`` write.

The plane height ``Hp`` is ``height`` for luma (plane 0) and ``height >> 1``
for chroma (planes 1 and 2). Output row ``y``, from 0 to ``Hp - 1``, takes
its corrections at luma row ``L``, which is ``y`` for luma and ``2 * y`` for
chroma:

.. code-block:: text

   u  = min((L * knot_scale) >> 8, 3840)
   k  = min(u >> 8, 14)
   t  = u - 256 * k
   cx = (C[k].x * (256 - t) + C[k+1].x * t + 128) >> 8
   cy = (C[k].y * (256 - t) + C[k+1].y * t + 128) >> 8
   chroma only:  cx = (cx + 1) >> 1,  cy = (cy + 1) >> 1
   ix = cx >> 5,  px = cx - 32 * ix
   iy = cy >> 5,  py = cy - 32 * iy

``ix`` and ``iy`` lie from -16 to 16, and the phases ``px`` and ``py`` from 0
to 31.

Tile stream
~~~~~~~~~~~

A job takes ``Hp`` source rows of 24 beats each, rows in order from 0.
Sample ``i`` of a beat is in bits ``8i+7:8i``, and beat ``n`` of a row holds
tile columns ``8n`` to ``8n+7``. ``s_tile_tlast`` must be 1 on beat 23 of
every row and 0 on the others. A row always ends at beat 23, and a beat whose
``tlast`` differs from this, on beat 23 or on any other, sets
``STATUS.tile_framing`` and changes nothing else.

The block takes tile beats only while a job runs and rows of it remain.
Source row ``r`` is taken only once the resampler has finished every output
row that reads row ``r - 64``. No output row reads a source row that has not
arrived.

Resampling
~~~~~~~~~~

Output sample ``x`` (0 to 127) of row ``y`` is computed in two passes with
Catmull-Rom coefficients. For a phase ``p`` from 0 to 31:

.. code-block:: text

   N[-1] = -p^3 + 64 p^2 - 1024 p
   N[1]  = -3 p^3 + 128 p^2 + 1024 p
   N[2]  = p^3 - 32 p^2
   w[j]  = floor((N[j] + 256) / 512)      for j = -1, 1, 2
   w[0]  = 128 - w[-1] - w[1] - w[2]

Each coefficient fits 9 bits signed, and each set sums to 128. With ``S[r][j]``
the sample of source row ``r`` at tile column ``j``, and ``clampr(r) =
sat(r, 0, Hp - 1)``:

.. code-block:: text

   V(j) = (sum over i = -1..2 of w_py[i] * S[clampr(y + iy + i)][j] + 16) >> 5
   P(x) = sat((sum over j = -1..2 of w_px[j] * V(x + 32 + ix + j) + 256) >> 9, 0, 255)

``V`` rounds half up to 12 bits signed, and ``P`` rounds half up and clips to
8 bits. The vertical taps read tile columns ``15`` to ``177`` at most.

Pixel stream
~~~~~~~~~~~~

Each output row is 16 beats. Sample ``i`` of a beat is in bits ``8i+7:8i``,
beat ``n`` holds output samples ``8n`` to ``8n+7``, and ``m_pix_tlast`` is 1 on
beat 15. Rows leave in order. A job is done when its last beat is taken.

With ``m_pix_tready`` held at 1 and tile rows arriving ahead of need, the
block sends one row every ``128 / LANES`` cycles in the steady state of a
stripe, that is one beat every two cycles at four lanes.

Registers
---------

Registers are 32 bits wide, on the AXI4-Lite port in the ``cfg_clk`` domain.
Addresses are byte addresses. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x52535501
     - block identifier and version
   * - 0x004
     - ``SMOOTH``
     - read, write
     - 0x000000C0
     - 7:0 ``keep``, the smoother's retained share in 1/256
   * - 0x008
     - ``LAMBDA``
     - read, write
     - 0x00000100
     - 15:0 ``lambda``, the regularization weight
   * - 0x010, 0x014, 0x018, 0x01C
     - ``GEOM0`` to ``GEOM3``
     - read, write
     - 0x038F0438
     - 11:0 ``height``, luma rows of the sensor's frame; 31:16
       ``knot_scale``, knots per luma row in 1/65536
   * - 0x020
     - ``JOB``
     - write
     - 
     - 1:0 ``sensor``; 3:2 ``plane`` (0 luma, 1 U, 2 V); 4 ``frame_start``;
       reads as 0
   * - 0x024
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - see below

``height`` must be even and from 18 to 4094. Software sets ``knot_scale`` to
``floor(15 * 65536 / (height - 1))``, so that knot 15 falls on the last row.
Plane 3 is taken as plane 2.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bits
     - name
     - description
   * - 1:0
     - ``queued``
     - jobs waiting in the queue, 0 to 2
   * - 2
     - ``busy``
     - a job runs
   * - 7:4
     - ``pending``
     - a sensor's solve is pending or running
   * - 11:8
     - ``complete``
     - a sensor's set-complete flag
   * - 15:12
     - ``select``
     - a sensor's select bit
   * - 23:16
     - ``done``
     - jobs done since the register reset, modulo 256
   * - 24
     - ``overflow``
     - sticky: a job was written while two were queued
   * - 25
     - ``tile_framing``
     - sticky: ``s_tile_tlast`` out of place
   * - 26
     - ``mv_reserved``
     - sticky: a vector had a reserved bit set

Writing 1 to bits 24, 25 or 26 clears them. ``overflow`` and ``done`` are
registers of the ``cfg_clk`` domain, and ``tile_framing`` and
``mv_reserved`` of the core domain, so each reset clears only its own. A
job that ends cancelled (see `Resets`_) does not count in ``done``.

Register accesses
~~~~~~~~~~~~~~~~~

The slave takes a write when it holds both its address and data, and one
read at a time. Each channel passes through a register slice, so a write
address and its data may arrive in any order and in any cycles.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to a read-write register
     - the bytes whose ``wstrb`` bit is 1 are written; response OKAY
   * - a write to ``JOB`` with ``wstrb[0]`` 1 and fewer than two jobs queued
     - the job is queued; response OKAY
   * - a write to ``JOB`` with ``wstrb[0]`` 1, two jobs queued and none
       leaving on that edge
     - the job is dropped, ``STATUS.overflow`` is set; response SLVERR
   * - a write to ``JOB`` with ``wstrb[0]`` 0
     - nothing is queued; response OKAY
   * - a write to ``STATUS``
     - clears the sticky bits written as 1; response OKAY
   * - a write to ``ID``, to an address not listed or to an address whose
       bits 1:0 are not 0
     - nothing changes; response SLVERR
   * - a read of an address not listed, or whose bits 1:0 are not 0
     - data 0; response SLVERR
   * - a read and a write of one register taking effect on the same edge
     - the read returns the value from before the write
   * - a job written on the ``cfg_clk`` edge at which the head leaves the
       queue for a starting job
     - the job is queued, also when two jobs were queued before that edge,
       because the queue holds at most two after the edge; response OKAY

Responses of writes return in the order of the writes, and reads likewise.

Knot memory
~~~~~~~~~~~

The knot memory holds one word for each knot of each sensor. One unit at a
time owns a sensor's words: binning while it collects the frame, then the
solver, then the smoother, while row interpolation only reads the current
set. Requests that meet in one cycle are served in a fixed order: smoother,
solver, row interpolation, binning. Because ownership never overlaps, the
order changes timing and never contents.

Tile buffer
~~~~~~~~~~~

A window read and a pair write that meet on one SRAM in one cycle are
served read first. The pair waits in a buffer of two pairs, and the tile
stream is held only when that buffer is full. Neither order changes a sample.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` asserted alone
     - Every register of the core domain returns to its reset value: the
       running job stops without a done count, the output stream drops
       ``m_pix_tvalid``, binning sums, pending solves, smoother states,
       select bits and set-complete flags are cleared, and the job queue
       empties. The register file keeps its settings and ``done`` count.
       ``s_tile_tready`` and ``s_mv_tready`` are 0 while the synchronized
       core reset is active. The AXI4-Lite ready outputs are 0 from the first
       ``cfg_clk`` edge at which the register file sees the synchronized core
       reset until the first ``cfg_clk`` edge after it ends. A request taken
       on the edge at which they fall waits in its slice until both resets
       have ended, so no write is lost or answered without effect.
   * - ``rst_n`` released
     - The knot memory is cleared on the 64 ``clk`` edges after the edge at
       which the synchronized core reset ends, and ``s_mv_tready`` rises on
       the 65th. No job starts before that edge. The slave takes a request
       held on the port on the second ``cfg_clk`` edge after the core reset
       ends, unless the register reset is active. A write taken before the
       reset and held in the register slice takes effect once both resets
       have ended.
   * - ``cfg_rst_n`` asserted alone
     - Every register of the ``cfg_clk`` domain returns to its reset value,
       the job queue empties, and the AXI4-Lite ready and valid outputs are
       0 while the synchronized register reset is active. A running job goes
       on, consumes its tile rows and sends its rows with the settings that
       it took at its start, but its end is not counted. Solves go on.
   * - ``cfg_rst_n`` released
     - The slave takes a request held on the port on the first ``cfg_clk``
       edge after the synchronized register reset ends, unless the core
       reset is active.
   * - either reset
     - The pass-through keeps passing data.

A job in the queue is never started twice, and no reset starts or ends a job.

Speed grade 1.2 GHz
-------------------

The speed grade is the block of revision 3 (``ID`` 0x52535503) laid out for
a faster core clock. Ports, registers, function and footprint are those of
revision 3, and only the clocks and the timing views differ.

.. list-table::
   :header-rows: 1

   * - item
     - speed grade
   * - ``clk``
     - 1.2 GHz (833 ps)
   * - ``cfg_clk``
     - 600 MHz (1,666 ps), divided from ``clk`` at the SoC clock controller,
       with every rising edge on a rising edge of ``clk``
   * - scan shift and capture
     - 200 MHz (5 ns)
   * - clock uncertainty
     - 30 ps for setup, 10 ps for hold
   * - timing
     - setup at SS (0.63 V, 100 C), hold at SS and FF, in func, shift and
       capture, with the on-chip variation derates of the 1.0 GHz block
   * - throughput
     - at least one sample per lane per cycle on the workload at 833 ps

The port budgets are the neighbours' own delays, so they stay in ps as at
1.0 GHz: tile stream 550 ps, vectors 500 ps, pixels 450 ps, pass-through
400 ps in and 400 ps out, AXI4-Lite 1,000 ps each way and scan 2,500 ps.
The pass-through keeps exactly two register stages.

The die is 211.788 by 144.18 um, with every pin at the place, on the layer
and in the order of the 1.0 GHz block. Signals use M1 to M7 and supplies M8
and M9. The block keeps ``LANES`` at 4 and its nine SRAMs. SLVT cells make
up at most 28% of the cells and LVT has no limit. The static IR drop stays
within 3% on each rail at SS, at the power of the workload at 1.2 GHz with
3.6 mW in each tile SRAM and 4.8 mW in the knot memory. The tape-out
database of the grade has 16 scan chains, a capture mode, and islands of
spare cells with every register within 20 um of one.

Low-power derivative
--------------------

The low-power derivative ``rsu_lp`` is the block of revision 3 (``ID``
0x52535503) with clock gating on its SRAMs and on register groups that
hold their value through most of the workload, laid out afresh at 1.0 GHz
on the footprint of release 1.3. Ports, registers and function are those
of revision 3 cycle for cycle at every port, so the SoC floorplan takes any
of the three blocks unchanged, and only the timing views differ.

.. list-table::
   :header-rows: 1

   * - item
     - low-power derivative
   * - power
     - at most 52.0 mW at the sustained workload of the revision-3 bench at
       1.0 GHz, with 3.0 mW added for each tile SRAM and 4.0 mW for the
       knot memory; release 1.3 reads 70.0 mW
   * - ``clk``, ``cfg_clk``, scan
     - as the 1.0 GHz block: 1.0 ns, 2.0 ns with every rising edge on a
       rising edge of ``clk``, and 5 ns in shift and capture
   * - clock uncertainty
     - 30 ps for setup, 10 ps for hold
   * - timing
     - setup at SS (0.63 V, 100 C), hold at SS and FF, in func, shift and
       capture, with the port budgets and on-chip variation derates of the
       1.0 GHz block; the setup and hold checks of every clock gate's
       enable count as any other
   * - throughput
     - at least one sample per lane per cycle on the workload
   * - threshold voltage
     - SLVT on at most 28% of the cells; leakage is stated with every run
   * - static IR drop
     - within 3% on each rail at SS, at the power of the workload

The die, every pin and the M9 supply straps are those of release 1.3, and
signals use M1 to M7. The pass-through keeps exactly two register stages.
The tape-out database has 16 scan chains with every bit shifted, a capture
mode in which every clock gate is held open through its test enable, as in
shift, and the spare islands of release 1.2.
