--- a/design.json
+++ b/design.json
@@ -107,7 +107,8 @@
       "+test=resets_alone +seed=8",
       "+test=resets_together +seed=9",
       "+test=rx_slow +seed=10",
-      "+test=replay_scenarios +seed=11"
+      "+test=replay_scenarios +seed=11",
+      "+test=retry_limit_reset +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/lanecodec_ref_pkg.sv
+++ b/tb/lanecodec_ref_pkg.sv
@@ -15,7 +15,7 @@
   localparam logic [7:0] ADDR_RETRY_LIMIT = 8'h02;
 
   localparam int ERR_LATENCY_RESET = 16;
-  localparam int RETRY_LIMIT_RESET = 4;
+  localparam int RETRY_LIMIT_RESET = 8;
 
   // A reset acts on every dfi_clk output within this many cycles of its
   // assertion: two synchronizer stages, two pipeline stages and the output
@@ -439,6 +439,7 @@
     // registers
     int err_latency;
     int retry_limit;
+    int retry_limit_next;
     logic [39:0] lane_offset;
 
     // replay buffer
@@ -523,6 +524,7 @@
     function void clear();
       err_latency = ERR_LATENCY_RESET;
       retry_limit = RETRY_LIMIT_RESET;
+      retry_limit_next = 0;
       lane_offset = '0;
       entry_data.delete();
       entry_tag.delete();
@@ -745,7 +747,7 @@
         end
         ADDR_RETRY_LIMIT: begin
           value = int'(data[3:0]);
-          if (value >= 1) retry_limit = value;
+          if (value >= 1) retry_limit_next = value;
         end
         default: ;
       endcase
@@ -817,6 +819,12 @@
 
       if (!failed && mode == MODE_REPLAY && notice_xfer && rp >= wr) mode = MODE_NORMAL;
 
+      // A failure in the packet's own cycle still meets the old limit.
+      if (retry_limit_next > 0) begin
+        retry_limit = retry_limit_next;
+        retry_limit_next = 0;
+      end
+
       // Every departure so far has had its flag, so the record is cleared: a
       // longer latency must not tap one of them a second time.
       if (el_wait && cycle > el_cycle && wr == ack && mode == MODE_NORMAL) begin
--- a/tb/lanecodec_tb.sv
+++ b/tb/lanecodec_tb.sv
@@ -152,6 +152,25 @@
   bit      rx_force [CHANNELS] = '{default: 0};
   bit      rx_pause [CHANNELS] = '{default: 0};
 
+  // one burst per channel that fails at every send, watched at the ports
+  bit      watch_on [CHANNELS] = '{default: 0};
+  word_t   watch_symbols [CHANNELS];
+  tag_t    watch_tag [CHANNELS];
+  int      watch_latency [CHANNELS] = '{default: ERR_LATENCY_RESET};
+  int      watch_limit [CHANNELS] = '{default: RETRY_LIMIT_RESET};
+  int      watch_due [CHANNELS] = '{default: -1};
+  int      watch_sends [CHANNELS] = '{default: 0};
+  int      watch_notices [CHANNELS] = '{default: 0};
+  int      watch_failures [CHANNELS] = '{default: 0};
+  int      watch_flag_cycle [CHANNELS] = '{default: -10};
+  bit      watch_done [CHANNELS] = '{default: 0};
+
+  // a RETRY_LIMIT packet timed to one failure of that burst
+  int      watch_packet_value [CHANNELS] = '{default: -1};
+  int      watch_packet_failure [CHANNELS] = '{default: 0};
+  bit      watch_packet_early [CHANNELS] = '{default: 0};
+  bit      watch_packet_sent [CHANNELS] = '{default: 0};
+
   // ready patterns: sch_rd, sch_rrq, sch_wrp
   bit ready_now [CHANNELS][3];
   int ready_left [CHANNELS][3];
@@ -445,6 +464,23 @@
     return p;
   endfunction
 
+  // The watched burst's planned RETRY_LIMIT packet goes in the flag cycle of
+  // its failure n (early) or in the cycle in which that failure is seen.
+  function automatic bit watch_packet(int ch, int c, write_out_t o, ref write_in_t i);
+    bit due;
+    if (!watch_on[ch] || watch_packet_failure[ch] == 0 || watch_packet_sent[ch] || o.wr_ready !== 1) return 0;
+    if (watch_packet_early[ch])
+      due = i.err === 1 && c == watch_due[ch] && watch_failures[ch] == watch_packet_failure[ch] - 1;
+    else
+      due = c == watch_flag_cycle[ch] + 1 && watch_failures[ch] == watch_packet_failure[ch];
+    if (!due) return 0;
+    i.wr_valid = 1;
+    i.wr_tag = config_tag(ADDR_RETRY_LIMIT);
+    i.wr_data = 256'(watch_packet_value[ch]);
+    watch_packet_sent[ch] = 1;
+    return 1;
+  endfunction
+
   function automatic void offer_write(int ch, int c, write_out_t o, ref write_in_t i);
     packet_t p;
     bit failing;
