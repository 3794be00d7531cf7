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
@@ -26,9 +27,14 @@
      - 0x52535501
      - first release
    * - 2
-     - 1.1
+     - 1.1, 1.2
      - 0x52535502
      - ``STATUS.clamped`` in bits 30:27
+   * - 3
+     - 1.3
+     - 0x52535503
+     - a clear meets ``tile_framing`` and ``mv_reserved`` events as it meets
+       clamps
 
 Clocks and resets
 -----------------
@@ -473,7 +479,7 @@
    * - 0x000
      - ``ID``
      - read
-     - 0x52535502 (revision 2), 0x52535501 (revision 1)
+     - 0x52535503 (revision 3), 0x52535502 (revision 2), 0x52535501 (revision 1)
      - block identifier and revision
    * - 0x004
      - ``SMOOTH``
@@ -565,15 +571,22 @@
 a read taken on that same edge does not. Every clamp of a solve is
 therefore visible once the set-complete flag that the solve sets reads 1.
 The two later sets cover both edges of a clear written on the clamp's
-edge, so a write clears only the clamps made before its write edge. An
-event of the core domain and a clear of its bit meet as follows.
+edge, so a write clears only the clamps made before its write edge.
+
+In revision 3, ``tile_framing`` and ``mv_reserved`` are set on the ``clk``
+edge of their event, and a clear has no effect on either bit on the two
+``clk`` edges after an event of that bit. Both bits then meet a clear as
+``clamped`` does: a write clears only the events made before its write
+edge, and a read taken on a ``cfg_clk`` edge after an event shows it. An
+event of the core domain and a clear of its bit meet as follows, the last
+column for revisions 1 and 2 alone.
 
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
@@ -597,6 +610,14 @@
 A clamp can be made only while its sensor's ``pending`` bit is 1, so a
 clear taken while that bit is 0 cannot meet a clamp of the sensor.
 
+The synchronized core reset clears the three kinds on every ``clk`` edge at
+which it is active. No event can fall on such an edge, because the core
+domain takes no tile beat and no vector and runs no solve while the reset
+is active. An input offered on the edge at which the reset ends is taken on
+a later edge, once the ready output that the ``Resets`` table gives is 1,
+and its event sets the bit as any other. No read taken after the reset
+shows an event from before it.
+
 .. list-table::
    :header-rows: 1
 
