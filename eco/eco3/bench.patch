--- a/design.json
+++ b/design.json
@@ -100,7 +100,7 @@
       "+test=workload +seed=1",
       "+test=write_errors_min +seed=2",
       "+test=write_errors_max +seed=3",
-      "+test=read_errors +seed=4",
+      "+test=crc_start +seed=4",
       "+test=backpressure +seed=5",
       "+test=lane_offsets +seed=6",
       "+test=config +seed=7",
--- a/designs/lanecodec_chan.json
+++ b/designs/lanecodec_chan.json
@@ -66,7 +66,7 @@
       "+test=workload +seed=1",
       "+test=write_errors_min +seed=2",
       "+test=write_errors_max +seed=3",
-      "+test=read_errors +seed=4",
+      "+test=crc_start +seed=4",
       "+test=backpressure +seed=5",
       "+test=lane_offsets +seed=6",
       "+test=config +seed=7",
--- a/tb/lanecodec_ref_pkg.sv
+++ b/tb/lanecodec_ref_pkg.sv
@@ -90,14 +90,21 @@
   // Symbol coding
   // ---------------------------------------------------------------------------
 
-  function automatic logic [7:0] crc8(burst_t d);
+  // the CRC register's value before d[255] (ECO 3; 0 up to release 3.2)
+  localparam logic [7:0] CRC_START = 8'hFF;
+
+  function automatic logic [7:0] crc8_from(burst_t d, logic [7:0] start);
     logic [7:0] crc;
-    crc = '0;
+    crc = start;
     for (int i = 255; i >= 0; i--)
       crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ d[i]) ? 8'h07 : 8'h00);
     return crc;
   endfunction
 
+  function automatic logic [7:0] crc8(burst_t d);
+    return crc8_from(d, CRC_START);
+  endfunction
+
   // seven symbols of one group value, t0 in [1:0]
   function automatic logic [13:0] group_symbols(int v);
     int h, l;
@@ -137,14 +144,33 @@
 
   // Group g sits in lane g / 3 at slots 7 (g % 3) onwards, which is bit 14 g
   // of the word.
-  function automatic word_t encode(burst_t d);
-    logic [263:0] frame;
+  function automatic word_t encode_frame(logic [263:0] frame);
     word_t w;
