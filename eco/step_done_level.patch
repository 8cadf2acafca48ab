diff -ruN a/rtl/whakatane_ldl.sv b/rtl/whakatane_ldl.sv
--- a/rtl/whakatane_ldl.sv
+++ b/rtl/whakatane_ldl.sv
@@ -589,6 +589,12 @@
   // STATUS (core_clk, ungated)
   // ===========================================================================
 
+  logic status_busy_next;
+
+  assign status_busy_next = rx_busy | solver_busy;
+
+  // Step done is a level: set by a RESULT, cleared when busy rises for the next packet. The
+  // abort of a fabric reset wins over the set, so a flushed RESULT never raises it.
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
       status_busy       <= 1'b0;
@@ -596,9 +602,9 @@
       status_error      <= 4'd0;
       status_step_done  <= 1'b0;
     end else begin
-      status_busy       <= rx_busy | solver_busy;
+      status_busy       <= status_busy_next;
       status_configured <= configured;
-      status_step_done  <= result_done;
+      status_step_done  <= ~abort & (result_done | (status_step_done & ~status_busy_next));
       if (reply_done) begin
         status_error <= reply_done_code;
       end
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -57,7 +57,7 @@
 +------------------------+-----+-------+--------+----------------------------------------------+
 | ``status_error``       | out | 4     | core   | Code of the last reply                       |
 +------------------------+-----+-------+--------+----------------------------------------------+
-| ``status_step_done``   | out | 1     | core   | One-cycle pulse per result                   |
+| ``status_step_done``   | out | 1     | core   | A RESULT is waiting, no packet taken since   |
 +------------------------+-----+-------+--------+----------------------------------------------+
 | ``scan_en``            | in  | 1     |        | Scan shift enable, 0 in functional use       |
 +------------------------+-----+-------+--------+----------------------------------------------+
@@ -462,11 +462,37 @@
 |                        |        | 0 for CONFIG_OK and RESULT, the code of an ERROR, 7  |
 |                        |        | after a CUT beat. Kept through a fabric reset.       |
 +------------------------+--------+------------------------------------------------------+
-| ``status_step_done``   | 0      | 1 for exactly one cycle when the last beat of a      |
-|                        |        | RESULT has been written into the output FIFO. No     |
-|                        |        | pulse for a RESULT that is cut.                      |
+| ``status_step_done``   | 0      | From release 3.2 a level. Rises at the first         |
+|                        |        | ``core_clk`` edge after the edge that writes the     |
+|                        |        | last beat of a RESULT into the output FIFO. Falls at |
+|                        |        | the edge at which ``status_busy`` rises for the next |
+|                        |        | packet of any type. A RESULT that is cut raises      |
+|                        |        | nothing. Releases 3.1 and earlier give a pulse of    |
+|                        |        | one cycle at the same edge instead.                  |
 +------------------------+--------+------------------------------------------------------+
 
+The two status outputs can never change towards each other in one edge. The next header can
+be taken only after the acknowledge of the RESULT has crossed to ``fabric_clk``, so
+``status_step_done`` always rises at least one edge before ``status_busy`` rises.
+
+When the host already offers the next packet, ``status_step_done`` stays 1 only for the
+acknowledge round trip:
+
+* the edge that raises ``status_step_done`` also sends the acknowledge, which two
+  ``fabric_clk`` edges of synchronizer bring to the fabric side;
+* ``s_axis_tready`` rises one ``fabric_clk`` edge later, and the header is taken at the next;
+* one ``fabric_clk`` edge writes it into the input FIFO, and two ``core_clk`` edges of
+  synchronizer show it to the core side;
+* the beat register loads it at the next ``core_clk`` edge, the parser takes it at the one after,
+  and ``status_busy`` rises (and ``status_step_done`` falls) at the edge after that.
+
+The minimum high time is therefore 4 ``fabric_clk`` periods plus 4 ``core_clk`` periods, 68.6 ns
+at 100 MHz and 140 MHz, which is 10 ``core_clk`` cycles. It is longer by up to one period of each
+clock, by one more of either clock where a synchronizer's first stage goes metastable, and by
+however long the host waits before it offers the next packet. A reader on a clock of 100 MHz or
+slower that samples through two flip-flops sees the level in every case, but must latch its
+rising edge if it cannot wait on the level for that long.
+
 Errors
 ------
 
