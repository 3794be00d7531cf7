Ujiji-RSU design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan added cases C1 to C6.
Each row gives the failing case, its severity, the fix now in the interface
manual and the plan, and the testbench run or flow run that covers it. Bench
runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A finished job leaves the push toggle and the core's copy both at 1.
       A reset of one domain clears only one of them, and the core runs the
       stale queue slot again, or starts a job with reset geometry. A
       registered ready stays high after the reset asserts, and a beat is
       taken on the edge at which the logic resets.
     - serious
     - Both halves of every crossing and the job queue are cleared while
       either synchronized reset is active. Every ready is a register output
       gated by its own domain's synchronized reset.
     - ``core_reset``, ``cfg_reset``
   * - R2
     - A solve of sensor 0 ends between two stripes of one frame and
       overwrites the single correction field, so the second stripe uses
       another set and a seam shows.
     - serious
     - Each knot word holds a current and a next set. The select bit flips
       only as a frame-starting job begins, after the smoother's last write.
     - ``solves``
   * - R3
     - A second sensor's frame ends while the solver is busy, and its next
       vectors overwrite unsolved sums. A binning write-back after the solve
       restores stale smoother state.
     - serious
     - A pending flag per sensor, set at frame end and cleared by the
       smoother's last write, holds that sensor's vectors. Pending solves run
       in order.
     - ``solves``
   * - R4
     - Clock-gate enables reset to 0 on the first edge, so gated registers
       never see the reset and leave it unknown.
     - serious
     - ``rsu_clock_gate`` ORs the synchronized reset into the enable.
     - four-state run ``rsu_xcheck_tb``
   * - R5
     - A first frame with one vector leaves knots that were never written
       since reset, and with zero regularization every later pivot is 0.
     - serious
     - A clearing sweep after reset and zeroed sums after each solve give
       untouched knots zero sums. The model's pivot floor is matched by the
       RTL.
     - ``solves``
   * - R6
     - At four lanes with a word-aligned first column, column 15 of every
       window is lost, and the row takes 33 cycles.
     - serious
     - The alignment registers keep the last four columns of the previous
       read.
     - ``workload`` (word-aligned and phase-3 stripes measured)
   * - R7
     - At three or five lanes a row ends in mid-cycle and the idle lanes cost
       a cycle per row.
     - serious
     - Three or five lanes are taken only with row-boundary sharing in place.
     - size choice in runs/, workload run at the chosen ``LANES``
   * - R8
     - With every tile SRAM's pins facing east, three columns' nets cross
       one macro on M6 alone.
     - serious
     - Two pairs of columns face a central channel.
     - global route of the placed design, M6 over the tile buffer
   * - R9
     - The knot memory does not fit the north band, and its obstruction
       blocks pass-through bits planned on M4.
     - serious
     - The knot memory sits at the east end of the north band, and the
       pass-through runs on M6.
     - floorplan check in CI, global-route congestion of the north band
   * - R10
     - A ready that depends on the same cycle's valid has -30 ps on the
       vector stream and -130 ps on the tile stream.
     - serious
     - Every stream and AXI4-Lite channel enters through a register slice.
     - ``make port-paths`` on the final DEF finds no path from an input
       port to an output port in func; sign-off timing
   * - R11
     - Supply straps on a vertical layer below M8 take signal tracks.
     - minor
     - Power reaches the rails and SRAM stripes through via stacks from M9
       only.
     - floorplan check in CI, static IR drop
   * - C1
     - Chroma rows take the correction of the luma row with the same index,
       and at luma scale, so colour separates from luma.
     - serious
     - A job carries its plane. Chroma row ``y`` takes the knots at luma row
       ``2y`` and halves both offsets, rounding half up.
     - ``sensors``, ``workload``
   * - C2
     - With no new solve between two frame starts, the select bit flips back
       to the older set, or the job waits for a solve that never comes.
     - serious
     - A set-complete flag per sensor. A frame start flips only if it is set,
       and never waits.
     - ``solves``
   * - C3
     - An asynchronously asserted reset drops a ready too late for the
       sender, and clears half of a crossing whose other half still runs.
     - serious
     - Both edges of each reset pass through the two-stage synchronizer, and
       the minimum reset pulse is two ``cfg_clk`` periods.
     - ``core_reset``, ``cfg_reset``
   * - C4
     - A stripe that runs through a register reset ends after software has
       queued a new job, and its end is counted for the new job.
     - serious
     - A job latches its geometry at its start, and a register reset marks it
       cancelled, so its end is not counted.
     - ``cfg_reset``
   * - C5
     - With only the core reset asserted, AXI4-Lite accepts a job into a
       queue that is held empty.
     - serious
     - The AXI4-Lite readies stay low while either synchronized reset is
       active, the core reset as the register file sees it one ``cfg_clk``
       edge later. A request taken on that edge waits in its slice until both
       resets end, and writes are committed only outside both resets.
     - ``core_reset``, ``registers``
   * - C6
     - A toggle pair cleared on two clocks differs for one core cycle and
       starts a job from an empty queue.
     - serious
     - Event outputs of the pop toggle pair are masked while either reset
       is active. The done pair is cleared and masked by the register reset
       alone, and the core reset changes neither of its halves.
     - ``cfg_reset``, port-rule run ``done_reset``