-    frame = {d, crc8(d)};
     for (int g = 0; g < GROUPS; g++) w[14*g +: 14] = group_symbols(int'(frame[11*g +: 11]));
     return w;
   endfunction
 
+  function automatic word_t encode(burst_t d);
+    return encode_frame({d, crc8(d)});
+  endfunction
+
+  // a burst closed as release 3.2 closes it, with the CRC started at 0
+  function automatic word_t encode_old_start(burst_t d);
+    return encode_frame({d, crc8_from(d, 8'h00)});
+  endfunction
+
+  // the CRC bits that group 0 carries
+  function automatic logic [7:0] group0_crc(word_t w);
+    return group_decode(w[13:0]).value[7:0];
+  endfunction
+
+  // receive bursts that fail only the CRC started at 0xFF
+  typedef enum int { START_GOOD, START_ZERO_WORD, START_OLD_CRC } start_kind_t;
+
+  function automatic string start_name(int kind);
+    return kind == START_ZERO_WORD ? "all-00 word" : "old-start burst";
+  endfunction
+
   typedef struct packed {
     burst_t data;
     logic   crc_error;
@@ -301,12 +327,17 @@
     prng rng;
     failures = 0;
 
-    if (crc8('0) != 8'h00) begin
-      $display("self test: CRC of the zero burst is %02h, not 00", crc8('0));
+    if (crc8('0) != 8'hF5) begin
+      $display("self test: CRC of the zero burst is %02h, not F5", crc8('0));
+      failures++;
+    end
+    if (crc8(256'd1) != 8'hF2) begin
+      $display("self test: CRC of d[0] = 1 is %02h, not F2", crc8(256'd1));
       failures++;
     end
-    if (crc8(256'd1) != 8'h07) begin
-      $display("self test: CRC of d[0] = 1 is %02h, not 07", crc8(256'd1));
+    if (crc8_from('0, 8'h00) != 8'h00 || crc8_from(256'd1, 8'h00) != 8'h07) begin
+      $display("self test: the old start gives %02h and %02h, not 00 and 07", crc8_from('0, 8'h00),
+               crc8_from(256'd1, 8'h00));
       failures++;
     end
 
@@ -344,7 +375,7 @@
 
     // only group 0 holds CRC bits
     w = encode(256'd1);
-    if (w[13:0] != group_symbols(int'({3'b001, 8'h07}))) begin
+    if (w[13:0] != group_symbols(int'({3'b001, 8'hF2})) || group0_crc(w) != 8'hF2) begin
       $display("self test: group 0 of d[0] = 1 is %b", w[13:0]);
       failures++;
     end
@@ -361,6 +392,21 @@
       if (kind == KIND_ILLEGAL && !r.illegal) failures++;
     end
 
+    // a burst of all 00 symbols and a burst with the old start fail the CRC alone
+    r = decode('0);
+    if (!r.crc_error || r.unused || r.illegal || r.data != '0) begin
+      $display("self test: the all-00 word decodes with CRC %b, unused %b, illegal %b", r.crc_error, r.unused,
+               r.illegal);
+      failures++;
+    end
+    d = rng.burst();
+    r = decode(encode_old_start(d));
+    if (!r.crc_error || r.unused || r.illegal || r.data != d) begin
+      $display("self test: a burst with the old start decodes with CRC %b, unused %b, illegal %b", r.crc_error,
+               r.unused, r.illegal);
+      failures++;
+    end
+
     // placement round trip at every offset
     for (int o = 0; o <= 20; o++) begin
       logic [39:0] offsets;
--- a/tb/lanecodec_tb.sv
+++ b/tb/lanecodec_tb.sv
@@ -123,6 +123,7 @@
     int rx_every;
     int rx_error_pct;
     int rx_flag_pct;
+    int rx_start_pct;
     int flag_pct;
     int flag_replay_pct;
     int flag_noise_pct;
@@ -239,6 +240,24 @@
   int         exit_reset_cycle [CHANNELS];
   int         exit_reset_taken [CHANNELS];
 
+  // Receive bursts that fail the CRC only because it starts at 0xFF (ECO 3):
+  // a word of all 00 symbols, and a burst closed with the CRC started at 0.
+  // Each is kept by its sequence number until it ends on sch_rrq or sch_rd.
+  // Alone, it goes in with nothing else pending, so its request must hold
+  // it alone.
+  bit          start_on = 0;
+  int          start_mix_pct = 0;
+  start_kind_t start_plan [CHANNELS][$];
+  bit          start_alone [CHANNELS] = '{default: 0};
+  int          start_pending [CHANNELS][int];
+  int          start_sent [CHANNELS][3];
+  int          start_reissued [CHANNELS][3];
+  int          start_returned [CHANNELS][3];
+  int          start_own [CHANNELS] = '{default: 0};
+  int          tx_crc_checked [CHANNELS] = '{default: 0};
+  int          tx_crc_wrong [CHANNELS] = '{default: 0};
+  int          tx_zero_crc [CHANNELS] = '{default: -1};
+
   // ready patterns: sch_rd, sch_rrq, sch_wrp
   bit ready_now [CHANNELS][3];
   int ready_left [CHANNELS][3];
@@ -366,10 +385,78 @@
     return wm[ch].ready_settled() || (!wm[ch].resetting && wm[ch].hold == HOLD_RISE && wr_ready[ch] === 1);
   endfunction
 
+  function automatic start_kind_t start_pick(int ch);
+    if (start_plan[ch].size() > 0) return start_plan[ch].pop_front();
+    if (policy[ch].rx_start_pct > 0 && rx_rng[ch].percent(policy[ch].rx_start_pct))
+      return rx_rng[ch].percent(50) ? START_ZERO_WORD : START_OLD_CRC;
+    return START_GOOD;
+  endfunction
+
+  // The model must see a CRC error and nothing else, so that the CRC is the
+  // only cause of the reissue.
+  function automatic void start_note(int ch, int index, start_kind_t kind, burst_t data, word_t burst);
+    burst_decode_t r;
+    r = decode(burst);
+    if (!r.crc_error || r.unused || r.illegal || r.data !== data)
+      report(cycle, ch, $sformatf("crc_start: the model decodes %s %0d with CRC %b, unused %b, illegal %b",
+                                  start_name(kind), index, r.crc_error, r.unused, r.illegal));
+    start_pending[ch][index] = 2 * int'(kind) + int'(start_alone[ch]);
+    start_sent[ch][kind]++;
+  endfunction
+
+  // Every burst on phy_tx carries in group 0 the model's CRC of its data, and
+  // no burst kept above comes back on sch_rd.
+  function automatic void start_check(int ch, int c, write_out_t o, read_out_t r);
+    logic [7:0] sent, expected;
+    int index, kind;
+    if (o.tx_en === 1) begin
+      sent = group0_crc(o.tx_sym);
+      expected = crc8(decode(o.tx_sym).data);
+      if (decode(o.tx_sym).data === '0) tx_zero_crc[ch] = int'(sent);
+      if (sent !== expected) begin
+        report(c, ch, $sformatf("crc_start: phy_tx burst with CRC %02h in group 0, the model gives %02h for its data",
+                                sent, expected));
+        tx_crc_wrong[ch]++;
+      end else begin
+        tx_crc_checked[ch]++;
+      end
+    end
+    if (r.rd_valid === 1 && start_pending[ch].exists(int'(r.rd_tag))) begin
+      index = int'(r.rd_tag);
+      kind = start_pending[ch][index] / 2;
+      report(c, ch, $sformatf("crc_start: %s, burst %0d, returned on sch_rd, expected a reissue for its CRC error",
+                              start_name(kind), index));
+      start_returned[ch][kind]++;
+      start_pending[ch].delete(index);
+    end
+    if (r.restart === 1) start_pending[ch].delete();
+  endfunction
+
+  // A request that transfers ends every kept burst in its run.
+  function automatic void start_count(int ch, int c, read_out_t r);
+    int pending [int];
+    pending = start_pending[ch];
+    foreach (pending[index]) begin
+      int kind;
+      if (index < int'(r.rrq_tag) || index >= int'(r.rrq_tag) + int'(r.rrq_len)) continue;
+      kind = pending[index] / 2;
+      if (pending[index] % 2 == 1) begin
+        if (int'(r.rrq_tag) != index || r.rrq_len != 1)
+          report(c, ch, $sformatf("crc_start: %s, burst %0d, reissued in the run %0d+%0d, expected a request of its own",
+                                  start_name(kind), index, r.rrq_tag, r.rrq_len));
+        else
+          start_own[ch]++;
+      end
+      start_reissued[ch][kind]++;
+      start_pending[ch].delete(index);
+    end
+  endfunction
+
   task automatic drive_rx(int ch);
     word_t w, burst;
     burst_t data;
     burst_kind_t kind;
+    start_kind_t start;
     bit send;
 
     rx_cycle[ch]++;
@@ -400,8 +487,16 @@
         burst = flagged_burst(rx_flags_sent[ch] % FLAG_POSITIONS, rx_rng[ch]);
         rx_flags_sent[ch]++;
       end
-      rx_index[ch] = rm[ch].add_burst(data, kind == KIND_GOOD);
+      start = kind == KIND_GOOD ? start_pick(ch) : START_GOOD;
+      if (start == START_ZERO_WORD) begin
+        data = '0;
+        burst = '0;
+      end else if (start == START_OLD_CRC) begin
+        burst = encode_old_start(data);
+      end
+      rx_index[ch] = rm[ch].add_burst(data, kind == KIND_GOOD && start == START_GOOD);
       rx_epoch[ch] = rm[ch].epoch_id;
+      if (start != START_GOOD) start_note(ch, rx_index[ch], start, data, burst);
       w = place_head(w, burst, rx_offsets[ch]);
       rx_tail[ch] = burst;
       rx_tail_offsets[ch] = rx_offsets[ch];
@@ -923,6 +1018,7 @@
     watch_check(ch, c, wo);
     load_check(ch, c, wo);
     exit_check(ch, c, wo);
+    if (start_on) start_check(ch, c, wo, ro);
     wm[ch].check(c, wo);
     rm[ch].check(c, ro);
 
@@ -967,6 +1063,7 @@
       if (ro.rrq_valid === 1 && rrq_go) begin
         requests[ch]++;
         reissued[ch] += int'(ro.rrq_len);
+        if (start_on) start_count(ch, c, ro);
       end
       if (ro.restart === 1) restarts_seen[ch]++;
     end
@@ -1062,6 +1159,7 @@
     p.rx_every = 0;
     p.rx_error_pct = 0;
     p.rx_flag_pct = 0;
+    p.rx_start_pct = 0;
     p.flag_pct = 0;
     p.flag_replay_pct = 0;
     p.flag_noise_pct = 0;
@@ -1075,6 +1173,7 @@
     p = quiet_policy();
     p.write_pct = 100;
     p.rx_pct = 100;
+    p.rx_start_pct = start_mix_pct;
     return p;
   endfunction
 
@@ -1211,9 +1310,40 @@
     end
   endtask
 
+  // Every count of expected events must be above zero, and every kept burst
+  // must have ended on sch_rrq.
+  task automatic start_summary();
+    int total [3];
+    int tx_total;
+    total = '{0, 0, 0};
+    tx_total = 0;
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      for (int kind = START_ZERO_WORD; kind <= START_OLD_CRC; kind++) begin
+        if (start_reissued[ch][kind] == 0)
+          report(cycle, ch, $sformatf("crc_start: no %s was reissued", start_name(kind)));
+        total[kind] += start_reissued[ch][kind];
+      end
+      if (start_pending[ch].size() > 0)
+        report(cycle, ch, $sformatf("crc_start: %0d bursts kept for their CRC never ended", start_pending[ch].size()));
+      if (start_own[ch] == 0) report(cycle, ch, "crc_start: no kept burst was reissued in a request of its own");
+      if (tx_crc_checked[ch] == 0) report(cycle, ch, "crc_start: no burst on phy_tx had its CRC checked");
+      if (tx_zero_crc[ch] < 0) report(cycle, ch, "crc_start: no all-zero burst on phy_tx");
+      tx_total += tx_crc_checked[ch];
+      $display("crc_start channel %0d: %0d of %0d all-00 words and %0d of %0d old-start bursts reissued (%0d in a request of their own), %0d and %0d returned; %0d of %0d phy_tx CRCs as the model, the all-zero burst's %02h",
+               ch, start_reissued[ch][START_ZERO_WORD], start_sent[ch][START_ZERO_WORD],
+               start_reissued[ch][START_OLD_CRC], start_sent[ch][START_OLD_CRC], start_own[ch],
+               start_returned[ch][START_ZERO_WORD], start_returned[ch][START_OLD_CRC], tx_crc_checked[ch],
+               tx_crc_checked[ch] + tx_crc_wrong[ch], tx_zero_crc[ch]);
+    end
+    $display("crc_start: %0d all-00 words and %0d old-start bursts reissued for their CRC, %0d phy_tx CRCs as the model",
+             total[START_ZERO_WORD], total[START_OLD_CRC], tx_total);
+  endtask
+
   task automatic finish_run();
     flush_errors();
     summary();
+    if (start_on) start_summary();
+    flush_errors();
     if (errors_seen == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2343,6 +2473,71 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // CRC-8 started at 0xFF (ECO 3)
+  // ---------------------------------------------------------------------------
+
+  // Each channel receives its plan one burst every few rx_clk cycles with
+  // every ready high, so that no other burst is pending when a kept one is
+  // decided.
+  task automatic start_alone_round(int repeats);
+    int n;
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      policy[ch] = quiet_policy();
+      policy[ch].rx_every = 4;
+      start_alone[ch] = 1;
+      repeat (repeats) begin
+        start_plan[ch].push_back(START_ZERO_WORD);
+        start_plan[ch].push_back(START_GOOD);
+        start_plan[ch].push_back(START_OLD_CRC);
+        start_plan[ch].push_back(START_GOOD);
+      end
+    end
+    n = 0;
+    while (n < 400 && (start_plan[0].size() > 0 || start_plan[1].size() > 0 || start_plan[2].size() > 0
+                       || start_plan[3].size() > 0)) begin
+      @(posedge dfi_clk);
+      n++;
+    end
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      if (start_plan[ch].size() > 0)
+        report(cycle, ch, $sformatf("crc_start: %0d planned bursts not sent", start_plan[ch].size()));
+      start_plan[ch].delete();
+      start_alone[ch] = 0;
+    end
+    drain();
+  endtask
+
+  // Sign-off allows twelve runs, so this run takes the place of read_errors
+  // and ends with its rounds.
+  task automatic run_crc_start();
+    packet_t p;
+    start_on = 1;
+
+    // a word of all 00 symbols at the lane offsets of the reset, and a burst
+    // with the old start
+    start_alone_round(4);
+
+    // the all-zero burst and d[0] alone written, then the same at new lane
+    // offsets, where the all-00 burst spans two words
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      p.tag = {8'h3C, 8'h00, 8'(ch)};
+      p.data = '0;
+      packets[ch].push_back(p);
+      p.tag = {8'h3C, 8'h01, 8'(ch)};
+      p.data = 256'd1;
+      packets[ch].push_back(p);
+      configure(ch, lane_packet(random_offsets(run_rng)));
+    end
+    settle();
+    start_alone_round(2);
+
+    // the rounds of read_errors, with kept bursts among the others
+    start_mix_pct = 4;
+    run_read_errors();
+    start_mix_pct = 0;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Replay scenarios of the write replay models
   // ---------------------------------------------------------------------------
 
@@ -2688,7 +2883,7 @@
       "rx_slow": begin
         rx_period_ps = '{period_ps * 8 / 5, period_ps * 8 / 5, period_ps * 5 / 4, period_ps * 11 / 10};
       end
-      "read_errors", "backpressure", "config":
+      "read_errors", "crc_start", "backpressure", "config":
         for (int ch = 0; ch < CHANNELS; ch++) rx_phase_ps[ch] = 11 + run_rng.below(period_ps - 22);
       default: ;
     endcase
@@ -2741,6 +2936,7 @@
       "write_errors_min": run_write_errors(1, 1200);
       "write_errors_max": run_write_errors(48, 1600);
       "read_errors":      run_read_errors();
+      "crc_start":        run_crc_start();
       "backpressure":     run_backpressure();
       "lane_offsets":     run_lane_offsets();
       "config":           run_config();
--- a/tb/chan_handshake_tb.sv
+++ b/tb/chan_handshake_tb.sv
@@ -115,8 +115,10 @@
 
   // receive model
   typedef struct {
-    burst_t data;
-    bit     sure;
+    burst_t      data;
+    bit          sure;
+    start_kind_t kind;
+    bit          whole;
   } expected_t;
 
   expected_t expected [$];
@@ -127,6 +129,27 @@
   int        received = 0;
   int        dropped = 0;
 
+  // Every fourth burst sent fails only the CRC started at 0xFF: a burst of
+  // all 00 symbols and one closed with the CRC started at 0, in turn.
+  int        start_count = 0;
+  bit        zero_due = 1'b0;
+  bit        zero_next = 1'b0;
+  int        start_flagged [3] = '{0, 0, 0};
+  int        zero_whole = 0;
+
+  // transmit model: each burst on tx_in leaves phy_tx three registers later
+  typedef struct {
+    burst_t data;
+    int     number;
+    int     due;
+  } transmit_t;
+
+  prng       tx_rng;
+  bit        tx_on = 1'b0;
+  transmit_t tx_expected [$];
+  int        tx_sent = 0;
+  int        tx_checked = 0;
+
   // checks, in the middle of each dfi_clk cycle
   function automatic void check_outputs(bit any_reset);
     // lane-offset handshake
@@ -175,6 +198,27 @@
       ack_seen = 1'b0;
     end
 
+    // phy_tx, group 0 first, because only it holds CRC bits
+    if (phy_tx_en === 1'b1) begin
+      if (tx_expected.size() == 0 || tx_expected[0].due != cycle) begin
+        fail("phy_tx_en high with no burst due");
+      end else begin
+        transmit_t t;
+        t = tx_expected.pop_front();
+        if (group0_crc(phy_tx_sym) !== crc8(t.data)) begin
+          fail($sformatf("transmit burst %0d: CRC %02h in group 0, the model gives %02h", t.number,
+                         group0_crc(phy_tx_sym), crc8(t.data)));
+        end else if (phy_tx_sym !== encode(t.data)) begin
+          fail($sformatf("transmit burst %0d: phy_tx_sym differs from the model", t.number));
+        end else begin
+          tx_checked++;
+        end
+      end
+    end else if (tx_expected.size() != 0 && tx_expected[0].due <= cycle) begin
+      fail($sformatf("phy_tx_en low in the cycle of transmit burst %0d", tx_expected[0].number));
+      void'(tx_expected.pop_front());
+    end
+
     // rx_out
     if (rx_out_lost !== 3'd0) fail($sformatf("rx_out_lost %0d", rx_out_lost));
     if (rx_out_valid === 1'b1) begin
@@ -188,7 +232,15 @@
         if (rx_out_data !== expected[0].data) begin
           fail($sformatf("rx_out_data %h, expected %h", rx_out_data[63:0], expected[0].data[63:0]));
         end
-        if (rx_out_crc_err !== 1'b0 || rx_out_code_err !== 1'b0) fail("good burst flagged on rx_out");
+        if (expected[0].kind == START_GOOD) begin
+          if (rx_out_crc_err !== 1'b0 || rx_out_code_err !== 1'b0) fail("good burst flagged on rx_out");
+        end else if (rx_out_crc_err !== 1'b1 || rx_out_code_err !== 1'b0) begin
+          fail($sformatf("%s on rx_out with rx_out_crc_err %b and rx_out_code_err %b, expected 1 and 0",
+                         start_name(expected[0].kind), rx_out_crc_err, rx_out_code_err));
+        end else begin
+          start_flagged[expected[0].kind]++;
+          if (expected[0].whole) zero_whole++;
+        end
         void'(expected.pop_front());
         received++;
       end
@@ -244,25 +296,52 @@
     word_t w;
     burst_t data;
     bit valid;
+    bit had_tail;
+    bit whole;
+    start_kind_t kind;
     #(RX_HOLD);
     rx_count++;
     if (rx_reset_wanted && rx_rst_n) mark_unsure();
     rx_rst_n = !rx_reset_wanted;
     w = rng.word();
+    if (zero_next) w = '0;
+    zero_next = 1'b0;
     valid = 1'b0;
+    had_tail = tail_pending;
     if (tail_pending) w = place_tail(w, tail_burst, tail_offsets);
     tail_pending = 1'b0;
     if (traffic && gap == 0) begin
       data = rng.burst();
       valid = 1'b1;
-      tail_burst = encode(data);
+
+      // An all-00 burst waits for a word that holds no tail, so that with
+      // the gap after it both its words are all 00.
+      start_count++;
+      if (start_count % 8 == 1) zero_due = 1'b1;
+      kind = START_GOOD;
+      whole = 1'b0;
+      if (zero_due && !had_tail) begin
+        kind = START_ZERO_WORD;
+        zero_due = 1'b0;
+        data = '0;
+        w = '0;
+        whole = !gap_free;
+      end else if (start_count % 8 == 5) begin
+        kind = START_OLD_CRC;
+      end
+      tail_burst = kind == START_ZERO_WORD ? word_t'(0) : kind == START_OLD_CRC ? encode_old_start(data) : encode(data);
+
       tail_offsets = rx_offsets;
       tail_pending = 1'b1;
       w = place_head(w, tail_burst, rx_offsets);
       // bursts that meet an asserted reset are never received
-      if (rx_rst_n && dfi_rst_n) expected.push_back('{data: data, sure: 1'b1});
+      if (rx_rst_n && dfi_rst_n) expected.push_back('{data: data, sure: 1'b1, kind: kind, whole: whole});
       sent++;
       gap = gap_free ? 0 : rng.range(0, 2);
+      if (whole) begin
+        if (gap == 0) gap = 1;
+        zero_next = 1'b1;
+      end
     end else if (gap > 0) begin
       gap--;
     end
@@ -270,6 +349,19 @@
     phy_rx_sym <= w;
   end
 
+  // transmit bursts at random gaps while traffic runs, the all-zero burst and
+  // d[0] alone first
+  always @(posedge dfi_clk) begin
+    #(HOLD);
+    tx_in_valid = 1'b0;
+    if (tx_on && tx_rng.percent(60)) begin
+      tx_in_valid = 1'b1;
+      tx_in_data = tx_sent == 0 ? '0 : tx_sent == 1 ? 256'd1 : tx_rng.burst();
+      tx_expected.push_back('{data: tx_in_data, number: tx_sent, due: cycle + 4});
+      tx_sent++;
+    end
+  end
+
   // stimulus steps
   task automatic dfi_cycles(int n);
     repeat (n) @(posedge dfi_clk);
@@ -329,14 +421,16 @@
     forget_unsure();
     rx_offsets = offsets;
     traffic = 1'b1;
+    tx_on = 1'b1;
     while (sent < bursts) rx_cycles(1);
     traffic = 1'b0;
+    tx_on = 1'b0;
   endtask
 
   task automatic drain();
     int waited;
     waited = 0;
-    while (expected.size() != 0) begin
+    while (expected.size() != 0 || tx_expected.size() != 0) begin
       dfi_cycles(1);
       waited++;
       if (waited > 40 + int'(10.0 * rx_ratio)) begin
@@ -419,6 +513,7 @@
     void'($value$plusargs("train=%d", train));
     void'($value$plusargs("period_ns=%f", period_ns));
     rng = new(seed);
+    tx_rng = new(seed + 1000);
     rx_period = period_ns * rx_ratio;
     rx_phase = rx_period * (real'(rng.below(1000)) + 0.5) / 1000.0;
     $display("run seed %0d, dfi_clk %0.0f ps, rx_clk %0.0f ps, phase %0.0f ps", seed, 1000.0 * period_ns,
@@ -510,6 +605,12 @@
     $display("cfg_ack rose at most %0d cycles after a request, %0d after a release", longest_load, longest_release);
     $display("%0d bursts received, %0d dropped at resets", received, dropped);
     if (loads != requests) fail($sformatf("%0d requests but %0d loads", requests, loads));
+    if (start_flagged[START_ZERO_WORD] == 0) fail("no all-00 burst came out with rx_out_crc_err");
+    if (zero_whole == 0) fail("no pair of all-00 words came out with rx_out_crc_err");
+    if (start_flagged[START_OLD_CRC] == 0) fail("no old-start burst came out with rx_out_crc_err");
+    if (tx_checked == 0) fail("no transmit burst was checked");
+    $display("CRC start: %0d all-00 bursts (%0d in two words of 00) and %0d old-start bursts with rx_out_crc_err, %0d of %0d transmit CRCs as the model",
+             start_flagged[START_ZERO_WORD], zero_whole, start_flagged[START_OLD_CRC], tx_checked, tx_sent);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -84,6 +84,11 @@
                        an illegal symbol in each of the 168 slots and an unused
                        code in each of the 24 groups, each alone in a burst whose
                        CRC holds for the decoded value
+crc_start              the CRC started at 0xFF (ECO 3) on every channel: words of
+                       all ``00`` symbols and bursts closed with the CRC started
+                       at 0, each alone and then in traffic, the CRC of every
+                       burst on ``phy_tx``, then the rounds of read_errors (see
+                       below)
 backpressure           long stalls on ``sch_rd``, ``sch_rrq`` and ``sch_wrp``, the
                        stream ending while every port is stalled
 lane_offsets           every offset 0 to 20 on every lane, set by LANE_OFFSET packets
@@ -352,6 +357,70 @@
 round 15 planned without the acknowledgement the packet check fails as its
 packet goes in.
 
+The CRC start run
+-----------------
+
+ECO 3 starts the CRC-8 at 0xFF on the transmit side and in the receive check.
+The frame length is fixed, so the start adds one constant to every CRC: the
+all-zero burst now has CRC 0xF5 and a burst with only ``d[0]`` set has 0xF2.
+The model's self test checks both, and that the old start still gives 0x00
+and 0x07. Two receive bursts passed the old check and must fail the new one: a
+word of all ``00`` symbols (every lane at -1), which decodes to the all-zero
+burst with CRC 0x00, and a burst closed with the CRC started at 0. We call
+them kept bursts below, because the run keeps each by its sequence number
+until it ends. The model decodes both as CRC errors with no unused code and no
+illegal symbol, and the run checks that for every one it sends.
+
+``crc_start`` has three parts, on every channel:
+
+#. With every ready high, the channel receives one burst every 4 rx_clk
+   cycles: an all-00 word, a good burst, an old-start burst and a good burst,
+   four times over. The lane offsets are still the reset's, so the all-00
+   burst fills exactly one receive word.
+#. The channel writes the all-zero burst and ``d[0]`` alone, takes a
+   LANE_OFFSET packet with random offsets, and receives the same sequence
+   twice more. The all-00 burst now spans two words.
+#. The rounds of read_errors follow, with 4% of the good receive bursts
+   replaced by a kept burst, either kind with equal odds.
+
+It checks, throughout the run:
+
+* Every kept burst ends in a request on ``sch_rrq`` and never comes out on
+  ``sch_rd``. In parts 1 and 2 nothing else is pending when a kept burst is
+  decided, so its request must hold it alone (the tag is its sequence number
+  and the length 1). Then the only cause left is its CRC error, the first
+  cause that the interface document gives for a reissue (section Scheduler
+  read and reissue).
+* Every burst on ``phy_tx`` carries in group 0 the model's CRC of the data
+  that it carries.
+
+The counts are printed for each channel after the summary, so they are the
+last lines before ``BENCH PASS``, for example::
+
+    crc_start channel 0: 19 of 19 all-00 words and 30 of 30 old-start bursts reissued (12 in a request of their own), 0 and 0 returned; 961 of 961 phy_tx CRCs as the model, the all-zero burst's f5
+    crc_start: 103 all-00 words and 114 old-start bursts reissued for their CRC, 5587 phy_tx CRCs as the model
+
+The run fails on any channel that reissued no all-00 word, no old-start
+burst or none in a request of its own, that checked no CRC on ``phy_tx`` or
+sent no all-zero burst there, or that still keeps a burst at the end.
+
+Sign-off allows twelve runs, so ``crc_start`` takes the place of
+``read_errors`` in ``design.json`` and in the partition's design file, and
+ends with its rounds. We chose read_errors because it is the receive side's
+error run: its rounds decide the same outcome that the new checks look at (a
+burst with a CRC error goes to ``sch_rrq``), it draws random rx_clk phases,
+which crc_start keeps, and its traffic carries the kept bursts as well. Its
+rounds now run at the lane offsets of part 2 instead of the reset's, with
+other random draws.
+
+On release 3.2's RTL, which starts the CRC at 0, the run stops at the first
+all-00 word with "cycle 46 channel 3: crc_start: all-00 word, burst 0,
+returned on sch_rd, expected a reissue for its CRC error" (case
+``crc_start_release32`` of ``make test-crc-start-cases``). With
+``+keep_going`` every channel fails all three checks, for example::
+
+    crc_start channel 0: 0 of 20 all-00 words and 0 of 31 old-start bursts reissued (0 in a request of their own), 20 and 31 returned; 0 of 985 phy_tx CRCs as the model, the all-zero burst's 00
+
 Running
 -------
 
@@ -396,11 +465,12 @@
 * After a reset has cleared the receive side, ``cfg_ack`` falls within
   6 + 2 p cycles of the assertion and stays low, however long it waits, until
   the next request has loaded. It never falls otherwise.
-* Every ``rx_out_valid`` carries the next expected burst, intact and without
-  error flags, decoded with the offsets of the last ``cfg_ack``. A burst that
-  meets an asserted reset is never received. Bursts still in flight when a
-  reset is asserted may come out or be dropped, in order, until traffic
-  resumes. ``rx_out_lost`` stays 0.
+* Every ``rx_out_valid`` carries the next expected burst, intact, decoded
+  with the offsets of the last ``cfg_ack``, and without error flags unless it
+  is one of the CRC start bursts below. A burst that meets an asserted reset
+  is never received. Bursts still in flight when a reset is asserted may come
+  out or be dropped, in order, until traffic resumes. ``rx_out_lost`` stays
+  0.
 
 =======================================  =========================================
 run                                      what it adds
@@ -412,6 +482,36 @@
                                          lose none
 =======================================  =========================================
 
+Every run also checks ECO 3's CRC start at the partition's ports:
+
+* While traffic runs, the bench writes a burst on ``tx_in`` in 60% of the
+  cycles, the all-zero burst and ``d[0]`` alone first. Each must leave on
+  ``phy_tx`` in the fourth cycle after the bench drives it, through the three
+  registers, with the model's symbols. Group 0 is compared first, so a CRC
+  that differs is reported as such, for example "transmit burst 0: CRC 00 in
+  group 0, the model gives f5".
+* Of every eight bursts received, one is a burst of all ``00`` symbols and
+  one is closed with the CRC started at 0. An all-00 burst waits for a word
+  that holds no earlier burst's tail and is followed by a gap, so both of its
+  words are all ``00``, except in the gap-free train. Each must come out on
+  ``rx_out`` with its data, ``rx_out_crc_err`` high and ``rx_out_code_err``
+  low.
+
+A run fails if no all-00 burst, no pair of all-00 words or no old-start burst
+came out flagged, or if no transmit burst was checked. It prints the counts
+just before ``BENCH PASS``, for example::
+
+    CRC start: 18 all-00 bursts (18 in two words of 00) and 15 old-start bursts with rx_out_crc_err, 136 of 136 transmit CRCs as the model
+
+These checks go into the four runs that sign-off already has, not into a run
+of their own, so the partition's configuration keeps its runs, and the start
+is checked at every rx_clk ratio and phase that the runs cover, the gap-free
+train included. The transmit bursts take a generator of their own. On release
+3.2's RTL the first run fails with "cycle 102: transmit burst 0: CRC 00 in
+group 0, the model gives f5", and from then on every good burst comes out
+flagged and every kept burst without its flag (case
+``crc_start_chan_release32``).
+
 ``rx_demap``'s ``out_valid`` without its reset is a survivor that no legal
 run shows. It is cleared one cycle late in the first cycle of an
 ``rx_rst_n``, and in that cycle the buffer write is held by the same
@@ -424,9 +524,10 @@
 decoder: the ``out_valid`` survivor).
 
 ``lanecodec_ref_tb`` checks the reference model on its own against the coding
-examples of the Ukulele-LaneCodec plan (section Symbol coding) and its pointer
-code example (section Elastic buffer). ``eb_pointer_tb`` walks the elastic
-buffer's pointer code at depths 3 to 6 for three laps.
+examples of the Ukulele-LaneCodec plan (section Symbol coding), with the CRC
+examples of ECO 3's start given above, and its pointer code example (section
+Elastic buffer). ``eb_pointer_tb`` walks the elastic buffer's pointer code at
+depths 3 to 6 for three laps.
 
 Not checked
 -----------
