--- a/tb/lrx_tb.sv
+++ b/tb/lrx_tb.sv
@@ -36,6 +36,7 @@
   localparam int SOD_ERR = 7;
   localparam int EBUF_ERR = 8;
   localparam int RXBUF_OVF = 9;
+  localparam int LINK_DOWN = 10;
   localparam logic [15:0] ERROR_FLAGS = 16'h00F0;
 
   // ring statuses
@@ -510,17 +511,23 @@
 
   // a training that passed at its first attempt
   task automatic expect_first_attempt(int link);
-    expect_reg(link, STATUS, 16'h30FF, 16'h1006, "STATUS after a first training");
+    expect_reg(link, STATUS, 16'h34FF, 16'h1006, "STATUS after a first training");
   endtask
 
   task automatic expect_running(int link);
     logic [15:0] status;
     read_reg(link, STATUS, status);
-    if (int'(status[3:0]) != STATE_RUN || status[RXBUF_OVF] !== 1'b0 || status[EBUF_ERR] !== 1'b0) begin
+    if (int'(status[3:0]) != STATE_RUN || status[RXBUF_OVF] !== 1'b0 || status[EBUF_ERR] !== 1'b0 || status[LINK_DOWN] !== 1'b0) begin
       report_error($sformatf("link %0d: STATUS %h, expected RUN with no sticky flag", link, status));
     end
   endtask
 
+  function automatic void expect_link_down(int link, logic [15:0] status, logic expected, string what);
+    if (status[LINK_DOWN] !== expected) begin
+      report_error($sformatf("link %0d: STATUS %h %s, expected LINK_DOWN %b", link, status, what, expected));
+    end
+  endfunction
+
   // resets
 
   // a new elastic-buffer start for the exact latency check
@@ -768,6 +775,96 @@
     end
   endtask
 
+  // lock loss
+
+  // lclk_d4 cycles from the rise of phy_train to the removal of the late
+  // copies, and from there to the release of the held lane. Both waits and
+  // the held lane's own lock (up to 11 cycles) must fit in the 64 cycles of
+  // LOCK, or the retry would clear the lock under test.
+  localparam int LATE_LOCK_CYCLES = 14;
+  localparam int RELOCK_CYCLES = 18;
+
+  // Lanes that carry a late copy of the training pattern. The copy is set
+  // on each rxclk rising edge for the word that the far end builds on the
+  // next falling edge.
+  logic late_on [LINKS] = '{default: 1'b0};
+  int   late_bits [LINKS][LOG_LANES];
+
+  // a byte of the pattern as it would arrive some bits late, 1 to 15
+  function automatic logic [7:0] late_pattern(int link, longint cycle, int bits);
+    logic [31:0] recent;
+    for (int back = 0; back < 4; back++) begin
+      recent[8 * (3 - back) +: 8] = ((cycle - longint'(back) + longint'(far_train_phase[link])) % longint'(MARKER_PERIOD) == 0) ? TRAIN_MARK : TRAIN_FILL;
+    end
+    return recent[24 - bits +: 8];
+  endfunction
+
+  for (genvar link = 0; link < LINKS; link++) begin : gen_late
+    always @(posedge rxclk[link]) begin
+      if (late_on[link]) begin
+        for (int lane = 0; lane < LOG_LANES; lane++) begin
+          if (late_bits[link][lane] > 0) begin
+            far_stuck_mask[link][far_map[link][lane]] = 8'hFF;
+            far_stuck_value[link][far_map[link][lane]] = late_pattern(link, gen_link[link].u_far_end.cycle + 1, late_bits[link][lane]);
+          end
+        end
+      end
+    end
+  end
+
+  // Train a link whose lanes, all but the held one, first lock on a copy of
+  // the pattern 1 to 15 bits late. The copy is then taken away, so every
+  // such lane must lose lock at its next marker and lock again on the true
+  // one. The held lane sends zeros until then, which keeps the sequencer in
+  // LOCK while the others relock.
+  task automatic train_after_move(int link, int held, int round);
+    logic [15:0] status;
+    real         start;
+    real         commit_end;
+
+    write_reg(link, CTRL, CTRL_STOP | CTRL_AUTO);
+    wait_state(link, STATE_IDLE, 1000.0, status);
+    random_delays(link, 2);
+    for (int lane = 0; lane < LOG_LANES; lane++) begin
+      late_bits[link][lane] = (lane == held) ? 0 : 1 + (5 * lane + 3 * link + 7 * round) % 15;
+    end
+    far_stuck_mask[link][far_map[link][held]] = 8'hFF;
+    far_stuck_value[link][far_map[link][held]] = TRAIN_FILL;
+    late_on[link] = 1'b1;
+
+    start = $realtime;
+    fork
+      write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
+      begin
+        wait_train_edge(link, 1'b1, start, 2000.0, commit_end);
+
+        // move the markers once the lanes have locked on the copy
+        wait_d4(LATE_LOCK_CYCLES);
+        late_on[link] = 1'b0;
+        for (int lane = 0; lane < LOG_LANES; lane++) begin
+          if (lane != held) begin
+            far_stuck_mask[link][far_map[link][lane]] = 8'h00;
+          end
+        end
+
+        // release the held lane once the others have locked again
+        wait_d4(RELOCK_CYCLES);
+        far_stuck_mask[link][far_map[link][held]] = 8'h00;
+      end
+    join
+  endtask
+
+  // the active settings of every lane after a training
+  task automatic expect_lane_settings(int link, string what);
+    for (int lane = 0; lane < LOG_LANES; lane++) begin
+      int          delay_bits;
+      logic [15:0] expected;
+      delay_bits = far_delay[link][far_map[link][lane]];
+      expected = {5'd0, 3'(max_words(link) - delay_bits / WORD_BITS), 3'(delay_bits % WORD_BITS), 5'(far_map[link][lane])};
+      expect_reg(link, LANE + 8'(lane), 16'h07FF, expected, $sformatf("LANE%0d %s", lane, what));
+    end
+  endtask
+
   // skew
 
   // skews 0 to DESKEW_DEPTH-1 words over the lanes, turned by a step
@@ -783,6 +880,7 @@
     if (status[SKEW_ERR] !== 1'b1) begin
       report_error($sformatf("link %0d: STATUS %h has no SKEW_ERR", link, status));
     end
+    expect_link_down(link, status, 1'b0, "in FAIL with SKEW_ERR");
     if (phy_train[link] !== 1'b0) begin
       report_error($sformatf("link %0d: phy_train high in FAIL", link));
     end
@@ -853,7 +951,7 @@
         retrain(link);
       end
       wait_running(ALL_LINKS, 8, 4000.0);
-      expect_reg(step % LINKS, STATUS, 16'h00FF, 16'h0006, "STATUS");
+      expect_reg(step % LINKS, STATUS, 16'h04FF, 16'h0006, "STATUS");
       note($sformatf("trained at pattern phase %0d", 3 * step));
     end
 
@@ -874,6 +972,45 @@
       end
     end
     report_phases(1'b1);
+
+    // Markers moved on locked lanes before the last lane locks. Each round
+    // holds another lane on each link, so every lane is moved once at least.
+    for (int round = 0; round < 2; round++) begin
+      int held [LINKS];
+      int same_word;
+      int earlier_word;
+      for (int link = 0; link < LINKS; link++) begin
+        held[link] = (7 * link + 2 + 10 * round) % LOG_LANES;
+      end
+      mark_epochs();
+      fork
+        train_after_move(0, held[0], round);
+        train_after_move(1, held[1], round);
+        train_after_move(2, held[2], round);
+        train_after_move(3, held[3], round);
+      join
+      wait_running(ALL_LINKS, 8, 4000.0);
+      for (int link = 0; link < LINKS; link++) begin
+        expect_first_attempt(link);
+        expect_lane_settings(link, "after markers moved in LOCK");
+      end
+
+      // count moves that keep the marker in its word
+      same_word = 0;
+      earlier_word = 0;
+      for (int link = 0; link < LINKS; link++) begin
+        for (int lane = 0; lane < LOG_LANES; lane++) begin
+          if (late_bits[link][lane] > 0) begin
+            if (far_delay[link][far_map[link][lane]] % WORD_BITS + late_bits[link][lane] < WORD_BITS) begin
+              same_word++;
+            end else begin
+              earlier_word++;
+            end
+          end
+        end
+      end
+      note($sformatf("round %0d: markers moved back after lock, %0d within their word and %0d into an earlier one, with lanes %0d, %0d, %0d and %0d held", round, same_word, earlier_word, held[0], held[1], held[2], held[3]));
+    end
   endtask
 
   // repair
@@ -899,6 +1036,7 @@
     if (status[CLEAN_ERR] !== 1'b1) begin
       report_error($sformatf("link %0d: STATUS %h, expected CLEAN_ERR from a failing lane", link, status));
     end
+    expect_link_down(link, status, 1'b0, "in FAIL with CLEAN_ERR");
   endtask
 
   task automatic run_repair();
@@ -987,7 +1125,7 @@
     expect_reg(0, LANE + 8'd5, 16'h001F, 16'd21, "LANE5 select");
     for (int link = 0; link < LINKS; link++) begin
       expect_lane_off(link);
-      expect_reg(link, STATUS, 16'h00FF, 16'h0006, "STATUS after repair");
+      expect_reg(link, STATUS, 16'h04FF, 16'h0006, "STATUS after repair");
     end
 
     // move other lanes, to see phy_lane_off follow every map
@@ -1187,6 +1325,7 @@
     if (status[RXBUF_OVF] !== 1'b1) begin
       report_error($sformatf("link 0: STATUS %h has no RXBUF_OVF after the stall", status));
     end
+    expect_link_down(0, status, 1'b0, "after a stall");
     if (score_drops[0] < 1) begin
       report_error("link 0: a stall of 40 beats dropped no beat");
     end
@@ -1308,6 +1447,8 @@
     int  beats_before [LINKS];
     real started;
     int  cycles;
+    int  edges;
+    int  hits [2];
 
     for (int link = 0; link < LINKS; link++) begin
       random_delays(link, 2);
@@ -1335,9 +1476,51 @@
       end
     end
 
-    // the reset shows as a buffer error on link 1 only
-    expect_reg(1, STATUS, 16'h010F, 16'h0106, "STATUS after the PHY reset");
+    // the reset shows as a buffer error and a drop on link 1 only
+    expect_reg(1, STATUS, 16'h050F, 16'h0506, "STATUS after the PHY reset");
+    note("LINK_DOWN: set after a drop on link 1 under AUTO, back in RUN");
+    for (int link = 0; link < LINKS; link++) begin
+      if (link != 1) begin
+        expect_reg(link, STATUS, 16'h0400, 16'h0000, "LINK_DOWN during another link's PHY reset");
+      end
+    end
+
+    // Drops aimed at the edge W+1 that ends a CLEAR's pulse, which leaves
+    // LINK_DOWN set, and at W, which the CLEAR clears. Each drop gives the
+    // latency for the next.
+    drop_latency(1, edges);
+    hits = '{0, 0};
+    for (int attempt = 0; attempt < 6 && (hits[0] == 0 || hits[1] == 0); attempt++) begin
+      logic hit;
+      clear_meets_drop(1, attempt % 2 == 0 ? 0 : -1, edges, hit);
+      if (hit) begin
+        hits[attempt % 2]++;
+      end
+    end
+    if (hits[0] == 0) begin
+      report_error("bench: no drop met the edge that ends a CLEAR's pulse");
+    end
+    if (hits[1] == 0) begin
+      report_error("bench: no drop met the edge of a CLEAR's write");
+    end
+
     write_reg(1, CTRL, CTRL_CLEAR | CTRL_AUTO);
+    expect_reg(1, STATUS, 16'h0400, 16'h0000, "LINK_DOWN after a later CLEAR");
+    note("LINK_DOWN: cleared by a later CLEAR on link 1");
+
+    // a TRAIN and a STOP on the edge of a drop
+    for (int kind = 0; kind < 2; kind++) begin
+      logic [15:0] value;
+      logic        hit;
+      value = (kind == 0) ? (CTRL_TRAIN | CTRL_AUTO) : (CTRL_STOP | CTRL_AUTO);
+      hit = 1'b0;
+      for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
+        write_meets_drop(1, value, edges, hit);
+      end
+      if (!hit) begin
+        report_error($sformatf("bench: no %s met the edge of a drop", (kind == 0) ? "TRAIN" : "STOP"));
+      end
+    end
     for (int link = 0; link < LINKS; link++) begin
       expect_running(link);
     end
@@ -1347,7 +1530,8 @@
     mark_epochs();
     hold_phy_reset(2);
     wait_d4(60);
-    expect_reg(2, STATUS, 16'h000F, 16'(STATE_IDLE), "STATUS after a PHY reset with AUTO clear");
+    expect_reg(2, STATUS, 16'h040F, 16'h0400 | 16'(STATE_IDLE), "STATUS after a PHY reset with AUTO clear");
+    note("LINK_DOWN: set after a drop on link 2 with AUTO clear, left in IDLE");
     if (score_epochs[2] != epoch_mark[2] || phy_train[2] !== 1'b0) begin
       report_error("link 2: trained again with AUTO clear");
     end
@@ -1366,7 +1550,7 @@
     wait_lclk(40);
     for (int link = 0; link < LINKS; link++) begin
       write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
-      expect_reg(link, STATUS, 16'h0100, 16'h0100, "EBUF_ERR after a CLEAR during the PHY reset");
+      expect_reg(link, STATUS, 16'h0500, 16'h0100, "EBUF_ERR and LINK_DOWN after a CLEAR during the PHY reset");
     end
     wait_lclk(8);
     #0.1;
@@ -1381,11 +1565,11 @@
     end
     wait_running(ALL_LINKS, 8, 4000.0);
     for (int link = 0; link < LINKS; link++) begin
-      expect_reg(link, STATUS, 16'h010F, 16'h0106, "STATUS after a CLEAR during the PHY reset");
+      expect_reg(link, STATUS, 16'h050F, 16'h0106, "STATUS after a CLEAR during the PHY reset");
       write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
       expect_running(link);
     end
-    note("a CLEAR during a PHY reset left EBUF_ERR set on every link");
+    note("a CLEAR during a PHY reset left EBUF_ERR set and LINK_DOWN clear on every link");
   endtask
 
   // ring_rst_n alone
@@ -1559,7 +1743,7 @@
     end
     expect_access(1'b0, ID_ADDRESS, 16'h0000, OK, "ID read at the end");
     for (int link = 0; link < LINKS; link++) begin
-      expect_reg(link, STATUS, 16'h000F, 16'h0006, "STATUS");
+      expect_reg(link, STATUS, 16'h040F, 16'h0406, "STATUS after the PHY resets in traffic");
     end
   endtask
 
@@ -1639,7 +1823,7 @@
         report_error($sformatf("ring: CLEAR across the entry into test mode answered %0d", status));
       end
       expect_reg(link, DROPPED, 16'hFFFF, 16'h0000, $sformatf("DROPPED in test mode, entered at edge %0d of a CLEAR", edge_count));
-      expect_reg(link, STATUS, 16'h0200, 16'h0000, $sformatf("RXBUF_OVF in test mode, entered at edge %0d of a CLEAR", edge_count));
+      expect_reg(link, STATUS, 16'h0600, 16'h0000, $sformatf("RXBUF_OVF and LINK_DOWN in test mode, entered at edge %0d of a CLEAR", edge_count));
       set_test_mode(1'b0);
       hold_lrst();
       score_allow_drop[link] = 1'b0;
@@ -1659,6 +1843,7 @@
     if (status[SOD_ERR] !== 1'b1 || status[13:12] !== 2'd3) begin
       report_error($sformatf("link %0d: STATUS %h, expected SOD_ERR after 3 attempts", link, status));
     end
+    expect_link_down(link, status, 1'b0, "in FAIL with SOD_ERR");
     if (phy_train[link] !== 1'b0) begin
       report_error($sformatf("link %0d: phy_train high in FAIL", link));
     end
@@ -1705,7 +1890,7 @@
     retrain(3);
     wait_running(4'b1010, 8, 4000.0);
     for (int link = 0; link < LINKS; link++) begin
-      expect_reg(link, STATUS, 16'h30FF, 16'h1006, "STATUS after a first attempt");
+      expect_reg(link, STATUS, 16'h34FF, 16'h1006, "STATUS after a first attempt");
       expect_running(link);
     end
   endtask
@@ -1736,6 +1921,7 @@
       if (status[EBUF_ERR] !== 1'b1) begin
         report_error($sformatf("link %0d: STATUS %h has no EBUF_ERR with rxclk off by 1%%", link, status));
       end
+      expect_link_down(link, status, 1'b1, "after buffer errors in the run state");
     end
     rx_period[2] = lclk_period;
     rx_period[3] = lclk_period;
@@ -1825,7 +2011,7 @@
               frame_head(1'b0, 1'b1, 0, tags[2]), link_address(1, MAP + 8'd7), 16'd20};
     u_ring.send(frame);
     u_ring.wait_answer(tags[0], status, data, seen);
-    if (!seen || status !== OK || int'(data[3:0]) != STATE_RUN) begin
+    if (!seen || status !== OK || int'(data[3:0]) != STATE_RUN || data[LINK_DOWN] !== 1'b0) begin
       report_error($sformatf("ring: first of two requests gave status %0d data %h", status, data));
     end
     u_ring.wait_answer(tags[1], status, data, seen);
@@ -1892,7 +2078,7 @@
     write_reg(0, TERR, 16'hFFFF);
     write_reg(0, PERR + 8'd5, 16'hFFFF);
     write_reg(0, 8'h03, 16'hFFFF);
-    expect_reg(0, STATUS, 16'h03FF, 16'h0006, "STATUS after a write");
+    expect_reg(0, STATUS, 16'h07FF, 16'h0006, "STATUS after a write");
     expect_reg(0, DROPPED, 16'hFFFF, 16'h0000, "DROPPED after a write");
     expect_reg(0, LANE + 8'd3, 16'h001F, 16'd3, "LANE3 after a write");
     expect_reg(0, TERR, 16'hFFFF, terr_before, "TERR0 after a write");
@@ -1916,6 +2102,7 @@
       if (state[13:12] !== 2'd1) begin
         report_error($sformatf("link 3: STATUS %h after STOP, expected the one attempt of the last training", state));
       end
+      expect_link_down(3, state, 1'b0, "after a STOP in the run state");
     end
     write_reg(3, CTRL, CTRL_TRAIN | CTRL_STOP | CTRL_AUTO);
     wait_running(4'b1000, 8, 4000.0);
@@ -2149,6 +2336,122 @@
     end
   endtask
 
+  // drops out of the run state
+
+  // lclk cycles from an lclk_d4 edge to the fall of a PHY reset that makes a
+  // drop, clear of every lclk edge
+  localparam real DROP_PHASE = 1.3;
+
+  // A PHY reset at a time, and the edge on which the sequencer in RUN sees
+  // lnk_run low. Under AUTO that edge enters COMMIT, so it is the one before
+  // the edge that ends COMMIT.
+  task automatic drop_at(int link, real fall_ns, output real drop_ns);
+    real commit_end;
+    #(fall_ns - $realtime);
+    hold_phy_reset(link);
+    wait_train_edge(link, 1'b1, fall_ns, 2000.0, commit_end);
+    drop_ns = commit_end - d4_period();
+  endtask
+
+  // lclk_d4 edges from the edge before a PHY reset to the drop
+  task automatic drop_latency(int link, output int edges);
+    real base;
+    real drop;
+    mark_epochs();
+    @(posedge sw_clk[0]);
+    base = $realtime;
+    drop_at(link, base + DROP_PHASE * lclk_period, drop);
+    edges = d4_cycles(base, drop);
+    wait_running(1 << link, 8, 4000.0);
+    note($sformatf("link %0d: a PHY reset %0.2f ns after an lclk_d4 edge drops the run state %0d edges later", link, DROP_PHASE * lclk_period, edges));
+  endtask
+
+  // A CLEAR and a drop aimed at the edge offset+1 after the CLEAR's W.
+  // LINK_DOWN must be set after a drop from W+1 on and clear after one on
+  // W or before.
+  task automatic clear_meets_drop(int link, int offset, inout int edges, output logic hit);
+    real         word2;
+    real         base;
+    real         clear_edge;
+    real         drop;
+    logic        expected;
+    logic [15:0] status;
+    int          distance;
+    string       where;
+    string       outcome;
+    mark_epochs();
+    word2 = next_ring_edge($realtime + 40.0 + real'(edges) * d4_period());
+    base = d4_predict_after(word2, 5 + offset) - real'(edges) * d4_period();
+    fork
+      timed_write(link, CTRL, CTRL_CLEAR | CTRL_AUTO, word2, clear_edge);
+      drop_at(link, base + DROP_PHASE * lclk_period, drop);
+    join
+    edges = d4_cycles(base, drop);
+    expected = drop > clear_edge + EDGE_MARGIN;
+    hit = magnitude(drop - clear_edge - real'(offset + 1) * d4_period()) < EDGE_MARGIN;
+    wait_running(1 << link, 8, 4000.0);
+    read_reg(link, STATUS, status);
+    if (int'(status[3:0]) != STATE_RUN) begin
+      report_error($sformatf("link %0d: STATUS %h after a drop, expected RUN again", link, status));
+    end
+    distance = d4_cycles(clear_edge, drop);
+    where = (distance == 0) ? "W" : $sformatf("W%s%0d", distance > 0 ? "+" : "-", distance > 0 ? distance : -distance);
+    expect_link_down(link, status, expected, $sformatf("after a drop on edge %s of a CLEAR", where));
+    outcome = status[LINK_DOWN] ? "set" : "clear";
+    note($sformatf("LINK_DOWN: %s after a drop on edge %s of a CLEAR on link %0d", outcome, where, link));
+  endtask
+
+  // A TRAIN or STOP whose W is aimed at the edge of a drop, which is placed
+  // from the latency of the drops before it. The write is applied instead of
+  // the step out of RUN, and LINK_DOWN must be set unless the write took the
+  // link out of RUN before the drop. LINK_DOWN is cleared after the try.
+  task automatic write_meets_drop(int link, logic [15:0] value, int edges, output logic hit);
+    real         word2;
+    real         drop;
+    real         base;
+    real         write_edge;
+    logic        expected;
+    logic [15:0] status;
+    int          state;
+    string       name;
+    string       where;
+    string       outcome;
+    name = value[0] ? "TRAIN" : "STOP";
+    state = value[0] ? STATE_RUN : STATE_IDLE;
+    mark_epochs();
+    word2 = next_ring_edge($realtime + 40.0 + real'(edges) * d4_period());
+    drop = d4_predict_after(word2, 4);
+    base = drop - real'(edges) * d4_period();
+    fork
+      timed_write(link, CTRL, value, word2, write_edge);
+      begin
+        #(base + DROP_PHASE * lclk_period - $realtime);
+        hold_phy_reset(link);
+      end
+    join
+    expected = write_edge > drop - EDGE_MARGIN;
+    hit = magnitude(write_edge - drop) < EDGE_MARGIN;
+    if (value[0]) begin
+      wait_running(1 << link, 8, 4000.0);
+    end else begin
+      wait_d4(40);
+    end
+    read_reg(link, STATUS, status);
+    if (int'(status[3:0]) != state) begin
+      report_error($sformatf("link %0d: STATUS %h after a %s at a drop, expected state %0d", link, status, name, state));
+    end
+    where = hit ? "on the edge of a drop" : $sformatf("%0d lclk_d4 edges from a drop", d4_cycles(drop, write_edge));
+    expect_link_down(link, status, expected, $sformatf("after a %s %s", name, where));
+    outcome = status[LINK_DOWN] ? "set" : "clear";
+    note($sformatf("LINK_DOWN: %s after a %s %s on link %0d", outcome, name, where, link));
+
+    write_reg(link, CTRL, CTRL_CLEAR | CTRL_AUTO);
+    if (!value[0]) begin
+      write_reg(link, CTRL, CTRL_TRAIN | CTRL_AUTO);
+      wait_running(1 << link, 8, 4000.0);
+    end
+  endtask
+
   // writes that met the step they were aimed at, by kind
   localparam int MEET_MAP = 0;
   localparam int MEET_TRAIN_FAIL = 1;
@@ -2226,6 +2529,7 @@
     if (int'(status[3:0]) != STATE_IDLE) begin
       report_error($sformatf("link %0d: STATUS %h after a STOP at a step, expected IDLE", link, status));
     end
+    expect_link_down(link, status, 1'b0, "after a STOP at a step");
   endtask
 
   task automatic start_training(int link, output real commit_ns);
@@ -2363,7 +2667,7 @@
           report_error($sformatf("link %0d: DROPPED read %0d lclk_d4 cycles after a CLEAR with a beat dropped in every cycle is %0d, expected %0d", link, d4_cycles(clear_edge, read_edge), value, expected));
         end
       end
-      expect_reg(link, STATUS, 16'h0200, 16'h0200, "RXBUF_OVF with beats dropped after a CLEAR");
+      expect_reg(link, STATUS, 16'h0600, 16'h0200, "RXBUF_OVF with beats dropped after a CLEAR");
 
       // drain, train again and clear
       switch_ready_mode[link] = READY_ALWAYS;
@@ -2551,7 +2855,7 @@
     note($sformatf("seed %0d, lclk period %0.4f ns", seed, lclk_period));
 
     // watchdog in simulated time
-    limit_ns = (test_name == "meet_count") ? 250000.0 : (test_name == "repair" || test_name.substr(0, 3) == "meet") ? 150000.0 : 60000.0;
+    limit_ns = (test_name == "meet_count") ? 250000.0 : (test_name == "repair" || test_name == "skew" || test_name.substr(0, 3) == "meet") ? 150000.0 : 60000.0;
     fork
       begin
         #(limit_ns);
