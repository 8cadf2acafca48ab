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
@@ -669,10 +695,16 @@
 with code 7 (CUT) and tlast, as soon as the output FIFO has room. The host sees a RESULT
 whose tlast comes early, on a beat that reads as an ERROR header with code 7.
 
+The FIFO's write stage belongs to the link domain, so a beat that the formatter has already
+passed to it is written at the next ``core_clk`` edge even when a core reset is asserted before
+that edge. A RESULT whose last beat is in the write stage when the core reset is asserted is
+therefore written whole and counts as already in the output FIFO.
+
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
@@ -682,6 +714,30 @@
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
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,8 +30,20 @@
 - ``s_axis_tready`` rises between 4 and 16 fabric cycles after the later reset release, and the
   host already has ``tvalid`` high, so the first beat is taken in the first ready cycle. The
   ``scan_mode`` run leaves this window out, since the bypass removes the synchronizer delay.
-- ``status_step_done`` is never high for two core cycles in a row, and every RESULT that has
-  completed at ``m_axis`` has had its pulse.
+- ``status_step_done`` rises only for a RESULT. A rise belongs to the oldest RESULT that has not
+  had one, and its STEP must have been taken whole. Within two core edges of a fabric reset it may
+  instead belong to the RESULT that the reset flushed. It never rises at the edge at which
+  ``status_busy`` rises, and a RESULT that a core reset hit must not raise it after the reset.
+- Every RESULT that has completed at ``m_axis`` has had its rise, except one that a core reset hit.
+  After each reply with nothing else in flight and at the end of a run, the number of rises lies
+  between the RESULTs completed (less those delivered whole without a rise after a core reset) and
+  that number plus the RESULTs flushed by a fabric reset.
+- Once high, ``status_step_done`` holds while the host waits. It falls exactly at the core edge at
+  which ``status_busy`` rises, at once when ``core_rst_n`` is asserted, or at the third core edge
+  after ``fabric_rst_n`` falls. From that third edge on it is 0 and does not rise while
+  ``fabric_rst_n`` is low.
+- Every high time that ends with the rise of ``status_busy`` lasts at least 4 ``fabric_clk`` plus
+  4 ``core_clk`` periods.
 - ``status_configured`` rises only after the tlast of a CONFIG and falls only during a CONFIG
   or a core reset.
 
@@ -116,6 +128,52 @@
 hit a held RESULT, because the host only releases ``m_axis_tready`` up to 6 fabric cycles
 after the release and the CUT beat needs room in the output FIFO.
 
+Level sweep
+~~~~~~~~~~~
+
+After these resets each reset run sweeps one more reset of its kind across the rise of
+``status_step_done``, always after a complete STEP and before the next packet. A pivots RESULT is
+18 beats long, so with ``m_axis_tready`` held at 0 its last beat waits for room in the output FIFO
+and is written only after the host has read a few beats. A first pass without a reset reads the
+held RESULT one beat at a time, 30 fabric cycles apart, and finds the read after which the level
+rises and how many core edges later. That read is made at a fabric edge a fixed time after a core
+edge, chosen to keep this edge and the five after it clear of every core edge, so the count
+repeats from pass to pass. The bench therefore knows in every pass the edge W that writes the last
+beat, which is the core edge before the rise.
+
+Fifteen passes then assert the reset from 3.5 core periods before W to 3.5 after it, in steps of
+half a core period from a seed-dependent start, on an even picosecond and off every clock edge.
+Each reset has the minimum length of 40 ns. A rise must come exactly at W + 1, and the outcome must be the
+one in the table below. In reset_fabric every row must occur at least once, in reset_core every
+outcome class, and in reset_both both rows.
+
+==================  ==============================================  ==================================
+Run                 Reset                                           Expected
+==================  ==============================================  ==================================
+``reset_fabric``    abort (second core edge after the assertion)    no rise
+                    at W or earlier
+\                   abort at W + 1                                  high from W + 1 to W + 2 only
+\                   abort at W + 2 or later                         rise at W + 1, fall at the edge
+                                                                    after the abort
+``reset_core``      asserted before W - 1                           no rise, RESULT closed by a CUT beat
+\                   asserted between W - 1 and W                    no rise, RESULT whole or cut
+\                   asserted between W and W + 1                    no rise, RESULT delivered whole
+\                   asserted after W + 1                            rise at W + 1, 0 at the assertion,
+                                                                    RESULT delivered whole
+``reset_both``      asserted before W + 1                           no rise
+\                   asserted after W + 1                            rise at W + 1, 0 at the assertion
+==================  ==============================================  ==================================
+
+A fabric reset flushes the RESULT in every row, so nothing of it may appear after the release.
+A core reset in the cycle before W still lets the last beat land at W, and the RESULT then comes
+out whole without a rise, as the interface specification (Core reset alone) states. The bench
+still accepts a cut RESULT in that cycle too, so it would not catch a write stage that the core
+reset clears.
+
+After each pass the run goes on with the recovery packet of the resets above and, where the
+configuration was lost, a CONFIG. Two STEPs follow back to back (after a fabric reset the recovery
+STEP is the first of them), and every reply must be bit-exact.
+
 Mutants no run can catch
 ------------------------
 