@@ -453,6 +489,8 @@
     i.wr_valid = 0;
     failing = wm[ch].failure_now(c);
 
+    if (watch_packet(ch, c, o, i)) return;
+
     if (failing && failure_packet_armed[ch] && o.wr_ready === 1) begin
       i.wr_valid = 1;
       i.wr_tag = failure_packet[ch].tag;
@@ -502,6 +540,39 @@
     return next_ready(ch, 2);
   endfunction
 
+  // sch_fault must rise 2 cycles after the flag of the failure that reaches
+  // the limit, and not before
+  function automatic void watch_check(int ch, int c, write_out_t o);
+    if (!watch_on[ch] || watch_done[ch]) return;
+    if (o.fault === 1) begin
+      watch_done[ch] = 1;
+      if (watch_failures[ch] != watch_limit[ch])
+        report(c, ch, $sformatf("retry limit: sch_fault rose after %0d failures of burst %06h, expected after %0d",
+                                watch_failures[ch], watch_tag[ch], watch_limit[ch]));
+      else if (c != watch_flag_cycle[ch] + 2)
+        report(c, ch, $sformatf("retry limit: sch_fault rose %0d cycles after the last flag, expected 2",
+                                c - watch_flag_cycle[ch]));
+    end else if (watch_failures[ch] >= watch_limit[ch] && c >= watch_flag_cycle[ch] + 2) begin
+      watch_done[ch] = 1;
+      report(c, ch, $sformatf("retry limit: sch_fault low after failure %0d of burst %06h, expected high",
+                              watch_failures[ch], watch_tag[ch]));
+    end
+  endfunction
+
+  // sends, notices and flags of the watched burst
+  function automatic void watch_count(int ch, int c, write_out_t o, write_in_t i);
+    if (!watch_on[ch]) return;
+    if (o.tx_en === 1 && o.tx_sym === watch_symbols[ch]) begin
+      watch_sends[ch]++;
+      watch_due[ch] = c + watch_latency[ch];
+    end
+    if (o.wrp_valid === 1 && o.wrp_tag === watch_tag[ch] && i.wrp_ready === 1) watch_notices[ch]++;
+    if (i.err === 1 && c == watch_due[ch]) begin
+      watch_failures[ch]++;
+      watch_flag_cycle[ch] = c;
+    end
+  endfunction
+
   task automatic step_channel(int ch, int c);
     write_out_t wo;
     write_in_t wi;
@@ -527,6 +598,7 @@
                c, dfi_rst_n, rx_rst_n[ch], wo.wr_ready, wr_valid[ch], wo.tx_en, wo.tx_sym[31:0], wo.wrp_valid,
                wo.wrp_tag, wo.fault, ro.rd_valid, ro.rd_tag, ro.rrq_valid, ro.rrq_tag, ro.rrq_len, ro.restart);
     if (script_on) script_check(ch, c, wo);
+    watch_check(ch, c, wo);
     wm[ch].check(c, wo);
     rm[ch].check(c, ro);
 
@@ -575,6 +647,7 @@
       if (ro.restart === 1) restarts_seen[ch]++;
     end
 
+    watch_count(ch, c, wo, wi);
     wm[ch].advance(c, wi, wo);
     rm[ch].advance(c, rd_go, rrq_go);
   endtask
@@ -931,6 +1004,8 @@
     cycles(length / 4);
     policy[3].stuck_entry = wm[3].wr + 3;
     cycles(length / 4);
+    // at ERR_LATENCY 48 the last failure comes after the second quarter
+    for (int n = 0; n < RETRY_LIMIT_RESET * (latency + 8) && wm[3].mode != MODE_FAULT; n++) @(posedge dfi_clk);
     if (wm[3].mode != MODE_FAULT) report(cycle, 3, "fault not reached");
     cycles(length / 2);
     drain();