@@ -627,9 +653,9 @@
 | Packet or step in      | Aborted                    | Aborted on ``core_clk``  | Aborted      |
 | progress               |                            | through a synchronizer   |              |
 +------------------------+----------------------------+--------------------------+--------------+
-| ``status_busy``,       | 0 at once                  | Busy falls when the      | 0 at once    |
-| ``status_step_done``   |                            | abort takes effect, no   |              |
-|                        |                            | step_done pulse          |              |
+| ``status_busy``,       | 0 at once                  | 0 once the abort takes   | 0 at once    |
+| ``status_step_done``   |                            | effect (see Fabric reset |              |
+|                        |                            | alone)                   |              |
 +------------------------+----------------------------+--------------------------+--------------+
 | ``status_error``       | 0 at once                  | Kept                     | 0 at once    |
 +------------------------+----------------------------+--------------------------+--------------+
@@ -670,9 +696,10 @@
 whose tlast comes early, on a beat that reads as an ERROR header with code 7.
 
 A RESULT whose last beat is already in the output FIFO is delivered whole and gets no CUT
-beat. Its ``status_step_done`` pulse follows that write by up to two ``core_clk`` cycles, so a
-core reset asserted in those cycles removes the pulse, since the reset clears the status
-outputs at once. The host must not take a missing pulse as a missing RESULT.
+beat. A core reset clears ``status_step_done`` at once, like every status output, so after a core
+reset the level is 0 even while such a RESULT is still waiting in the output FIFO or at
+``m_axis``. When the reset is asserted before the edge that follows the last write, the level
+never rises for that RESULT. The host must not take a missing level as a missing RESULT.
 
 Fabric reset alone
 ~~~~~~~~~~~~~~~~~~
@@ -682,6 +709,30 @@
 STEP after the release runs at once. The first beat that the host sends after the release
 must be a header.
 
+The abort takes effect at the second ``core_clk`` edge after ``fabric_rst_n`` falls (the third
+where the synchronizer's first stage goes metastable), and lasts until the second ``core_clk``
+edge after the fabric side has left reset. ``status_busy`` falls as the units stop.
+``status_step_done`` is 0 from the edge after the abort takes effect and cannot rise while the
+abort lasts, since the abort wins over a RESULT's rise at the same edge. Counted from the edge W
+that writes the last beat of a RESULT:
+
++---------------------------------------+-----------------------------------------------------+
+| Abort takes effect                    | ``status_step_done``                                |
++=======================================+=====================================================+
+| At W or earlier                       | Does not rise. The RESULT is flushed.               |
++---------------------------------------+-----------------------------------------------------+
+| At W + 1 (``fabric_rst_n`` fell in    | 1 for the one cycle from W + 1 to W + 2. The RESULT |
+| the ``core_clk`` cycle before W)      | is flushed as well, since the fabric side was       |
+|                                       | already in reset when the beat was written. The     |
+|                                       | core cannot see the reset earlier.                  |
++---------------------------------------+-----------------------------------------------------+
+| At W + 2 or later                     | Rises at W + 1 and falls at the edge after the      |
+|                                       | abort takes effect. Beats that the host has not     |
+|                                       | taken are flushed.                                  |
++---------------------------------------+-----------------------------------------------------+
+
+Releases 3.1 and earlier also give the pulse of one cycle when the abort takes effect at W.
+
 Release and minimum length
 ~~~~~~~~~~~~~~~~~~~~~~~~~~
 