@@ -168,6 +226,15 @@
 ``step_cycles`` counts ``core_clk`` edges from the header handshake of a STEP to the handshake
 of the tlast beat of its RESULT.
 
+The high time of ``status_step_done`` runs from the core edge of its rise to the core edge at
+which ``status_busy`` rises. It counts as a wait when ``s_axis_tvalid`` was already high at the
+rise, so the next header was on offer. Each run prints the shortest wait as ``MEASURED
+step_done_min_high_ns``, with its length in core cycles, the number of waits and the longest
+wait, or ``none`` if the host never waited. ``MEASURED step_done_shortest_high_ns`` gives the
+shortest high time of any kind. Neither line is a figure. The runs that send one packet at a time
+(pivots, malformed, limits, corners, uncoupled and scan_mode) never wait, so the minimum can be
+measured only in workload, backpressure, packet_during_step and the reset runs.
+
 Other lane counts
 -----------------
 
diff -ruN a/tb/whakatane_ldl_tb.sv b/tb/whakatane_ldl_tb.sv
--- a/tb/whakatane_ldl_tb.sv
+++ b/tb/whakatane_ldl_tb.sv
@@ -26,6 +26,12 @@
   localparam int SINK_READY = 0;
   localparam int SINK_RANDOM = 1;
   localparam int SINK_HOLD = 2;