@@ -1320,6 +1395,134 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // RETRY_LIMIT after dfi_rst_n and by packet
+  // ---------------------------------------------------------------------------
+
+  // The failure at which sch_fault must rise, when the round starts from the
+  // reset value. A packet counts from the cycle after its own.
+  function automatic int limit_expected(int value, int failure, bit early);
+    int first;
+    if (value < 1) return RETRY_LIMIT_RESET;
+    if (failure == 0) return value;
+    first = early ? failure : failure + 1;
+    return value > first ? value : first;
+  endfunction
+
+  // One burst on every channel, flagged by the device at each send until
+  // sch_fault rises, then dfi_rst_n.
+  task automatic retry_round(int round);
+    packet_t p;
+    string packet;
+    int latency, n;
+    latency = 0;
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      p.tag = {8'h7E, 8'(round), 8'(ch)};
+      p.data = write_rng[ch].burst();
+      watch_symbols[ch] = encode(p.data);
+      watch_tag[ch] = p.tag;
+      watch_due[ch] = -1;
+      watch_sends[ch] = 0;
+      watch_notices[ch] = 0;
+      watch_failures[ch] = 0;
+      watch_flag_cycle[ch] = -10;
+      watch_done[ch] = 0;
+      watch_packet_sent[ch] = 0;
+      if (watch_latency[ch] > latency) latency = watch_latency[ch];
+      policy[ch].stuck_entry = wm[ch].wr;
+      packets[ch].push_back(p);
+      watch_on[ch] = 1;
+    end
+
+    n = 0;
+    while (!(watch_done[0] && watch_done[1] && watch_done[2] && watch_done[3]) && n < 16 * (latency + 8) + 40) begin
+      @(posedge dfi_clk);
+      n++;
+    end
+    cycles(latency + 8);
+
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      if (!watch_done[ch])
+        report(cycle, ch, $sformatf("retry limit: sch_fault low after %0d failures of burst %06h, expected high after %0d",
+                                    watch_failures[ch], watch_tag[ch], watch_limit[ch]));
+      if (watch_sends[ch] != watch_limit[ch])
+        report(cycle, ch, $sformatf("retry limit: burst %06h sent %0d times, expected %0d", watch_tag[ch],
+                                    watch_sends[ch], watch_limit[ch]));
+      if (watch_notices[ch] != watch_limit[ch] - 1)
+        report(cycle, ch, $sformatf("retry limit: %0d notices of burst %06h, expected %0d", watch_notices[ch],
+                                    watch_tag[ch], watch_limit[ch] - 1));
+      if (watch_packet_failure[ch] > 0 && !watch_packet_sent[ch])
+        report(cycle, ch, $sformatf("retry limit: no RETRY_LIMIT packet at failure %0d", watch_packet_failure[ch]));
+      if (watch_packet_value[ch] < 0) packet = "no packet";
+      else if (watch_packet_failure[ch] == 0) packet = $sformatf("RETRY_LIMIT %0d before the burst", watch_packet_value[ch]);
+      else if (watch_packet_early[ch])
+        packet = $sformatf("RETRY_LIMIT %0d before failure %0d", watch_packet_value[ch], watch_packet_failure[ch]);
+      else
+        packet = $sformatf("RETRY_LIMIT %0d in the cycle of failure %0d", watch_packet_value[ch], watch_packet_failure[ch]);
+      $display("retry round %0d channel %0d: %s, sch_fault after failure %0d, expected after %0d", round, ch, packet,
+               watch_failures[ch], watch_limit[ch]);
+      watch_on[ch] = 0;
+      watch_packet_value[ch] = -1;
+      watch_packet_failure[ch] = 0;
+      watch_limit[ch] = RETRY_LIMIT_RESET;
+      policy[ch].stuck_entry = -1;
+    end
+
+    drive_dfi_reset(8);
+    for (int ch = 0; ch < CHANNELS; ch++) watch_latency[ch] = ERR_LATENCY_RESET;
+    settle();
+  endtask
+
+  task automatic run_retry_limit_reset();
+    // no RETRY_LIMIT packet since the power-up reset
+    retry_round(0);
+
+    for (int round = 0; round < 4; round++) begin
+      // Every value from 0 to 15 once over the four rounds. Values 2 to 7
+      // go just before failure n = value (fault at n) or in the cycle in
+      // which it is seen (fault at n + 1), so that the fault tells the
+      // cycle in which the new limit took effect.
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        int value;
+        value = 4 * round + (ch + round) % 4;
+        watch_packet_value[ch] = value;
+        if (value <= 1) begin
+          configure(ch, value_packet(ADDR_RETRY_LIMIT, value));
+        end else if (value < RETRY_LIMIT_RESET) begin
+          watch_packet_failure[ch] = value;
+          watch_packet_early[ch] = value % 2 == 0;
+        end else begin
+          watch_packet_failure[ch] = 2;
+          watch_packet_early[ch] = 1;
+        end
+        watch_limit[ch] = limit_expected(value, watch_packet_failure[ch], watch_packet_early[ch]);
+      end
+      settle();
+      retry_round(2 * round + 1);
+
+      // the reset value again after dfi_rst_n, in two rounds behind other
+      // packets
+      if (round % 2 == 1) begin
+        for (int ch = 0; ch < CHANNELS; ch++) begin
+          watch_latency[ch] = round == 1 ? 1 : 48;
+          configure(ch, lane_packet(random_offsets(run_rng)));
+          configure(ch, value_packet(ADDR_ERR_LATENCY, watch_latency[ch]));
+        end
+        settle();
+        for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
+      end
+      retry_round(2 * round + 2);
+    end
+
+    // writes resume on every channel
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      policy[ch] = full_rate();
+      policy[ch].rx_pct = 50;
+    end
+    cycles(100);
+    drain();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Replay scenarios of the write replay models
   // ---------------------------------------------------------------------------
 
@@ -1725,6 +1928,7 @@
       "resets_together":  run_resets_together();
       "rx_slow":          run_rx_slow();
       "replay_scenarios": run_replay_scenarios();
+      "retry_limit_reset": run_retry_limit_reset();
       default: fail_now($sformatf("unknown test %s", test));
     endcase
     finish_run();
