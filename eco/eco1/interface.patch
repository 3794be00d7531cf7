--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -8,6 +8,28 @@
 lo, hi)`` limits ``x`` to the closed range, and ``min`` and ``max`` are the
 usual ones.
 
+Revisions
+---------
+
+The manual covers both revisions of the block. ``ID`` tells them apart, and
+what is not marked as revision 2 holds for both.
+
+.. list-table::
+   :header-rows: 1
+
+   * - revision
+     - release
+     - ``ID``
+     - change
+   * - 1
+     - 1.0
+     - 0x52535501
+     - first release
+   * - 2
+     - 1.1
+     - 0x52535502
+     - ``STATUS.clamped`` in bits 30:27
+
 Clocks and resets
 -----------------
 
@@ -337,6 +359,11 @@
 so corrections lie within 16 samples and 16 rows. A steady pan of ``d`` a
 frame holds ``e`` at ``keep * d / (256 - keep)``, while jitter stays in it.
 
+The limit clamps a knot when ``((e + d[k]) * keep) >> 8`` lies outside -4096
+to 4096 on either axis, that is whenever ``sat`` changes the value. A value
+of exactly -4096 or 4096 is not a clamp. In revision 2 a clamp sets the
+sensor's bit of ``STATUS.clamped``.
+
 Correction sets
 ~~~~~~~~~~~~~~~
 
@@ -456,8 +483,8 @@
    * - 0x000
      - ``ID``
      - read
-     - 0x52535501
-     - block identifier and version
+     - 0x52535502 (revision 2), 0x52535501 (revision 1)
+     - block identifier and revision
    * - 0x004
      - ``SMOOTH``
      - read, write
@@ -523,11 +550,92 @@
    * - 26
      - ``mv_reserved``
      - sticky: a vector had a reserved bit set
+   * - 30:27
+     - ``clamped``
+     - sticky: the smoother clamped a knot of the sensor (see `Smoother`_),
+       bit 27 for sensor 0 (revision 2, read as 0 in revision 1)
+
+Writing 1 to a sticky bit clears it. The write must have ``wstrb[3]`` at 1,
+because every sticky bit lies in byte 3, and bits written as 0 keep their
+value. ``overflow`` and ``done`` are registers of the ``cfg_clk`` domain,
+and ``tile_framing``, ``mv_reserved`` and ``clamped`` of the core domain,
+so each reset clears only its own. A job that ends cancelled (see
+`Resets`_) does not count in ``done``.
+
+A write to ``STATUS`` clears ``overflow`` on the ``cfg_clk`` edge at which
+the slave takes it, the write edge. For the bits of the core domain the
+clear is held in a ``cfg_clk`` register for one ``cfg_clk`` period, and the
+core domain sees it on the next two ``clk`` edges, the edges of the clear.
+The second of them is the next ``cfg_clk`` edge. A read taken on the write
+edge returns the bits from before the write.
+
+A ``clamped`` bit is set on the ``clk`` edge at which the smoother limits
+``e``, before it writes the knot, and set again on each of the next two
+``clk`` edges. A read taken on a later ``cfg_clk`` edge shows the clamp, and
+a read taken on that same edge does not. Every clamp of a solve is
+therefore visible once the set-complete flag that the solve sets reads 1.
+The two later sets cover both edges of a clear written on the clamp's
+edge, so a write clears only the clamps made before its write edge. An
+event of the core domain and a clear of its bit meet as follows.
+
+.. list-table::
+   :header-rows: 1
+
+   * - event on
+     - ``clamped``
+     - ``tile_framing``, ``mv_reserved``
+   * - a ``clk`` edge at or before the previous ``cfg_clk`` edge
+     - Cleared on the first edge of the clear. A read taken on the write
+       edge shows the event.
+     - The same.
+   * - the ``clk`` edge just before the write edge
+     - Cleared on the second edge of the clear. Reads taken on the write
+       edge and on the second edge show the event.
+     - Cleared on the first edge of the clear. A read taken on the write
+       edge shows the event.
+   * - the write edge
+     - Stays set.
+     - Cleared on the first edge of the clear, so no read shows the event.
+   * - the first edge of the clear
+     - Stays set.
+     - Cleared on the second edge, so only a read taken on that edge shows
+       the event.
+   * - the second edge of the clear
+     - Stays set.
+     - Stays set.
+
+A clamp can be made only while its sensor's ``pending`` bit is 1, so a
+clear taken while that bit is 0 cannot meet a clamp of the sensor.
+
+.. list-table::
+   :header-rows: 1
 
-Writing 1 to bits 24, 25 or 26 clears them. ``overflow`` and ``done`` are
-registers of the ``cfg_clk`` domain, and ``tile_framing`` and
-``mv_reserved`` of the core domain, so each reset clears only its own. A
-job that ends cancelled (see `Resets`_) does not count in ``done``.
+   * - case
+     - outcome
+   * - a write of 1 to some ``clamped`` bits while others are set
+     - Only the bits written as 1 are cleared.
+   * - clamps on both axes of one knot, or in several knots of one solve
+     - The sensor's bit is set once.
+   * - ``rst_n`` asserted
+     - Every ``clamped`` bit is cleared while the synchronized core reset is
+       active. A read taken on the first edge at which the slave takes
+       requests again returns them as 0, because no solve can run before
+       the knot memory has been cleared.
+   * - ``cfg_rst_n`` asserted alone
+     - The ``clamped`` bits keep their value, and the solves that go on
+       during the reset can set them. A read taken on the first edge at
+       which the slave takes requests again returns them with those clamps.
+   * - ``cfg_rst_n`` asserted after the slave has taken a clear
+     - The clear completes, because the register reset cannot shorten its
+       ``cfg_clk`` period. Its write response is lost if it has not been
+       accepted before the reset acts.
+   * - ``cfg_rst_n`` asserted while a clear waits in a register slice
+     - The write is dropped without a response, as every request in the
+       slices is, and the bits keep their value. Software must write the
+       clear again after the reset.
+   * - a clear waiting in a register slice while ``rst_n`` is asserted
+     - It takes effect once both resets have ended and finds every
+       ``clamped`` bit 0.
 
 Register accesses
 ~~~~~~~~~~~~~~~~~