+  localparam int SINK_COUNTED = 3;
+
+  localparam int SWEEP_POINTS = 15;
+  localparam int SWEEP_NO_RISE = 0;
+  localparam int SWEEP_ONE_CYCLE = 1;
+  localparam int SWEEP_RISE_FALL = 2;
 
   typedef struct packed {
     logic [67:0] beat;
@@ -96,6 +102,7 @@
   int gap_percent;
   int sink_ready_percent;
   int sink_mode;
+  int sink_grant;
 
   // RESULT BOOKKEEPING
   int error_count;
@@ -136,12 +143,14 @@
   bit reply_cuttable [0:MAX_PACKETS-1];
   bit reply_first_seen [0:MAX_PACKETS-1];
   bit reply_first_rule [0:MAX_PACKETS-1];
+  bit reply_rise_seen [0:MAX_PACKETS-1];
   longint reply_done_core_edge [0:MAX_PACKETS-1];
   int expected_queue[$];
   int replies_done;
   int results_done;
   int cuts_seen;
   int results_lost;
+  int results_unsignalled;      // delivered whole after a core reset that came before the rise
   longint output_beats;
   longint compute_core_edges;   // STEP tlast to first RESULT beat, last seen
   logic [3:0] last_reply_code;
@@ -161,8 +170,7 @@
   longint core_edges;
   longint busy_high_count;
   longint unconfigured_count;
-  longint step_done_count;
-  bit step_done_previous;
+  longint step_done_count;     // rises
   int open_config_windows;
   int config_tlast_pending;
   longint config_grace_edge;
@@ -184,6 +192,37 @@
   string release_label;
   int release_rise_edge;
 
+  // STEP DONE LEVEL MONITOR
+  realtime previous_core_edge_time;
+  bit level_sampled;
+  bit busy_sampled;
+  bit core_reset_since_edge;
+  longint fabric_assert_edge;
+  int fabric_flushed_result;
+  bit abort_level_reported;
+  longint level_rise_edge;
+  realtime level_rise_time;
+  bit level_rise_waiting;
+  real level_minimum_ns;
+  int level_highs;
+  real level_shortest_ns;
+  longint level_shortest_cycles;
+  int level_waits;
+  real level_waited_shortest_ns;
+  longint level_waited_shortest_cycles;
+  real level_waited_longest_ns;
+
+  // LEVEL SWEEP
+  int read_count;
+  longint read_core_edge;
+  realtime read_core_edge_time;
+  realtime read_time;
+  int sweep_trigger_read;       // reads before the one that lets the last RESULT beat in
+  longint sweep_rise_offset;    // core edges from that read to the rise
+  real sweep_phase_target;
+  real sweep_phase_window;
+  int sweep_hits [0:2];
+
   // RANDOM NUMBERS
   function automatic int unsigned random_word();
     random_state ^= random_state << 13;
@@ -220,6 +259,14 @@
     finished = 1;
     if (reason != "")
       $display("END at %s: %s", now(), reason);
+    if (level_waits > 0)
+      $display("MEASURED step_done_min_high_ns %0.1f cycles %0d waits %0d longest_ns %0.1f", level_waited_shortest_ns,
+               level_waited_shortest_cycles, level_waits, level_waited_longest_ns);
+    else
+      $display("MEASURED step_done_min_high_ns none waits 0");
+    if (level_highs > 0)
+      $display("MEASURED step_done_shortest_high_ns %0.1f cycles %0d highs %0d", level_shortest_ns,
+               level_shortest_cycles, level_highs);
     $display("SUMMARY test %s: %0d input beats, %0d output beats, %0d replies, %0d results, %0d cut, %0d errors",
              test_name, input_accepts, output_beats, replies_done, results_done, cuts_seen, error_count);
     if (error_count == 0) begin
@@ -355,6 +402,7 @@
     reply_cuttable[p] = 0;
     reply_first_seen[p] = 0;
     reply_first_rule[p] = 0;
+    reply_rise_seen[p] = 0;
     for (int i = 0; i < host_beats_total[p]; i++)
       tx_queue.push_back({input_mem[start + i], p[15:0]});
     expected_queue.push_back(p);
@@ -476,9 +524,11 @@
           last_reply_code = reply_code(p);
           if (reply_type(p) == TYPE_RESULT) begin
             results_done++;
-            if (step_done_count < results_done)
-              fail($sformatf("RESULT of %s complete at m_axis but only %0d step_done pulses for %0d results",
-                             packet_name(p), step_done_count, results_done));
+            if (!reply_rise_seen[p] && reply_cuttable[p])
+              results_unsignalled++;
+            else if (!reply_rise_seen[p])
+              fail($sformatf("RESULT of %s complete at m_axis but status_step_done never rose for it",
+                             packet_name(p)));
           end
           close_reply(p, REPLY_DONE);
         end
@@ -569,8 +619,16 @@
   endfunction
 
   function automatic void sink_edge();
-    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
+    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
+      if (sink_mode == SINK_COUNTED && sink_grant > 0) begin
+        sink_grant--;
+        read_count++;
+        read_core_edge = core_edges;
+        read_core_edge_time = last_core_edge_time;
+        read_time = $realtime;
+      end
       handle_output_beat({m_axis_tlast, m_axis_tdata});
+    end
     if (finished)
       return;
     if (m_axis_tvalid === 1'b1 && expected_queue.size() > 0 && reply_seen[expected_queue[0]] == 0
@@ -582,6 +640,7 @@
     case (sink_mode)
       SINK_READY: m_axis_tready <= 1'b1;
       SINK_HOLD: m_axis_tready <= 1'b0;
+      SINK_COUNTED: m_axis_tready <= sink_grant > 0;
       default: m_axis_tready <= random_range(0, 99) < sink_ready_percent;
     endcase
   endfunction
@@ -625,21 +684,111 @@
     end
   end
 
+  // STEP DONE LEVEL
+  // A rise belongs to the oldest RESULT without one, which must have its STEP taken whole. Within two core
+  // edges of a fabric reset it may belong to the RESULT that the reset flushed.
+  function automatic void attribute_rise(longint edge_number);
+    int p;
+    p = -1;
+    foreach (expected_queue[i])
+      if (p < 0 && reply_type(expected_queue[i]) == TYPE_RESULT && !reply_rise_seen[expected_queue[i]])
+        p = expected_queue[i];
+    if (p >= 0) begin
+      if (host_beats_accepted[p] < host_beats_total[p])
+        fail($sformatf("status_step_done rose before %s was taken whole", packet_name(p)));
+      else if (reply_cuttable[p])
+        fail($sformatf("status_step_done rose for the RESULT of %s after a core reset", packet_name(p)));
+      reply_rise_seen[p] = 1;
+    end
+    else if (fabric_flushed_result >= 0 && !reply_rise_seen[fabric_flushed_result] && edge_number <= fabric_assert_edge + 2)
+      reply_rise_seen[fabric_flushed_result] = 1;
+    else
+      fail("status_step_done rose with no RESULT being written");
+  endfunction
+
+  // A rise is taken when it happens, because a core reset in the same cycle can clear it before the next edge.
+  function automatic void level_rise();
+    step_done_count++;
+    level_rise_edge = core_edges;
+    level_rise_time = $realtime;
+    level_rise_waiting = s_axis_tvalid === 1'b1 && fabric_rst_n === 1'b1;
+    if (fabric_rst_n === 1'b0 && core_edges >= fabric_assert_edge + 3)
+      fail($sformatf("status_step_done rose at core edge %0d after fabric_rst_n fell, latest is 2",
+                     core_edges - fabric_assert_edge));
+    attribute_rise(core_edges);
+  endfunction
+
+  // Values sampled at a core edge were set by the edge before it, so every other change is dated to that edge.
+  function automatic void level_edge();
+    bit level;
+    bit busy;
+    bit busy_rose;
+    longint edge_number;
+    real high_ns;
+    longint high_cycles;
+
+    level = status_step_done === 1'b1;
+    busy = status_busy === 1'b1;
+    busy_rose = busy && !busy_sampled && !core_reset_since_edge;
+    edge_number = core_edges - 1;
+
+    if (level && !level_sampled && busy_rose)
+      fail("status_step_done rose at the edge at which status_busy rose");
+
+    // Fall
+    if (!level && level_sampled) begin
+      if (busy_rose) begin
+        high_cycles = edge_number - level_rise_edge;
+        high_ns = previous_core_edge_time - level_rise_time;
+        if (high_ns < level_minimum_ns - 0.001)
+          fail($sformatf("status_step_done high for only %0.3f ns (%0d core cycles) before status_busy rose, minimum %0.3f ns",
+                         high_ns, high_cycles, level_minimum_ns));
+        if (level_highs == 0 || high_ns < level_shortest_ns) begin
+          level_shortest_ns = high_ns;
+          level_shortest_cycles = high_cycles;
+        end
+        level_highs++;
+        if (level_rise_waiting) begin
+          if (level_waits == 0 || high_ns < level_waited_shortest_ns) begin
+            level_waited_shortest_ns = high_ns;
+            level_waited_shortest_cycles = high_cycles;
+          end
+          if (level_waits == 0 || high_ns > level_waited_longest_ns)
+            level_waited_longest_ns = high_ns;
+          level_waits++;
+        end
+      end
+      else if (!core_reset_since_edge && !(fabric_rst_n === 1'b0 && edge_number == fabric_assert_edge + 3))
+        fail($sformatf("status_step_done fell %0d core cycles after its rise, at an edge at which status_busy did not rise",
+                       edge_number - level_rise_edge));
+    end
+
+    // Held through the edge at which busy rises
+    if (level && level_sampled && busy_rose)
+      fail("status_step_done still high at the edge at which status_busy rose");
+
+    // Low from the third core edge of a fabric reset
+    if (level && fabric_rst_n === 1'b0 && edge_number >= fabric_assert_edge + 3 && !abort_level_reported) begin
+      fail($sformatf("status_step_done still high %0d core edges after fabric_rst_n fell", edge_number - fabric_assert_edge));
+      abort_level_reported = 1;
+    end
+  endfunction
+
   // CORE CLOCK PROCESS
+  always @(posedge status_step_done)
+    if (monitors_armed && !finished)
+      level_rise();
+
   always @(posedge core_clk) begin
     core_edges++;
+    previous_core_edge_time = last_core_edge_time;
     last_core_edge_time = $realtime;
     if (monitors_armed && !finished) begin
       if (status_busy === 1'b1)
         busy_high_count++;
       if (status_configured !== 1'b1)
         unconfigured_count++;
-      if (status_step_done === 1'b1) begin
-        step_done_count++;
-        if (step_done_previous)
-          fail("status_step_done high for more than one core cycle");
-      end
-      step_done_previous = status_step_done === 1'b1;
+      level_edge();
       if (core_rst_n === 1'b0) begin
         if ({status_busy, status_configured, status_error, status_step_done} !== 7'd0)
           fail($sformatf("status outputs not cleared in core reset: busy %b configured %b error %h step_done %b",
@@ -648,13 +797,24 @@
       else if ($isunknown({status_busy, status_configured, status_error, status_step_done}))
         fail("unknown status output out of core reset");
     end
+    level_sampled = status_step_done === 1'b1;
+    busy_sampled = status_busy === 1'b1;
+    core_reset_since_edge = 0;
   end
 
   // OUTPUT TIMING
   // Stream outputs may move only on a fabric_clk edge or at the assertion of fabric_rst_n; status outputs
   // only on a core_clk edge or at the assertion of core_rst_n.
-  always @(negedge fabric_rst_n) last_fabric_reset_time = $realtime;
-  always @(negedge core_rst_n) last_core_reset_time = $realtime;
+  always @(negedge fabric_rst_n) begin
+    last_fabric_reset_time = $realtime;
+    fabric_assert_edge = core_edges;
+    abort_level_reported = 0;
+  end
+
+  always @(negedge core_rst_n) begin
+    last_core_reset_time = $realtime;
+    core_reset_since_edge = 1;
+  end
 
   always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tlast or m_axis_tkeep)
     if (monitors_armed && !finished && $realtime != last_fabric_edge_time && $realtime != last_fabric_reset_time)
@@ -723,6 +883,10 @@
   endfunction
 
   function automatic void note_fabric_reset_assert();
+    fabric_flushed_result = -1;
+    foreach (expected_queue[i])
+      if (fabric_flushed_result < 0 && reply_type(expected_queue[i]) == TYPE_RESULT && !reply_rise_seen[expected_queue[i]])
+        fabric_flushed_result = expected_queue[i];
     foreach (expected_queue[i]) begin
       reply_state[expected_queue[i]] = REPLY_FLUSHED;
       if (reply_type(expected_queue[i]) == TYPE_RESULT)
@@ -839,11 +1003,12 @@
     note($sformatf("%s: one ERROR beat with code %0d as expected", packet_name(p), beat[35:32]));
   endtask
 
-  // A RESULT flushed by a fabric reset may or may not have been complete in the FIFO before it.
+  // A RESULT flushed by a fabric reset may or may not have raised the level before it, and one delivered
+  // whole after a core reset may have none.
   function automatic void check_step_done_count(string where);
-    if (step_done_count < results_done || step_done_count > results_done + results_lost)
-      fail($sformatf("%0d step_done pulses for %0d results (%0d flushed by a fabric reset) %s", step_done_count,
-                     results_done, results_lost, where));
+    if (step_done_count < results_done - results_unsignalled || step_done_count > results_done + results_lost)
+      fail($sformatf("%0d step_done rises for %0d results (%0d flushed by a fabric reset, %0d without a rise after a core reset) %s",
+                     step_done_count, results_done, results_lost, results_unsignalled, where));
   endfunction
 
   function automatic longint step_cycles(int p);
@@ -1118,6 +1283,342 @@
     send_and_check(step_packet_number(random_range(0, steps - 1)));
   endtask
 
+  // LEVEL SWEEP
+  // The last beat of a pivots RESULT waits in the core until the host reads, so a read places the last write.
+  function automatic real core_period_seen();
+    return last_core_edge_time - previous_core_edge_time;
+  endfunction
+
+  function automatic real phase_after_core_edge(realtime t);
+    real period;
+    real phase;
+    period = core_period_seen();
+    phase = t - last_core_edge_time;
+    while (phase >= period)
+      phase = phase - period;
+    return phase;
+  endfunction
+
+  // The target keeps the read edge and the five fabric edges after it as far from any core edge as possible.
+  function automatic void choose_phase_target();
+    real period;
+    real candidate;
+    real phase;
+    real margin;
+    real best;
+    period = core_period_seen();
+    best = -1.0;
+    for (int i = 1; i < 1000; i++) begin
+      candidate = period * real'(i) / 1000.0;
+      margin = period;
+      for (int e = 0; e < 6; e++) begin
+        phase = candidate + real'(e) * fabric_period;
+        while (phase >= period)
+          phase = phase - period;
+        if (phase < margin)
+          margin = phase;
+        if (period - phase < margin)
+          margin = period - phase;
+      end
+      if (margin > best) begin
+        best = margin;
+        sweep_phase_target = candidate;
+      end
+    end
+    sweep_phase_window = best / 4.0;
+  endfunction
+
+  // One m_axis beat. A locked read waits for a handshake edge at the target phase after a core edge, so the
+  // core edges from the read to the last RESULT write repeat from one read to the next.
+  task automatic read_one_beat(bit locked);
+    int reads_before;
+    int tries;
+    real phase;
+    reads_before = read_count;
+    tries = 0;
+    forever begin
+      @(posedge fabric_clk);
+      #0.1;
+      if (!locked)
+        break;
+      phase = phase_after_core_edge(last_fabric_edge_time + 2.0 * fabric_period);
+      if (phase > sweep_phase_target - sweep_phase_window && phase < sweep_phase_target + sweep_phase_window)
+        break;
+      tries++;
+      if (tries > 5000) begin
+        fail("no fabric edge at the target phase within 5000 cycles");
+        finish_bench("level sweep");
+      end
+    end
+    sink_grant = 1;
+    while (read_count == reads_before && !finished)
+      @(posedge fabric_clk);
+    phase = read_time - read_core_edge_time;
+    if (locked && (phase <= sweep_phase_target - sweep_phase_window || phase >= sweep_phase_target + sweep_phase_window))
+      fail($sformatf("bench fault: locked read %0.3f ns after a core edge, target %0.3f ns", phase, sweep_phase_target));
+  endtask
+
+  // STEP whose RESULT is held at m_axis until its writer has stopped for room.
+  task automatic hold_step(int p);
+    sink_mode = SINK_COUNTED;
+    sink_grant = 0;
+    while (!reply_first_seen[p] && !finished)
+      @(posedge fabric_clk);
+    repeat (200) @(posedge fabric_clk);
+  endtask
+
+  // First pass without a reset: find the read after which the level rises, and how many core edges later.
+  task automatic calibrate_level();
+    int p;
+    int reads;
+    longint rises;
+
+    choose_phase_target();
+    p = queue_packet(step_packet_number(0), 0, '0);
+    rises = step_done_count;
+    hold_step(p);
+    if (step_done_count != rises)
+      fail("level calibration: status_step_done rose before any beat of the held RESULT was read");
+    reads = 0;
+    while (reads < reply_length[p] && step_done_count == rises && !finished) begin
+      read_one_beat(1);
+      repeat (30) @(posedge fabric_clk);
+      if (step_done_count != rises) begin
+        sweep_trigger_read = reads;
+        sweep_rise_offset = level_rise_edge - read_core_edge;
+      end
+      reads++;
+    end
+    if (sweep_trigger_read < 0) begin
+      fail("level calibration: status_step_done never rose while the RESULT was read beat by beat");
+      finish_bench("level calibration");
+    end
+    note($sformatf("level calibration: status_step_done rises %0d core edges after read %0d of the held RESULT, reads %0.3f ns after a core edge",
+                   sweep_rise_offset, sweep_trigger_read, sweep_phase_target));
+    sink_mode = SINK_READY;
+    wait_reply(p);
+    repeat (100) @(posedge core_clk);
+    if (status_step_done !== 1'b1)
+      fail("status_step_done low while the RESULT waits and no packet has been sent");
+    check_status_after(p);
+  endtask
+
+  function automatic string sweep_outcome(int kind, int outcome);
+    if (kind == RESET_CORE)
+      case (outcome)
+        SWEEP_NO_RISE: return "RESULT cut, no rise";
+        SWEEP_ONE_CYCLE: return "RESULT whole, no rise";
+        default: return "rise cleared at once, RESULT whole";
+      endcase
+    if (outcome == SWEEP_NO_RISE)
+      return "no rise";
+    if (outcome == SWEEP_ONE_CYCLE)
+      return "high for one cycle";
+    if (kind == RESET_FABRIC)
+      return "rise, then fall at the abort";
+    return "rise cleared at once";
+  endfunction
+
+  // One reset at a given time from the core edge that writes the last RESULT beat. Fabric reset classes:
+  // abort at or before that edge, one edge after it, or later. Core reset classes: before the write (CUT),
+  // between the write and the rise (whole, no rise), after the rise (whole, level cleared at once).
+  task automatic level_sweep_point(int kind, real offset, int number);
+    int config_packet;
+    int steps;
+    int p;
+    int recovery;
+    int next_step;
+    int expected;
+    int observed;
+    longint rises;
+    longint write_edge;
+    longint assert_edge;
+    realtime write_time;
+    realtime asserted;
+    realtime released;
+    real period;
+    real phase;
+    real duration;
+    longint rise_edge;
+    bit rose;
+    string label;
+    string kind_name;
+
+    config_packet = first_config_packet();
+    steps = step_packet_total();
+    case (kind)
+      RESET_CORE: kind_name = "core";
+      RESET_FABRIC: kind_name = "fabric";
+      default: kind_name = "both";
+    endcase
+    label = $sformatf("level sweep %0d (%s reset %0.3f ns from the last RESULT write)", number, kind_name, offset);
+    if (!model_configured)
+      send_and_check(config_packet);
+
+    // RESULT held, then read up to the beat that lets its last beat in
+    p = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
+    rises = step_done_count;
+    hold_step(p);
+    for (int i = 0; i < sweep_trigger_read; i++) begin
+      read_one_beat(0);
+      repeat (30) @(posedge fabric_clk);
+    end
+    if (step_done_count != rises)
+      fail($sformatf("%s: status_step_done rose before the read that lets the last beat in", label));
+    read_one_beat(1);
+
+    // Assertion on an even picosecond, away from both clocks
+    period = core_period_seen();
+    write_edge = read_core_edge + sweep_rise_offset - 1;
+    write_time = read_core_edge_time + real'(sweep_rise_offset - 1) * period;
+    asserted = real'(2 * longint'((write_time + offset) * 500.0)) / 1000.0;
+    if (asserted <= $realtime) begin
+      fail($sformatf("%s: assertion time %0.3f ns already past", label, asserted));
+      finish_bench("level sweep");
+    end
+    #(asserted - $realtime);
+    assert_edge = core_edges;
+    if (kind != RESET_FABRIC) begin
+      core_rst_n = 1'b0;
+      note_core_reset_assert();
+    end
+    if (kind != RESET_CORE) begin
+      fabric_rst_n = 1'b0;
+      note_fabric_reset_assert();
+    end
+    note($sformatf("%s asserted after core edge %0d from the write", label, assert_edge - write_edge));
+    fork
+      if (kind != RESET_CORE)
+        check_fabric_reset_outputs(label);
+      if (kind != RESET_FABRIC)
+        check_core_reset_outputs(label);
+    join
+    recovery = -1;
+    if (kind == RESET_CORE)
+      recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 1, NOT_CONFIGURED_BEAT);
+
+    // Minimum length, released off the core edges
+    duration = 4.0 * (core_period > fabric_period ? core_period : fabric_period);
+    released = asserted + duration;
+    phase = released - write_time;
+    while (phase >= period)
+      phase = phase - period;
+    if (phase < 0.05 || phase > period - 0.05)
+      released = released + 0.1;
+    #(released - $realtime);
+    core_rst_n = 1'b1;
+    fabric_rst_n = 1'b1;
+    start_release_check(label, 1);
+    rose = step_done_count != rises;
+    rise_edge = level_rise_edge;
+    if (rose && rise_edge != write_edge + 1)
+      fail($sformatf("%s: status_step_done rose at core edge %0d from the read, calibration puts the rise at %0d", label,
+                     rise_edge - read_core_edge, sweep_rise_offset));
+    if (status_step_done !== 1'b0)
+      fail($sformatf("%s: status_step_done high at the release", label));
+
+    // Traffic after the reset, with the next STEP already waiting behind each RESULT
+    sink_mode = SINK_READY;
+    if (kind != RESET_CORE) begin
+      @(posedge fabric_clk);
+      if (kind == RESET_FABRIC)
+        recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
+      else
+        recovery = queue_packet(step_packet_number(random_range(0, steps - 1)), 1, NOT_CONFIGURED_BEAT);
+    end
+    if (kind == RESET_FABRIC) begin
+      next_step = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
+      wait_reply(next_step);
+      check_status_after(next_step);
+    end
+    else begin
+      wait_reply(p);
+      wait_reply(recovery);
+      check_status_after(recovery);
+      send_and_check(config_packet);
+      void'(queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0));
+      next_step = queue_packet(step_packet_number(random_range(0, steps - 1)), 0, '0);
+      wait_reply(next_step);
+      check_status_after(next_step);
+    end
+
+    // Outcome against the specification
+    case (kind)
+      RESET_FABRIC: begin
+        if (assert_edge + 2 <= write_edge)
+          expected = SWEEP_NO_RISE;
+        else if (assert_edge + 2 == write_edge + 1)
+          expected = SWEEP_ONE_CYCLE;
+        else
+          expected = SWEEP_RISE_FALL;
+        if (!rose)
+          observed = SWEEP_NO_RISE;
+        else if (rise_edge == assert_edge + 2)
+          observed = SWEEP_ONE_CYCLE;
+        else
+          observed = SWEEP_RISE_FALL;
+      end
+      RESET_CORE: begin
+        if (rose)
+          observed = SWEEP_RISE_FALL;
+        else if (reply_state[p] == REPLY_CUT)
+          observed = SWEEP_NO_RISE;
+        else
+          observed = SWEEP_ONE_CYCLE;
+        if (reply_state[p] != REPLY_DONE && reply_state[p] != REPLY_CUT)
+          fail($sformatf("%s: RESULT of %s neither delivered whole nor cut", label, packet_name(p)));
+        if (rose && reply_state[p] != REPLY_DONE)
+          fail($sformatf("%s: status_step_done rose but the RESULT of %s was not delivered whole", label, packet_name(p)));
+        // A reset in the cycle before the write may let the last beat land, and the specification does not
+        // say whether that RESULT counts as partly written, so either outcome without a rise passes there.
+        if (asserted < write_time - period)
+          expected = SWEEP_NO_RISE;
+        else if (asserted < write_time)
+          expected = rose ? SWEEP_ONE_CYCLE : observed;
+        else if (asserted < write_time + period)
+          expected = SWEEP_ONE_CYCLE;
+        else
+          expected = SWEEP_RISE_FALL;
+        if (asserted > write_time - period && asserted < write_time)
+          note($sformatf("%s: reset in the cycle before the write, %s", label, sweep_outcome(kind, observed)));
+      end
+      default: begin
+        expected = asserted < write_time + period ? SWEEP_NO_RISE : SWEEP_RISE_FALL;
+        observed = rose ? SWEEP_RISE_FALL : SWEEP_NO_RISE;
+      end
+    endcase
+    sweep_hits[observed]++;
+    if (observed != expected)
+      fail($sformatf("%s: %s, the specification gives %s", label, sweep_outcome(kind, observed),
+                     sweep_outcome(kind, expected)));
+    else
+      note($sformatf("%s: %s as specified", label, sweep_outcome(kind, observed)));
+  endtask
+
+  // Sweep in half core periods from a few cycles before the write to a few after.
+  task automatic level_sweep(int kind);
+    real period;
+    real start;
+    real offset;
+
+    calibrate_level();
+    period = core_period_seen();
+    start = -3.5 * period + real'(random_range(100, int'(period * 500.0) - 100)) / 1000.0;
+    for (int i = 0; i < SWEEP_POINTS && !finished; i++) begin
+      offset = start + real'(i) * period / 2.0;
+      level_sweep_point(kind, offset, i);
+    end
+    if (sweep_hits[SWEEP_NO_RISE] == 0 || sweep_hits[SWEEP_RISE_FALL] == 0
+        || (kind != RESET_BOTH && sweep_hits[SWEEP_ONE_CYCLE] == 0))
+      fail($sformatf("level sweep missed an outcome: %0d %s, %0d %s, %0d %s", sweep_hits[SWEEP_NO_RISE],
+                     sweep_outcome(kind, SWEEP_NO_RISE), sweep_hits[SWEEP_ONE_CYCLE], sweep_outcome(kind, SWEEP_ONE_CYCLE),
+                     sweep_hits[SWEEP_RISE_FALL], sweep_outcome(kind, SWEEP_RISE_FALL)));
+    else
+      note($sformatf("level sweep outcomes: %0d %s, %0d %s, %0d %s", sweep_hits[SWEEP_NO_RISE],
+                     sweep_outcome(kind, SWEEP_NO_RISE), sweep_hits[SWEEP_ONE_CYCLE], sweep_outcome(kind, SWEEP_ONE_CYCLE),
+                     sweep_hits[SWEEP_RISE_FALL], sweep_outcome(kind, SWEEP_RISE_FALL)));
+  endtask
+
   task automatic test_resets(int kind);
     int order [$];
     int phase_base;
@@ -1157,6 +1658,7 @@
         phase_ps = 5002;
       reset_instance(kind, slot % 3, (slot / 3) % 2 == 1, phase_ps, i);
     end
+    level_sweep(kind);
     end_checks();
   endtask
 
@@ -1280,7 +1782,35 @@
     busy_high_count = 0;
     unconfigured_count = 0;
     step_done_count = 0;
-    step_done_previous = 0;
+    results_unsignalled = 0;
+    previous_core_edge_time = -1.0;
+    level_sampled = 0;
+    busy_sampled = 0;
+    core_reset_since_edge = 0;
+    fabric_assert_edge = 0;
+    fabric_flushed_result = -1;
+    abort_level_reported = 0;
+    level_rise_edge = -1;
+    level_rise_time = 0.0;
+    level_rise_waiting = 0;
+    level_highs = 0;
+    level_shortest_ns = 0.0;
+    level_shortest_cycles = 0;
+    level_waits = 0;
+    level_waited_shortest_ns = 0.0;
+    level_waited_shortest_cycles = 0;
+    level_waited_longest_ns = 0.0;
+    sink_grant = 0;
+    read_count = 0;
+    read_core_edge = 0;
+    read_core_edge_time = 0.0;
+    read_time = 0.0;
+    sweep_trigger_read = -1;
+    sweep_rise_offset = 0;
+    sweep_phase_target = 0.0;
+    sweep_phase_window = 0.0;
+    foreach (sweep_hits[i])
+      sweep_hits[i] = 0;
     open_config_windows = 0;
     config_tlast_pending = 0;
     config_grace_edge = 0;
@@ -1322,6 +1852,7 @@
     void'($value$plusargs("resets=%d", reset_count));
     if (reset_count < 1)
       reset_count = 1;
+    level_minimum_ns = 4.0 * fabric_period + 4.0 * core_period;
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5A5A);
     if (random_state == 0)
       random_state = 1;
