diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -11,8 +11,9 @@
 Revisions
 ---------
 
-The manual covers both revisions of the block. ``ID`` tells them apart, and
-what is not marked as revision 2 holds for both.
+The manual covers three revisions of the block. ``ID`` tells them apart.
+What is marked as revision 2 holds for revisions 2 and 3, and what is not
+marked holds for all three.
 
 .. list-table::
    :header-rows: 1
@@ -26,9 +27,18 @@
      - 0x52535501
      - first release
    * - 2
-     - 1.1
+     - 1.1, 1.2
      - 0x52535502
      - ``STATUS.clamped`` in bits 30:27
+   * - 3
+     - 1.3, 2.0 to 2.2
+     - 0x52535503
+     - a clear meets ``tile_framing`` and ``mv_reserved`` events as it meets
+       clamps
+
+Releases of revision 3 before 2.2 lack three of its rules: ``m_pix_tvalid``
+and the ``done`` count at a core reset (see `Resets`_), and the single count
+of each job in ``STATUS``.
 
 Clocks and resets
 -----------------
@@ -483,7 +493,7 @@
    * - 0x000
      - ``ID``
      - read
-     - 0x52535502 (revision 2), 0x52535501 (revision 1)
+     - 0x52535503 (revision 3), 0x52535502 (revision 2), 0x52535501 (revision 1)
      - block identifier and revision
    * - 0x004
      - ``SMOOTH``
@@ -562,6 +572,16 @@
 so each reset clears only its own. A job that ends cancelled (see
 `Resets`_) does not count in ``done``.
 
+In revision 3 a read counts each job exactly once, as waiting (``queued``),
+running (``busy``) or done (``done``). A job that has started in the core
+but not yet left the queue of the register file is shown as running only,
+and a job that has ended in the core but not yet been counted is shown in
+``done`` already. A read taken on the first ``cfg_clk`` edge after the slave
+takes the ``JOB`` write of a job that starts at once, or on the second
+``cfg_clk`` edge after the last beat of the job before it, shows the job as
+busy and not queued. A read taken on the second ``cfg_clk`` edge after a
+job's last beat counts it in ``done``.
+
 A write to ``STATUS`` clears ``overflow`` on the ``cfg_clk`` edge at which
 the slave takes it, the write edge. For the bits of the core domain the
 clear is held in a ``cfg_clk`` register for one ``cfg_clk`` period, and the
@@ -575,15 +595,24 @@
 a read taken on that same edge does not. Every clamp of a solve is
 therefore visible once the set-complete flag that the solve sets reads 1.
 The two later sets cover both edges of a clear written on the clamp's
-edge, so a write clears only the clamps made before its write edge. An
-event of the core domain and a clear of its bit meet as follows.
+edge, so a write clears only the clamps made before its write edge.
+
+The event of ``tile_framing`` is the ``clk`` edge after the one that takes a
+beat with ``s_tile_tlast`` out of place, and that of ``mv_reserved`` the
+edge that takes the vector. Each bit is set on the edge of its event. In
+revision 3 a clear has no effect on either bit on the two ``clk`` edges
+after an event of that bit, so both bits meet a clear as ``clamped`` does: a
+write clears only the events made before its write edge, and a read taken on
+a ``cfg_clk`` edge after an event shows it. An event of the core domain and
+a clear of its bit meet as follows, the last column for revisions 1 and 2
+alone.
 
 .. list-table::
    :header-rows: 1
 
    * - event on
-     - ``clamped``
-     - ``tile_framing``, ``mv_reserved``
+     - ``clamped``, and in revision 3 ``tile_framing`` and ``mv_reserved``
+     - ``tile_framing``, ``mv_reserved`` in revisions 1 and 2
    * - a ``clk`` edge at or before the previous ``cfg_clk`` edge
      - Cleared on the first edge of the clear. A read taken on the write
        edge shows the event.
@@ -607,6 +636,16 @@
 A clamp can be made only while its sensor's ``pending`` bit is 1, so a
 clear taken while that bit is 0 cannot meet a clamp of the sensor.
 
+The synchronized core reset clears the three kinds on every ``clk`` edge at
+which it is active. No event can fall on such an edge, because the core
+domain takes no tile beat and no vector and runs no solve while the reset
+is active, except that of a tile beat taken on the edge at which the reset
+becomes active: its event falls on the first edge of the reset, which
+clears it. An input offered on the edge at which the reset ends is taken on
+a later edge, once the ready output that the ``Resets`` table gives is 1,
+and its event sets the bit as any other. No read taken after the reset
+shows an event from before it.
+
 .. list-table::
    :header-rows: 1
 
@@ -706,11 +745,17 @@
        select bits and set-complete flags are cleared, and the job queue
        empties. The register file keeps its settings and ``done`` count.
        ``s_tile_tready`` and ``s_mv_tready`` are 0 while the synchronized
-       core reset is active. The AXI4-Lite ready outputs are 0 from the first
-       ``cfg_clk`` edge at which the register file sees the synchronized core
-       reset until the first ``cfg_clk`` edge after it ends. A request taken
-       on the edge at which they fall waits in its slice until both resets
-       have ended, so no write is lost or answered without effect.
+       core reset is active. In revision 3 ``m_pix_tvalid`` is 0 from the
+       ``clk`` edge at which the synchronized core reset becomes active, as
+       these two are, so no beat is transferred while the reset is active,
+       and a beat taken on that edge is a transfer. A job whose last beat is
+       taken on or before that edge counts in ``done``, and a job that the
+       reset cuts before its last beat does not. The AXI4-Lite ready outputs
+       are 0 from the first ``cfg_clk`` edge at which the register file sees
+       the synchronized core reset until the first ``cfg_clk`` edge after it
+       ends. A request taken on the edge at which they fall waits in its
+       slice until both resets have ended, so no write is lost or answered
+       without effect.
    * - ``rst_n`` released
      - The knot memory is cleared on the 64 ``clk`` edges after the edge at
        which the synchronized core reset ends, and ``s_mv_tready`` rises on
