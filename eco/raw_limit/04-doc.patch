--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -253,10 +253,12 @@
 Raw pages
 ---------
 
-A page whose size would exceed 4,096 bytes, or any page while the force-raw
+A page whose size would exceed 3,584 bytes, or any page while the force-raw
 control is set (sampled at the page's first beat), is sent raw: the 4,096
 input bytes unchanged, with the raw flag set and a length of 4,096. A page of
-exactly 4,096 coded bytes is sent coded.
+exactly 3,584 coded bytes is sent coded. The storage layer keeps coded pages
+in 512-byte sectors, so a page that codes to more than seven of them would
+save no space.
 
 Output framing
 --------------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -119,11 +119,14 @@
 
 Pages leave in the order in which their first beats were accepted. A coded
 page of ``N`` bytes takes ``ceil(N/32)`` beats; on the last one
-``m_axis_tkeep`` marks bytes 0 to ``(N-1) % 32``. A raw page is 128 full
-beats with a length of 4,096 and the raw flag set. The output may be held off
-by ``m_axis_tready`` for any time; the engines go on coding into their own
-buffers, and input stops once all engines hold pages, so at most nine pages
-are in flight: one in each engine and the end of one in the output stage.
+``m_axis_tkeep`` marks bytes 0 to ``(N-1) % 32``. A page whose coded size
+would exceed 3,584 bytes is sent raw, as is every page whose first beat is
+accepted while ``CTRL.FORCE_RAW`` is set. A page of exactly 3,584 coded bytes
+is sent coded. A raw page is 128 full beats with a length of 4,096 and the raw
+flag set. The output may be held off by ``m_axis_tready`` for any time; the
+engines go on coding into their own buffers, and input stops once all engines
+hold pages, so at most nine pages are in flight: one in each engine and the
+end of one in the output stage.
 
 AXI4-Lite
 ---------
@@ -231,13 +234,14 @@
 
 The five counters are 32 bits, wrap, and are kept on ``clk``, where the events
 happen, and cleared by ``rst_n``. Events of several engines in one cycle are
-added. ``RAW_PAGES`` counts every page that goes raw, forced or not. A read
-returns the value the counter held just before the ``ctl_clk`` edge that
-accepted the read address. An event is in the counters within eight ``clk``
-cycles of its port handshake (the first input beat, the last output beat,
-the beat that ends a misframed page: the early ``s_axis_tlast``, or beat 128)
-or of the engine's status pulse, so a read that close to an event may return
-either value. ``STATUS`` is read the same way.
+added. ``RAW_PAGES`` counts every page that goes raw, whether it was forced or
+its coded size exceeded 3,584 bytes. A read returns the value the counter held
+just before the ``ctl_clk`` edge that accepted the read address. An event is
+in the counters within eight ``clk`` cycles of its port handshake (the first
+input beat, the last output beat, the beat that ends a misframed page: the
+early ``s_axis_tlast``, or beat 128) or of the engine's status pulse, so a
+read that close to an event may return either value. ``STATUS`` is read the
+same way.
 
 Resets
 ------
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -51,7 +51,8 @@
      - text-like pages that code to about 2,048 tokens, for the sustained
        workload of both benches
    * - ``top``
-     - mixed pages for the top bench's order, back-pressure and reset runs
+     - mixed pages for the top bench's order, back-pressure and reset runs,
+       led by pages of 3,584, 3,585 and 3,840 coded bytes
 
 Engine cases
 ------------
@@ -65,8 +66,11 @@
      - page-end clamp of a run (finding m3)
    * - random page
      - raw path, size over 4,096
-   * - size 4,096 and 4,097
+   * - size 3,584 and 3,585
      - the raw decision at its edge
+   * - size 3,840, 4,096 and 4,097
+     - raw pages between the limit and the page size, and one above the page
+       size
    * - depth over 15
      - the length limit
    * - 448 symbols, flattest counts
