// Self-checking testbench of lanecodec, one run per +test
`timescale 1ns/1ps

`define LANECODEC_TB_CHANNEL(c) \
    .rx_clk``c            (rx_clk[c]), \
    .rx_rst``c``_n        (rx_rst_n[c]), \
    .sch_wr``c``_valid    (wr_valid[c]), \
    .sch_wr``c``_ready    (wr_ready[c]), \
    .sch_wr``c``_data     (wr_data[c]), \
    .sch_wr``c``_tag      (wr_tag[c]), \
    .sch_wrp``c``_valid   (wrp_valid[c]), \
    .sch_wrp``c``_ready   (wrp_ready[c]), \
    .sch_wrp``c``_tag     (wrp_tag[c]), \
    .sch_rd``c``_valid    (rd_valid[c]), \
    .sch_rd``c``_ready    (rd_ready[c]), \
    .sch_rd``c``_data     (rd_data[c]), \
    .sch_rd``c``_tag      (rd_tag[c]), \
    .sch_rd``c``_restart  (rd_restart[c]), \
    .sch_rrq``c``_valid   (rrq_valid[c]), \
    .sch_rrq``c``_ready   (rrq_ready[c]), \
    .sch_rrq``c``_tag     (rrq_tag[c]), \
    .sch_rrq``c``_len     (rrq_len[c]), \
    .sch_fault``c         (fault[c]), \
    .phy_tx``c``_en       (tx_en[c]), \
    .phy_tx``c``_sym      (tx_sym[c]), \
    .phy_rx``c``_valid    (rx_valid[c]), \
    .phy_rx``c``_sym      (rx_sym[c]), \
    .phy_err``c           (phy_err[c])

module lanecodec_tb;
  import lanecodec_ref_pkg::*;

  localparam int WATCHDOG_CYCLES = 30000;
  localparam int ERRORS_SHOWN = 40;

  // run options
  string test = "workload";
  int seed = 1;
  real period_ns = 1.0;
  bit keep_going = 0;
  int trace_channel = -1;

  // clocks and resets
  int period_ps = 1000;
  logic dfi_clk = 0;
  logic scan_clk = 0;
  logic dfi_rst_n = 0;
  logic rx_clk [CHANNELS] = '{default: 0};
  logic rx_rst_n [CHANNELS] = '{default: 0};
  int rx_period_ps [CHANNELS] = '{default: 1000};
  int rx_phase_ps [CHANNELS] = '{default: 137};
  int rx_step_ps [CHANNELS] = '{default: 0};
  int rx_step_left [CHANNELS] = '{default: 0};
  longint rx_rst_time_ps [CHANNELS] = '{default: 0};
  bit started = 0;
  int cycle = 0;

  // test pins
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // channel ports
  logic         wr_valid [CHANNELS] = '{default: 0};
  wire          wr_ready [CHANNELS];
  logic [255:0] wr_data [CHANNELS] = '{default: '0};
  logic [23:0]  wr_tag [CHANNELS] = '{default: '0};
  wire          wrp_valid [CHANNELS];
  logic         wrp_ready [CHANNELS] = '{default: 0};
  wire [23:0]   wrp_tag [CHANNELS];
  wire          rd_valid [CHANNELS];
  logic         rd_ready [CHANNELS] = '{default: 0};
  wire [255:0]  rd_data [CHANNELS];
  wire [23:0]   rd_tag [CHANNELS];
  wire          rd_restart [CHANNELS];
  wire          rrq_valid [CHANNELS];
  logic         rrq_ready [CHANNELS] = '{default: 0};
  wire [23:0]   rrq_tag [CHANNELS];
  wire [23:0]   rrq_len [CHANNELS];
  wire          fault [CHANNELS];
  wire          tx_en [CHANNELS];
  wire [335:0]  tx_sym [CHANNELS];
  logic         rx_valid [CHANNELS] = '{default: 0};
  logic [335:0] rx_sym [CHANNELS] = '{default: '0};
  logic         phy_err [CHANNELS] = '{default: 0};

  lanecodec dut (
    .dfi_clk   (dfi_clk),
    .scan_clk  (scan_clk),
    .dfi_rst_n (dfi_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    `LANECODEC_TB_CHANNEL(0),
    `LANECODEC_TB_CHANNEL(1),
    `LANECODEC_TB_CHANNEL(2),
    `LANECODEC_TB_CHANNEL(3)
  );

  // ---------------------------------------------------------------------------
  // Models and traffic settings
  // ---------------------------------------------------------------------------

  write_model wm [CHANNELS];
  read_model rm [CHANNELS];
  prng write_rng [CHANNELS];
  prng device_rng [CHANNELS];
  prng ready_rng [CHANNELS];
  prng rx_rng [CHANNELS];
  prng run_rng;

  typedef struct {
    int write_pct;
    int config_pct;
    bit config_latency;
    int wrp_pct;
    int rd_pct;
    int rrq_pct;
    int stall;
    int rx_pct;
    int rx_every;
    int rx_error_pct;
    int rx_flag_pct;
    int rx_start_pct;
    int flag_pct;
    int flag_replay_pct;
    int flag_noise_pct;
    bit flag_unrecorded;
    int stuck_entry;
  } policy_t;

  typedef struct {
    tag_t   tag;
    burst_t data;
  } packet_t;

  policy_t policy [CHANNELS];

  // directed stimulus
  packet_t packets [CHANNELS][$];
  bit      failure_packet_armed [CHANNELS] = '{default: 0};
  packet_t failure_packet [CHANNELS];
  int      failure_packets_sent [CHANNELS] = '{default: 0};
  bit      write_on_failure [CHANNELS] = '{default: 0};
  bit      write_force [CHANNELS] = '{default: 0};
  int      fail_next [CHANNELS] = '{default: 0};
  int      fail_replayed_next [CHANNELS] = '{default: 0};
  bit      hold_last_notice [CHANNELS] = '{default: 0};
  int      last_notice_failures [CHANNELS] = '{default: 0};
  int      flag_quiet_until [CHANNELS] = '{default: 0};
  bit      rx_force [CHANNELS] = '{default: 0};
  bit      rx_pause [CHANNELS] = '{default: 0};

  // one burst per channel that fails at every send, watched at the ports
  bit      watch_on [CHANNELS] = '{default: 0};
  word_t   watch_symbols [CHANNELS];
  tag_t    watch_tag [CHANNELS];
  int      watch_latency [CHANNELS] = '{default: ERR_LATENCY_RESET};
  int      watch_limit [CHANNELS] = '{default: RETRY_LIMIT_RESET};
  int      watch_due [CHANNELS] = '{default: -1};
  int      watch_sends [CHANNELS] = '{default: 0};
  int      watch_notices [CHANNELS] = '{default: 0};
  int      watch_failures [CHANNELS] = '{default: 0};
  int      watch_flag_cycle [CHANNELS] = '{default: -10};
  bit      watch_done [CHANNELS] = '{default: 0};

  // a RETRY_LIMIT packet timed to one failure of that burst
  int      watch_packet_value [CHANNELS] = '{default: -1};
  int      watch_packet_failure [CHANNELS] = '{default: 0};
  bit      watch_packet_early [CHANNELS] = '{default: 0};
  bit      watch_packet_open [CHANNELS] = '{default: 0};
  bit      watch_packet_sent [CHANNELS] = '{default: 0};
  int      watch_notice_cycle [CHANNELS] = '{default: -10};

  // With no fault expected (watch_limit 0) the burst counts as done at
  // failure watch_stop, and the device stops flagging it there if watch_ack
  // is set. Otherwise dfi_rst_n ends its replay.
  int      watch_stop [CHANNELS] = '{default: 0};
  packet_t watch_behind [CHANNELS][$];
  string   watch_note [CHANNELS];
  bit      watch_ack [CHANNELS] = '{default: 0};
  bit      watch_fault_seen [CHANNELS] = '{default: 0};

  // A scheduler that writes groups of bursts at full rate while RETRY_LIMIT is
  // 0 and starts a group only after load_gap cycles with no write and no
  // notice.
  bit      load_on [CHANNELS] = '{default: 0};
  int      load_group [CHANNELS];
  int      load_gap [CHANNELS];
  int      load_groups [CHANNELS];
  int      load_written [CHANNELS];
  int      load_quiet [CHANNELS];
  int      load_tags [CHANNELS] = '{default: 0};
  tag_t    load_newest_tag [CHANNELS];
  int      load_newest_cycle [CHANNELS];
  int      load_rounds [CHANNELS];
  int      load_notices [CHANNELS];
  int      load_notice_cycle [CHANNELS];
  bit      load_fault_seen [CHANNELS];

  // A scheduler that has held its port in an endless replay with the limit
  // at 0 and ends it with a RETRY_LIMIT packet offered while sch_wr_ready is
  // low. The oldest burst is watched, so its failures give the count.
  typedef enum int { EXIT_WITHDRAW, EXIT_KEEP, EXIT_RESET_OFFER } exit_after_t;

  typedef struct {
    int          bursts;
    int          latency;
    bit          wait_notice;
    bit          decoys;
    int          early_value;
    int          value;
    int          failure;
    bit          on_restart;
    int          delay;
    int          length;
    int          next_value;
    int          stop;
    bit          ack;
    exit_after_t after;
  } exit_plan_t;

  bit         exit_on [CHANNELS] = '{default: 0};
  exit_plan_t exit_plan [CHANNELS];
  int         exit_limit [CHANNELS] = '{default: 0};
  int         exit_written [CHANNELS];
  bit         exit_latency_sent [CHANNELS];
  int         exit_offer_cycle [CHANNELS];
  int         exit_taken_cycle [CHANNELS];
  int         exit_open_cycle [CHANNELS];
  int         exit_fault_cycle [CHANNELS];
  int         exit_fault_failure [CHANNELS];
  int         exit_held_from [CHANNELS];
  int         exit_opened [CHANNELS];
  int         exit_late_notices [CHANNELS];
  int         exit_late_sends [CHANNELS];
  bit         exit_resetting [CHANNELS] = '{default: 0};
  int         exit_reset_cycle [CHANNELS];
  int         exit_reset_taken [CHANNELS];

  // Receive bursts that fail the CRC only because it starts at 0xFF (ECO 3):
  // a word of all 00 symbols, and a burst closed with the CRC started at 0.
  // Each is kept by its sequence number until it ends on sch_rrq or sch_rd.
  // Alone, it goes in with nothing else pending, so its request must hold
  // it alone.
  bit          start_on = 0;
  int          start_mix_pct = 0;
  start_kind_t start_plan [CHANNELS][$];
  bit          start_alone [CHANNELS] = '{default: 0};
  int          start_pending [CHANNELS][int];
  int          start_sent [CHANNELS][3];
  int          start_reissued [CHANNELS][3];
  int          start_returned [CHANNELS][3];
  int          start_own [CHANNELS] = '{default: 0};
  int          tx_crc_checked [CHANNELS] = '{default: 0};
  int          tx_crc_wrong [CHANNELS] = '{default: 0};
  int          tx_zero_crc [CHANNELS] = '{default: -1};

  // ready patterns: sch_rd, sch_rrq, sch_wrp
  bit ready_now [CHANNELS][3];
  int ready_left [CHANNELS][3];

  // receive driver
  logic [39:0] rx_offsets [CHANNELS] = '{default: '0};
  word_t       rx_tail [CHANNELS];
  logic [39:0] rx_tail_offsets [CHANNELS];
  bit          rx_tail_pending [CHANNELS] = '{default: 0};
  int          rx_index [CHANNELS] = '{default: 0};
  int          rx_epoch [CHANNELS] = '{default: 0};
  longint      rx_last_ps [CHANNELS] = '{default: 0};
  longint      rx_old_until_ps [CHANNELS] = '{default: 0};
  int          rx_cycle [CHANNELS] = '{default: 0};
  int          rx_sent [CHANNELS] = '{default: 0};
  int          rx_flags_sent [CHANNELS] = '{default: 0};
  int          rx_late [CHANNELS] = '{default: 0};

  // counts
  int writes [CHANNELS] = '{default: 0};
  int returns [CHANNELS] = '{default: 0};
  int requests [CHANNELS] = '{default: 0};
  int reissued [CHANNELS] = '{default: 0};
  int restarts_seen [CHANNELS] = '{default: 0};
  int errors_seen = 0;

  // sustained window and latency figures
  bit window_on = 0;
  int window_start = 0;
  int window_cycles = 0;
  longint window_start_ps = 0;
  longint window_end_ps = 0;
  int window_writes [CHANNELS] = '{default: 0};
  int window_returns [CHANNELS] = '{default: 0};
  bit measure_writes = 0;
  int accept_cycles [CHANNELS][$];
  int wr_latency_max = 0;
  int wr_latency_count = 0;

  // ---------------------------------------------------------------------------
  // Time
  // ---------------------------------------------------------------------------

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // dfi_clk rising edges at or before time t
  function automatic int edges_until(longint t);
    longint first;
    first = period_ps - period_ps / 2;
    if (t < first) return 0;
    return int'((t - first) / period_ps) + 1;
  endfunction

  task automatic delay_ps(longint ps);
    #(real'(ps) / 1000.0);
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge dfi_clk);
  endtask

  // Event controls inside a fork take a constant index, because a fork's
  // own variables are lost there in the Verilator build.
  task automatic rx_edges(int ch, int n);
    repeat (n) begin
      case (ch)
        0: @(posedge rx_clk[0]);
        1: @(posedge rx_clk[1]);
        2: @(posedge rx_clk[2]);
        default: @(posedge rx_clk[3]);
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin : dfi_clock
    wait (started);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) dfi_clk = 1;
      #(real'(period_ps / 2) / 1000.0) dfi_clk = 0;
    end
  end

  initial begin : scan_clock
    wait (started);
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge dfi_clk) cycle++;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_rx
    initial begin : rx_clock
      int period;
      wait (started);
      #(real'(rx_phase_ps[ch]) / 1000.0);
      forever begin
        period = rx_period_ps[ch];
        if (rx_step_left[ch] > 0) begin
          period += rx_step_ps[ch];
          rx_step_left[ch]--;
        end
        rx_clk[ch] = 1;
        #(real'(period / 2) / 1000.0);
        rx_clk[ch] = 0;
        #(real'(period - period / 2) / 1000.0);
      end
    end

    always @(negedge rx_clk[ch]) if (started) drive_rx(ch);
    always @(posedge rx_clk[ch]) if (started) capture_rx(ch);
  end

  // ---------------------------------------------------------------------------
  // PHY receive side
  // ---------------------------------------------------------------------------

  // Once sch_wr_ready has risen after a handshake, the receive side holds
  // the register's offsets, even before the falling edge has checked it.
  function automatic bit offsets_loaded(int ch);
    return wm[ch].ready_settled() || (!wm[ch].resetting && wm[ch].hold == HOLD_RISE && wr_ready[ch] === 1);
  endfunction

  function automatic start_kind_t start_pick(int ch);
    if (start_plan[ch].size() > 0) return start_plan[ch].pop_front();
    if (policy[ch].rx_start_pct > 0 && rx_rng[ch].percent(policy[ch].rx_start_pct))
      return rx_rng[ch].percent(50) ? START_ZERO_WORD : START_OLD_CRC;
    return START_GOOD;
  endfunction

  // The model must see a CRC error and nothing else, so that the CRC is the
  // only cause of the reissue.
  function automatic void start_note(int ch, int index, start_kind_t kind, burst_t data, word_t burst);
    burst_decode_t r;
    r = decode(burst);
    if (!r.crc_error || r.unused || r.illegal || r.data !== data)
      report(cycle, ch, $sformatf("crc_start: the model decodes %s %0d with CRC %b, unused %b, illegal %b",
                                  start_name(kind), index, r.crc_error, r.unused, r.illegal));
    start_pending[ch][index] = 2 * int'(kind) + int'(start_alone[ch]);
    start_sent[ch][kind]++;
  endfunction

  // Every burst on phy_tx carries in group 0 the model's CRC of its data, and
  // no burst kept above comes back on sch_rd.
  function automatic void start_check(int ch, int c, write_out_t o, read_out_t r);
    logic [7:0] sent, expected;
    int index, kind;
    if (o.tx_en === 1) begin
      sent = group0_crc(o.tx_sym);
      expected = crc8(decode(o.tx_sym).data);
      if (decode(o.tx_sym).data === '0) tx_zero_crc[ch] = int'(sent);
      if (sent !== expected) begin
        report(c, ch, $sformatf("crc_start: phy_tx burst with CRC %02h in group 0, the model gives %02h for its data",
                                sent, expected));
        tx_crc_wrong[ch]++;
      end else begin
        tx_crc_checked[ch]++;
      end
    end
    if (r.rd_valid === 1 && start_pending[ch].exists(int'(r.rd_tag))) begin
      index = int'(r.rd_tag);
      kind = start_pending[ch][index] / 2;
      report(c, ch, $sformatf("crc_start: %s, burst %0d, returned on sch_rd, expected a reissue for its CRC error",
                              start_name(kind), index));
      start_returned[ch][kind]++;
      start_pending[ch].delete(index);
    end
    if (r.restart === 1) start_pending[ch].delete();
  endfunction

  // A request that transfers ends every kept burst in its run.
  function automatic void start_count(int ch, int c, read_out_t r);
    int pending [int];
    pending = start_pending[ch];
    foreach (pending[index]) begin
      int kind;
      if (index < int'(r.rrq_tag) || index >= int'(r.rrq_tag) + int'(r.rrq_len)) continue;
      kind = pending[index] / 2;
      if (pending[index] % 2 == 1) begin
        if (int'(r.rrq_tag) != index || r.rrq_len != 1)
          report(c, ch, $sformatf("crc_start: %s, burst %0d, reissued in the run %0d+%0d, expected a request of its own",
                                  start_name(kind), index, r.rrq_tag, r.rrq_len));
        else
          start_own[ch]++;
      end
      start_reissued[ch][kind]++;
      start_pending[ch].delete(index);
    end
  endfunction

  task automatic drive_rx(int ch);
    word_t w, burst;
    burst_t data;
    burst_kind_t kind;
    start_kind_t start;
    bit send;

    rx_cycle[ch]++;
    w = rx_rng[ch].word();
    if (rx_tail_pending[ch]) w = place_tail(w, rx_tail[ch], rx_tail_offsets[ch]);

    if (offsets_loaded(ch) && !rx_pause[ch]) rx_offsets[ch] = wm[ch].lane_offset;

    // bursts of reads issued before an rx_rst{c}_n assertion keep arriving
    send = rx_force[ch] || rx_late[ch] > 0;
    if (rx_late[ch] > 0) rx_late[ch]--;

    // The old offsets hold for bursts captured up to a cycle after the
    // LANE_OFFSET packet, which the receive side can't have loaded by then.
    if (!send && rm[ch].epoch_open() && !rx_pause[ch]
        && ((offsets_loaded(ch) && rx_offsets[ch] == wm[ch].lane_offset) || now_ps() < rx_old_until_ps[ch])) begin
      if (policy[ch].rx_every > 0) send = rx_cycle[ch] % policy[ch].rx_every == 0;
      else send = rx_rng[ch].percent(policy[ch].rx_pct);
    end

    if (send) begin
      kind = KIND_GOOD;
      if (rx_rng[ch].percent(policy[ch].rx_error_pct)) kind = burst_kind_t'(rx_rng[ch].range(1, 3));
      data = rx_rng[ch].burst();
      burst = corrupt(encode(data), kind, rx_rng[ch]);
      if (kind == KIND_GOOD && policy[ch].rx_flag_pct > 0 && rx_rng[ch].percent(policy[ch].rx_flag_pct)) begin
        kind = KIND_ILLEGAL;
        burst = flagged_burst(rx_flags_sent[ch] % FLAG_POSITIONS, rx_rng[ch]);
        rx_flags_sent[ch]++;
      end
      start = kind == KIND_GOOD ? start_pick(ch) : START_GOOD;
      if (start == START_ZERO_WORD) begin
        data = '0;
        burst = '0;
      end else if (start == START_OLD_CRC) begin
        burst = encode_old_start(data);
      end
      rx_index[ch] = rm[ch].add_burst(data, kind == KIND_GOOD && start == START_GOOD);
      rx_epoch[ch] = rm[ch].epoch_id;
      if (start != START_GOOD) start_note(ch, rx_index[ch], start, data, burst);
      w = place_head(w, burst, rx_offsets[ch]);
      rx_tail[ch] = burst;
      rx_tail_offsets[ch] = rx_offsets[ch];
      rx_last_ps[ch] = now_ps();
      rx_sent[ch]++;
      rx_force[ch] = 0;
    end
    rx_tail_pending[ch] = send;
    rx_valid[ch] = send;
    rx_sym[ch] = w;
  endtask

  task automatic capture_rx(int ch);
    longint t;
    t = now_ps();
    rm[ch].rx_edge(t);
    if (rx_valid[ch] !== 1) return;
    rm[ch].capture(rx_epoch[ch], rx_index[ch], edges_until(t), t);
  endtask

  // ---------------------------------------------------------------------------
  // Scheduler and device, once a cycle at the falling edge
  // ---------------------------------------------------------------------------

  function automatic bit next_ready(int ch, int port);
    int pct;
    pct = port == 0 ? policy[ch].rd_pct : port == 1 ? policy[ch].rrq_pct : policy[ch].wrp_pct;
    if (policy[ch].stall == 0) return ready_rng[ch].percent(pct);
    if (ready_left[ch][port] == 0) begin
      ready_now[ch][port] = ready_rng[ch].percent(pct);
      ready_left[ch][port] = ready_rng[ch].range(1, policy[ch].stall);
    end
    ready_left[ch][port]--;
    return ready_now[ch][port];
  endfunction

  function automatic bit device_flag(int ch, int c);
    departure_t d;
    bit flag;
    d = wm[ch].tap_departure(c);
    flag = 0;
    if (wm[ch].tap_recorded(c)) begin
      if (c >= flag_quiet_until[ch]) begin
        if (d.entry == policy[ch].stuck_entry) begin
          flag = 1;
        end else if (d.replayed && fail_replayed_next[ch] > 0) begin
          flag = 1;
          fail_replayed_next[ch]--;
        end else if (!d.replayed && fail_next[ch] > 0) begin
          flag = 1;
          fail_next[ch]--;
        end else begin
          flag = device_rng[ch].percent(d.replayed ? policy[ch].flag_replay_pct : policy[ch].flag_pct);
        end
      end
    end else begin
      flag = policy[ch].flag_unrecorded || device_rng[ch].percent(policy[ch].flag_noise_pct);
    end
    wm[ch].device_receive(c, d, flag);
    return flag;
  endfunction

  function automatic tag_t random_tag(int ch);
    tag_t t;
    t = write_rng[ch].next()[23:0];
    case (write_rng[ch].below(8))
      0: t[23:8] = 16'hFFFE;
      1: t[23:8] = 16'hFFFF ^ (16'd1 << write_rng[ch].below(16));
      default: if (is_config(t)) t[8] = 0;
    endcase
    return t;
  endfunction

  function automatic packet_t lane_packet(logic [39:0] offsets);
    packet_t p;
    p.tag = config_tag(ADDR_LANE_OFFSET);
    p.data = '0;
    p.data[39:0] = offsets;
    return p;
  endfunction

  function automatic packet_t value_packet(logic [7:0] address, int value);
    packet_t p;
    p.tag = config_tag(address);
    p.data = 256'(value);
    return p;
  endfunction

  function automatic logic [39:0] random_offsets(prng rng);
    logic [39:0] o;
    for (int lane = 0; lane < LANES; lane++) o[5*lane +: 5] = 5'(rng.below(21));
    return o;
  endfunction

  // configuration packets mixed into the write stream
  function automatic packet_t random_packet(int ch, int c, bit flag_now);
    packet_t p;
    logic [39:0] o;
    int kind;
    kind = write_rng[ch].below(7);
    case (kind)
      0: begin
        o = random_offsets(write_rng[ch]);
        o[5*write_rng[ch].below(LANES) +: 5] = 5'(write_rng[ch].range(21, 31));
        p = lane_packet(o);
      end
      1: p = value_packet(ADDR_ERR_LATENCY, write_rng[ch].percent(50) ? 0 : write_rng[ch].range(49, 63));
      2: p = value_packet(ADDR_RETRY_LIMIT, 0);
      3: begin
        p.tag = config_tag(8'(write_rng[ch].range(3, 255)));
        p.data = write_rng[ch].burst();
      end
      4: begin
        if (policy[ch].config_latency) p = value_packet(ADDR_ERR_LATENCY, write_rng[ch].range(1, 48));
        else p = value_packet(ADDR_RETRY_LIMIT, 0);
      end
      default: begin
        // RETRY_LIMIT only while no failure is near, so that its first cycle
        // does not matter
        if (wm[ch].fails == 0 && wm[ch].mode == MODE_NORMAL && !wm[ch].failure_now(c) && !flag_now) begin
          p = value_packet(ADDR_RETRY_LIMIT, write_rng[ch].range(3, 15));
        end else begin
          p.tag = config_tag(8'hA5);
          p.data = write_rng[ch].burst();
        end
      end
    endcase
    return p;
  endfunction

  // The watched burst's planned RETRY_LIMIT packet goes in the flag cycle of
  // its failure n (early), in the cycle in which that failure is seen, or in
  // the first cycle in which the port is open after the notice of failure n
  // has transferred (open), which must be the cycle after that transfer.
  function automatic bit watch_packet(int ch, int c, write_out_t o, ref write_in_t i);
    bit due;
    if (!watch_on[ch] || watch_packet_failure[ch] == 0 || watch_packet_sent[ch] || o.wr_ready !== 1) return 0;
    if (watch_packet_open[ch])
      due = watch_failures[ch] == watch_packet_failure[ch] && watch_notices[ch] == watch_packet_failure[ch];
    else if (watch_packet_early[ch])
      due = i.err === 1 && c == watch_due[ch] && watch_failures[ch] == watch_packet_failure[ch] - 1;
    else
      due = c == watch_flag_cycle[ch] + 1 && watch_failures[ch] == watch_packet_failure[ch];
    if (!due) return 0;
    if (watch_packet_open[ch] && c != watch_notice_cycle[ch] + 1)
      report(c, ch, $sformatf("retry limit: sch_wr_ready rose %0d cycles after the last notice of burst %06h, expected 1",
                              c - watch_notice_cycle[ch], watch_tag[ch]));
    i.wr_valid = 1;
    i.wr_tag = config_tag(ADDR_RETRY_LIMIT);
    i.wr_data = 256'(watch_packet_value[ch]);
    watch_packet_sent[ch] = 1;
    return 1;
  endfunction

  function automatic void offer_write(int ch, int c, write_out_t o, ref write_in_t i);
    packet_t p;
    bit failing;
    i.wr_data = write_rng[ch].burst();
    i.wr_tag = random_tag(ch);
    i.wr_valid = 0;
    failing = wm[ch].failure_now(c);

    if (watch_packet(ch, c, o, i)) return;
    if (exit_write(ch, c, o, i)) return;

    if (failing && failure_packet_armed[ch] && o.wr_ready === 1) begin
      i.wr_valid = 1;
      i.wr_tag = failure_packet[ch].tag;
      i.wr_data = failure_packet[ch].data;
      failure_packet_armed[ch] = 0;
      failure_packets_sent[ch]++;
      return;
    end

    if (packets[ch].size() > 0) begin
      p = packets[ch][0];
      i.wr_valid = 1;
      i.wr_tag = p.tag;
      i.wr_data = p.data;
      if (o.wr_ready === 1) begin
        void'(packets[ch].pop_front());
        if (p.tag == config_tag(ADDR_LANE_OFFSET) && offsets_legal(p.data[39:0]) && wm[ch].ready_settled()) begin
          rx_offsets[ch] = wm[ch].lane_offset;
          rx_old_until_ps[ch] = now_ps() + period_ps;
        end
      end
      return;
    end

    if (load_write(ch, o, i)) return;

    if ((failing && write_on_failure[ch]) || write_force[ch]) begin
      i.wr_valid = 1;
      write_force[ch] = 0;
    end else if (write_rng[ch].percent(policy[ch].write_pct)) begin
      i.wr_valid = 1;
      if (write_rng[ch].percent(policy[ch].config_pct)) begin
        p = random_packet(ch, c, i.err === 1 && wm[ch].tap_recorded(c));
        i.wr_tag = p.tag;
        i.wr_data = p.data;
        if (p.tag == config_tag(ADDR_RETRY_LIMIT)) flag_quiet_until[ch] = c + 4;
      end
    end
  endfunction

  function automatic bit notice_ready(int ch, int c, write_out_t o);
    bit ready;
    if (hold_last_notice[ch] && o.wrp_valid === 1 && wm[ch].notice_is_last()) begin
      if (wm[ch].failure_now(c)) begin
        last_notice_failures[ch]++;
        return 1;
      end
      return 0;
    end
    if (exit_notice_ready(ch, c, o, ready)) return ready;
    return next_ready(ch, 2);
  endfunction

  // sch_fault must rise 2 cycles after the flag of the failure that reaches
  // the limit, and not before. With no fault expected it must stay low until
  // the round ends.
  function automatic void watch_check(int ch, int c, write_out_t o);
    if (!watch_on[ch]) return;
    if (watch_limit[ch] == 0) begin
      if (o.fault === 1 && !watch_fault_seen[ch]) begin
        watch_fault_seen[ch] = 1;
        report(c, ch, $sformatf("retry limit: sch_fault rose after %0d failures of burst %06h, expected none",
                                watch_failures[ch], watch_tag[ch]));
      end
      return;
    end
    if (watch_done[ch]) return;
    if (o.fault === 1) begin
      watch_done[ch] = 1;
      if (watch_failures[ch] != watch_limit[ch])
        report(c, ch, $sformatf("retry limit: sch_fault rose after %0d failures of burst %06h, expected after %0d",
                                watch_failures[ch], watch_tag[ch], watch_limit[ch]));
      else if (c != watch_flag_cycle[ch] + 2)
        report(c, ch, $sformatf("retry limit: sch_fault rose %0d cycles after the last flag, expected 2",
                                c - watch_flag_cycle[ch]));
    end else if (watch_failures[ch] >= watch_limit[ch] && c >= watch_flag_cycle[ch] + 2) begin
      watch_done[ch] = 1;
      report(c, ch, $sformatf("retry limit: sch_fault low after failure %0d of burst %06h, expected high",
                              watch_failures[ch], watch_tag[ch]));
    end
  endfunction

  // The group's first write waits for the gap, the others follow at full rate.
  function automatic bit load_write(int ch, write_out_t o, ref write_in_t i);
    if (!load_on[ch] || load_groups[ch] == 0) return 0;
    if (load_written[ch] == 0 && load_quiet[ch] < load_gap[ch]) return 0;
    i.wr_valid = 1;
    i.wr_tag = {8'h7D, 16'(load_tags[ch])};
    if (o.wr_ready !== 1) return 1;
    load_newest_tag[ch] = i.wr_tag;
    load_tags[ch]++;
    load_written[ch]++;
    if (load_written[ch] == load_group[ch]) begin
      load_written[ch] = 0;
      load_groups[ch]--;
    end
    return 1;
  endfunction

  // sch_wr_ready must rise in the cycle after the newest burst's notice, and
  // sch_fault must stay low.
  function automatic void load_check(int ch, int c, write_out_t o);
    if (!load_on[ch]) return;
    if (c == load_newest_cycle[ch] + 1 && o.wr_ready !== 1)
      report(c, ch, $sformatf("load: sch_wr_ready low in the cycle after the notice of burst %06h, the newest",
                              load_newest_tag[ch]));
    if (o.fault === 1 && !load_fault_seen[ch]) begin
      load_fault_seen[ch] = 1;
      report(c, ch, $sformatf("load: sch_fault rose in round %0d with RETRY_LIMIT 0", load_rounds[ch]));
    end
  endfunction

  function automatic void load_count(int ch, int c, write_out_t o, write_in_t i);
    if (!load_on[ch]) return;
    load_quiet[ch]++;
    if (i.wr_valid && o.wr_ready === 1 && !is_config(i.wr_tag)) load_quiet[ch] = 0;
    if (o.wrp_valid === 1 && i.wrp_ready === 1) begin
      load_quiet[ch] = 0;
      load_notices[ch]++;
      if (o.wrp_tag === load_newest_tag[ch]) load_newest_cycle[ch] = c;
      if (c != load_notice_cycle[ch] + 1) load_rounds[ch]++;
      load_notice_cycle[ch] = c;
    end
  endfunction

  function automatic void exit_offer(ref write_in_t i, input logic [7:0] address, input int value);
    i.wr_valid = 1;
    i.wr_tag = config_tag(address);
    i.wr_data = 256'(value);
  endfunction

  // Offers that must change nothing while the limit is 0, one for each
  // replay round. Each carries a non-zero data[3:0].
  function automatic void exit_decoy(int ch, int n, ref write_in_t i);
    case (n % 6)
      0: begin
        i.wr_valid = 1;
        i.wr_tag = {8'h7C, 8'hA0, ADDR_RETRY_LIMIT};
        i.wr_data[3:0] = 4'h1;
      end
      1: exit_offer(i, ADDR_LANE_OFFSET, 3);
      2: exit_offer(i, ADDR_ERR_LATENCY, 5);
      3: exit_offer(i, 8'h03, 3);
      4: exit_offer(i, ADDR_RETRY_LIMIT, 16);
      default: exit_offer(i, ADDR_RETRY_LIMIT, 48);
    endcase
  endfunction

  // The scheduler of an exit round writes its bursts at full rate and keeps
  // the next one offered while the port is held, then offers its RETRY_LIMIT
  // packet in place of that burst from the planned cycle on. The first burst
  // it writes becomes the watched one.
  function automatic bit exit_write(int ch, int c, write_out_t o, ref write_in_t i);
    exit_plan_t p;
    bit due;
    if (!exit_on[ch]) return 0;
    p = exit_plan[ch];

    // around the dfi_rst_n that ends the round
    if (exit_resetting[ch]) begin
      if (dfi_rst_n === 0 && exit_reset_cycle[ch] < 0) exit_reset_cycle[ch] = c;
      if (p.after == EXIT_KEEP) begin
        exit_offer(i, ADDR_RETRY_LIMIT, p.value);
        if (o.wr_ready === 1) begin
          exit_reset_taken[ch] = c;
          exit_on[ch] = 0;
        end
      end else begin
        if (exit_reset_cycle[ch] >= 0 && c >= exit_reset_cycle[ch] + RESET_LAG) exit_on[ch] = 0;
        else if (exit_reset_cycle[ch] >= 0) exit_offer(i, ADDR_RETRY_LIMIT, p.value);
      end
      return 1;
    end

    // The packet is withdrawn once sch_fault has risen, unless kept.
    if (o.fault === 1 && p.after != EXIT_KEEP) return 1;

    if (exit_taken_cycle[ch] >= 0) return 0;

    if (exit_offer_cycle[ch] < 0 && p.failure > 0) begin
      if (p.on_restart)
        due = watch_notices[ch] == p.failure + 1 && c == watch_notice_cycle[ch] + 1;
      else if (p.delay < 0)
        due = i.err === 1 && c == watch_due[ch] && watch_failures[ch] == p.failure - 1;
      else
        due = c == watch_flag_cycle[ch] + 1 + p.delay && watch_failures[ch] == p.failure;
      if (due) exit_offer_cycle[ch] = c;
    end
    if (exit_offer_cycle[ch] >= 0) begin
      if (p.length == 0 || c < exit_offer_cycle[ch] + p.length) begin
        exit_offer(i, ADDR_RETRY_LIMIT, p.value);
        return 1;
      end
      if (p.next_value >= 0) begin
        exit_offer(i, ADDR_RETRY_LIMIT, p.next_value);
        return 1;
      end
    end

    // from the cycle after the first failure, with the port held
    if (exit_offer_cycle[ch] < 0 && watch_failures[ch] > 0 && c > watch_flag_cycle[ch] + 1 && o.wr_ready === 0) begin
      if (p.early_value >= 0) begin
        exit_offer(i, ADDR_RETRY_LIMIT, p.early_value);
        return 1;
      end
      if (p.decoys) begin
        exit_decoy(ch, watch_failures[ch], i);
        return 1;
      end
    end

    if (p.bursts == 0 || exit_written[ch] < p.bursts) begin
      i.wr_valid = 1;
      i.wr_tag = {8'h7C, 16'(exit_written[ch])};
      if (o.wr_ready === 1) begin
        if (exit_written[ch] == 0) begin
          watch_symbols[ch] = encode(i.wr_data);
          watch_tag[ch] = i.wr_tag;
          watch_on[ch] = 1;
        end
        exit_written[ch]++;
      end
    end else if (p.latency > 0 && !exit_latency_sent[ch]) begin
      exit_offer(i, ADDR_ERR_LATENCY, p.latency);
      if (o.wr_ready === 1) exit_latency_sent[ch] = 1;
    end
    return 1;
  endfunction

  // The last notice of each replay round waits for the next failure.
  function automatic bit exit_notice_ready(int ch, int c, write_out_t o, output bit ready);
    if (!exit_on[ch] || exit_resetting[ch] || !exit_plan[ch].wait_notice) return 0;
    ready = !(o.wrp_valid === 1 && wm[ch].notice_is_last()) || wm[ch].failure_now(c);
    return 1;
  endfunction

  // From the first failure the port must stay low until sch_fault rises, or
  // until the device acknowledges the bursts. After the fault the channel must
  // take nothing, offer no notice and send nothing new.
  function automatic void exit_check(int ch, int c, write_out_t o);
    if (!exit_on[ch] || exit_resetting[ch] || !watch_on[ch]) return;
    if (exit_fault_cycle[ch] < 0 && o.fault === 1) begin
      exit_fault_cycle[ch] = c;
      exit_fault_failure[ch] = watch_failures[ch];
    end

    if (exit_fault_cycle[ch] >= 0) begin
      if (o.wr_ready === 1)
        report(c, ch, $sformatf("exit: sch_wr_ready high %0d cycles after sch_fault rose", c - exit_fault_cycle[ch]));
      if (o.wrp_valid === 1) begin
        if (exit_late_notices[ch] == 0)
          report(c, ch, $sformatf("exit: notice %06h offered %0d cycles after sch_fault rose", o.wrp_tag,
                                  c - exit_fault_cycle[ch]));
        exit_late_notices[ch]++;
      end
      // A notice taken in the cycle before the fault leaves 4 cycles later.
      if (o.tx_en === 1 && c > exit_fault_cycle[ch] + 3) begin
        if (exit_late_sends[ch] == 0)
          report(c, ch, $sformatf("exit: phy_tx_en high %0d cycles after sch_fault rose", c - exit_fault_cycle[ch]));
        exit_late_sends[ch]++;
      end
      return;
    end

    if (exit_held_from[ch] >= 0 && c >= exit_held_from[ch] && o.wr_ready === 1) begin
      if (!exit_plan[ch].ack || watch_failures[ch] < exit_plan[ch].stop) begin
        if (exit_opened[ch] == 0)
          report(c, ch, $sformatf("exit: sch_wr_ready high after failure %0d, while the replay is held",
                                  watch_failures[ch]));
        exit_opened[ch]++;
      end else if (exit_open_cycle[ch] < 0) begin
        exit_open_cycle[ch] = c;
      end
    end
  endfunction

  // The packet's transfer, and the device's flags stopped at the planned
  // failure. After the transfer two more bursts go in, the first flagged
  // once, so that their failure is seen at the new ERR_LATENCY.
  function automatic void exit_count(int ch, int c, write_out_t o, write_in_t i);
    packet_t burst;
    if (!exit_on[ch] || exit_resetting[ch]) return;
    if (i.wr_valid && o.wr_ready === 1 && is_config(i.wr_tag) && i.wr_tag[7:0] == ADDR_RETRY_LIMIT
        && exit_taken_cycle[ch] < 0 && watch_on[ch]) begin
      exit_taken_cycle[ch] = c;
      if (!exit_plan[ch].ack || c != exit_open_cycle[ch])
        report(c, ch, $sformatf("exit: RETRY_LIMIT packet taken in cycle %0d, expected %s", c,
                                exit_plan[ch].ack ? string'("as sch_wr_ready rises") : string'("never")));
      if (exit_plan[ch].ack) begin
        for (int n = 0; n < 2; n++) begin
          burst.tag = {8'h7C, 8'hB0, 8'(n)};
          burst.data = write_rng[ch].burst();
          packets[ch].push_back(burst);
        end
        fail_next[ch] = 1;
      end
    end
    if (watch_failures[ch] == 1 && c == watch_flag_cycle[ch]) exit_held_from[ch] = c + 2;
    if (exit_plan[ch].ack && watch_failures[ch] == exit_plan[ch].stop && c == watch_flag_cycle[ch]) begin
      policy[ch].flag_pct = 0;
      policy[ch].flag_replay_pct = 0;
    end
  endfunction

  // sends, notices and flags of the watched burst
  function automatic void watch_count(int ch, int c, write_out_t o, write_in_t i);
    if (!watch_on[ch]) return;
    if (o.tx_en === 1 && o.tx_sym === watch_symbols[ch]) begin
      watch_sends[ch]++;
      watch_due[ch] = c + watch_latency[ch];
    end
    if (o.wrp_valid === 1 && o.wrp_tag === watch_tag[ch] && i.wrp_ready === 1) begin
      watch_notices[ch]++;
      watch_notice_cycle[ch] = c;
    end
    if (i.err === 1 && c == watch_due[ch]) begin
      watch_failures[ch]++;
      watch_flag_cycle[ch] = c;
      if (watch_sends[ch] != watch_failures[ch] || watch_notices[ch] != watch_failures[ch] - 1)
        report(c, ch, $sformatf("retry limit: failure %0d of burst %06h after %0d sends and %0d notices",
                                watch_failures[ch], watch_tag[ch], watch_sends[ch], watch_notices[ch]));
      if (watch_limit[ch] == 0 && watch_failures[ch] == watch_stop[ch]) begin
        watch_done[ch] = 1;
        if (watch_ack[ch]) policy[ch].stuck_entry = -1;
      end
    end
  endfunction

  task automatic step_channel(int ch, int c);
    write_out_t wo;
    write_in_t wi;
    read_out_t ro;
    bit rd_go, rrq_go;

    wo.wr_ready = wr_ready[ch];
    wo.wrp_valid = wrp_valid[ch];
    wo.wrp_tag = wrp_tag[ch];
    wo.tx_en = tx_en[ch];
    wo.tx_sym = tx_sym[ch];
    wo.fault = fault[ch];
    ro.rd_valid = rd_valid[ch];
    ro.rd_tag = rd_tag[ch];
    ro.rd_data = rd_data[ch];
    ro.restart = rd_restart[ch];
    ro.rrq_valid = rrq_valid[ch];
    ro.rrq_tag = rrq_tag[ch];
    ro.rrq_len = rrq_len[ch];

    if (ch == trace_channel)
      $display("trace %0d: rst %b%b ready %b wr %b tx %b %08h wrp %b %06h fault %b rd %b %0d rrq %b %0d+%0d restart %b",
               c, dfi_rst_n, rx_rst_n[ch], wo.wr_ready, wr_valid[ch], wo.tx_en, wo.tx_sym[31:0], wo.wrp_valid,
               wo.wrp_tag, wo.fault, ro.rd_valid, ro.rd_tag, ro.rrq_valid, ro.rrq_tag, ro.rrq_len, ro.restart);
    if (script_on) script_check(ch, c, wo);
    watch_check(ch, c, wo);
    load_check(ch, c, wo);
    exit_check(ch, c, wo);
    if (start_on) start_check(ch, c, wo, ro);
    wm[ch].check(c, wo);
    rm[ch].check(c, ro);

    if (script_on) begin
      script_inputs(ch, c, wo, wi);
    end else begin
      wi.err = device_flag(ch, c);
      wi.wrp_ready = notice_ready(ch, c, wo);
      offer_write(ch, c, wo, wi);
    end
    rd_go = next_ready(ch, 0);
    rrq_go = next_ready(ch, 1);

    wr_valid[ch] = wi.wr_valid;
    wr_tag[ch] = wi.wr_tag;
    wr_data[ch] = wi.wr_data;
    wrp_ready[ch] = wi.wrp_ready;
    phy_err[ch] = wi.err;
    rd_ready[ch] = rd_go;
    rrq_ready[ch] = rrq_go;

    if (ch == trace_channel && wi.wr_valid && wo.wr_ready === 1 && is_config(wi.wr_tag))
      $display("trace %0d: packet %02h value %0h", c, wi.wr_tag[7:0], wi.wr_data[39:0]);

    // counts and latency
    if (wi.wr_valid && wo.wr_ready === 1 && !is_config(wi.wr_tag)) begin
      writes[ch]++;
      if (window_on) window_writes[ch]++;
      if (measure_writes) accept_cycles[ch].push_back(c);
    end
    if (measure_writes && wo.tx_en === 1 && accept_cycles[ch].size() > 0) begin
      int latency;
      latency = c - accept_cycles[ch].pop_front();
      wr_latency_count++;
      if (latency > wr_latency_max) wr_latency_max = latency;
    end
    if (!rm[ch].resetting) begin
      if (ro.rd_valid === 1 && rd_go) begin
        returns[ch]++;
        if (window_on) window_returns[ch]++;
      end
      if (ro.rrq_valid === 1 && rrq_go) begin
        requests[ch]++;
        reissued[ch] += int'(ro.rrq_len);
        if (start_on) start_count(ch, c, ro);
      end
      if (ro.restart === 1) restarts_seen[ch]++;
    end

    watch_count(ch, c, wo, wi);
    load_count(ch, c, wo, wi);
    exit_count(ch, c, wo, wi);
    wm[ch].advance(c, wi, wo);
    rm[ch].advance(c, rd_go, rrq_go);
  endtask

  // reset edges as the falling edge sees them
  logic dfi_rst_seen = 1;
  logic rx_rst_seen [CHANNELS] = '{default: 1};

  task automatic track_resets(int c);
    if (dfi_rst_n !== dfi_rst_seen) begin
      dfi_rst_seen = dfi_rst_n;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (dfi_rst_n === 0) begin
          wm[ch].dfi_reset_assert(c);
          rm[ch].dfi_reset_assert(c);
        end else begin
          wm[ch].dfi_reset_release(c);
          rm[ch].dfi_reset_release(c);
        end
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rx_rst_n[ch] !== rx_rst_seen[ch]) begin
        rx_rst_seen[ch] = rx_rst_n[ch];
        if (rx_rst_n[ch] === 0) begin
          wm[ch].rx_reset_assert(c, c + (8 * rx_period_ps[ch] + period_ps - 1) / period_ps + 1);
          rm[ch].rx_reset_assert(c, rx_rst_time_ps[ch]);
        end else begin
          rm[ch].rx_reset_release(c);
        end
      end
    end
  endtask

  task automatic flush_errors();
    while (errors.size() > 0) begin
      string message;
      message = errors.pop_front();
      errors_seen++;
      if (errors_seen <= ERRORS_SHOWN) $display("ERROR %s", message);
      if (!keep_going) begin
        $display("BENCH FAIL");
        $error("%s", message);
        $finish;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ports at the edges of dfi_rst_n
  // ---------------------------------------------------------------------------

  typedef enum int { PORT_WR, PORT_WRP, PORT_RD, PORT_RRQ, PORT_TX } port_kind_t;
  localparam int PORT_KINDS = 5;
  localparam string PORT_NAMES [PORT_KINDS] = '{"sch_wr", "sch_wrp", "sch_rd", "sch_rrq", "phy_tx"};

  // What each port shows to the next rising edge, once the falling edge has
  // driven the inputs. phy_tx has no input, so its enable alone counts.
  logic [PORT_KINDS-1:0] port_out [CHANNELS];
  logic [PORT_KINDS-1:0] port_in [CHANNELS];
  int port_cycle = 0;

  // dfi_rst_n as the last four rising edges sampled it, newest in bit 0
  logic [3:0] reset_low = '0;
  int reset_edge = 0;

  // transfers and offers of each kind of port at edges 1 to 4 of a reset
  int reset_transfers [PORT_KINDS];
  int reset_offers [PORT_KINDS];

  function automatic string port_output(int kind, int ch);
    return $sformatf("%s%0d%s", PORT_NAMES[kind], ch, kind == PORT_WR ? "_ready" : kind == PORT_TX ? "_en" : "_valid");
  endfunction

  function automatic void sample_ports(int c);
    port_cycle = c;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      port_out[ch] = {tx_en[ch], rrq_valid[ch], rd_valid[ch], wrp_valid[ch], wr_ready[ch]};
      port_in[ch] = {1'b1, rrq_ready[ch], rd_ready[ch], wrp_ready[ch], wr_valid[ch]};
    end
  endfunction

  function automatic void check_reset_ports(int n);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int kind = 0; kind < PORT_KINDS; kind++) begin
        if (port_out[ch][kind] === 1 && port_in[ch][kind] === 1) begin
          if (kind == PORT_TX)
            report(port_cycle, ch, $sformatf("phy_tx%0d_en high at edge %0d of dfi_rst_n, where the transmit path is cleared",
                                             ch, n));
          else
            report(port_cycle, ch, $sformatf("transfer on %s%0d at edge %0d of dfi_rst_n, where the logic behind it is cleared",
                                             PORT_NAMES[kind], ch, n));
        end else if (port_out[ch][kind] !== 0) begin
          report(port_cycle, ch, $sformatf("%s is %b in the cycle that ends at edge %0d of dfi_rst_n, expected 0 after edge 4",
                                           port_output(kind, ch), port_out[ch][kind], n));
        end
      end
    end
  endfunction

  function automatic void count_reset_ports();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int kind = 0; kind < PORT_KINDS; kind++) begin
        if (port_out[ch][kind] === 1 && port_in[ch][kind] === 1) reset_transfers[kind]++;
        else if ((kind == PORT_WR ? port_in[ch][kind] : port_out[ch][kind]) === 1) reset_offers[kind]++;
      end
    end
  endfunction

  // The logic behind every port is cleared at each rising edge that comes
  // four edges after one that sampled dfi_rst_n low (two synchronizer flops
  // and two pipeline registers), and the port registers one edge earlier. So
  // from edge 5 of a reset to the fourth edge after its release no port may
  // transfer, and every valid and ready must be low. The count of edges goes
  // on through those last four.
  always @(posedge dfi_clk) begin : reset_edges
    bit cleared;
    cleared = reset_low[3];
    reset_low = {reset_low[2:0], dfi_rst_n !== 1'b1};
    if (reset_low == '0 && !cleared) begin
      reset_edge = 0;
    end else begin
      reset_edge++;
      if (reset_edge == 1) begin
        reset_transfers = '{default: 0};
        reset_offers = '{default: 0};
      end
      if (cleared) check_reset_ports(reset_edge);
      if (reset_edge <= 4) count_reset_ports();
    end
  end

  always @(negedge dfi_clk) begin : engine
    int c;
    if (started) begin
      c = cycle;
      track_resets(c);
      for (int ch = 0; ch < CHANNELS; ch++) step_channel(ch, c);
      sample_ports(c);
      flush_errors();
    end
  end

  initial begin : watchdog
    wait (started);
    repeat (WATCHDOG_CYCLES) @(posedge dfi_clk);
    $display("ERROR watchdog: run %s did not finish in %0d cycles", test, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Run steps
  // ---------------------------------------------------------------------------

  function automatic void fail_now(string message);
    report(cycle, -1, message);
  endfunction

  function automatic policy_t quiet_policy();
    policy_t p;
    p.write_pct = 0;
    p.config_pct = 0;
    p.config_latency = 0;
    p.wrp_pct = 100;
    p.rd_pct = 100;
    p.rrq_pct = 100;
    p.stall = 0;
    p.rx_pct = 0;
    p.rx_every = 0;
    p.rx_error_pct = 0;
    p.rx_flag_pct = 0;
    p.rx_start_pct = 0;
    p.flag_pct = 0;
    p.flag_replay_pct = 0;
    p.flag_noise_pct = 0;
    p.flag_unrecorded = 0;
    p.stuck_entry = -1;
    return p;
  endfunction

  function automatic policy_t full_rate();
    policy_t p;
    p = quiet_policy();
    p.write_pct = 100;
    p.rx_pct = 100;
    p.rx_start_pct = start_mix_pct;
    return p;
  endfunction

  function automatic bit settled(int ch);
    return wm[ch].ready_settled() && rm[ch].epoch_open() && packets[ch].size() == 0;
  endfunction

  function automatic bit all_settled();
    for (int ch = 0; ch < CHANNELS; ch++) if (!settled(ch)) return 0;
    return 1;
  endfunction

  task automatic settle(int limit = 400);
    int n;
    n = 0;
    while (!all_settled()) begin
      @(posedge dfi_clk);
      if (++n > limit) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (!settled(ch))
            report(cycle, ch, $sformatf("channel not ready %0d cycles after its reset or configuration (ready %b, restart %s)",
                                        limit, wr_ready[ch], rm[ch].epoch_open() ? "seen" : "pending"));
        break;
      end
    end
  endtask

  task automatic wait_channel_idle(int ch, int limit = 600);
    int n;
    n = 0;
    while (!(settled(ch) && (wm[ch].idle() || wm[ch].mode == MODE_FAULT))) begin
      @(posedge dfi_clk);
      if (++n > limit) begin
        string state;
        state = $sformatf("mode %s, %0d unacknowledged, %0d packets waiting", wm[ch].mode.name(),
                          wm[ch].wr - wm[ch].ack, packets[ch].size());
        if (wm[ch].el_wait) state = {state, ", ERR_LATENCY waiting"};
        if (wm[ch].hold != HOLD_NONE) state = {state, ", in a handshake"};
        if (!rm[ch].epoch_open()) state = {state, ", restart pending"};
        report(cycle, ch, $sformatf("write side not idle after %0d cycles: %s", limit, state));
        break;
      end
    end
  endtask

  task automatic configure(int ch, packet_t p);
    packets[ch].push_back(p);
  endtask

  task automatic configure_all(logic [7:0] address, int value);
    for (int ch = 0; ch < CHANNELS; ch++) configure(ch, value_packet(address, value));
  endtask

  task automatic drive_dfi_reset(int length);
    @(posedge dfi_clk);
    delay_ps(period_ps / 4);
    dfi_rst_n = 0;
    repeat (length) @(posedge dfi_clk);
    delay_ps(period_ps / 4);
    dfi_rst_n = 1;
  endtask

  task automatic drive_rx_reset(int ch, int length);
    rx_rst_time_ps[ch] = now_ps();
    rx_rst_n[ch] = 0;
    rx_late[ch] = 4;
    delay_ps(longint'(length) * rx_period_ps[ch]);
    rx_rst_n[ch] = 1;
  endtask

  // the first receive word and the first write cycle after a reset ends
  // carry an access
  task automatic force_rx_after(int ch);
    rx_force[ch] = 1;
    write_force[ch] = 1;
  endtask

  task automatic power_up();
    repeat (16) @(posedge dfi_clk);
    for (int ch = 0; ch < CHANNELS; ch++) rx_rst_n[ch] = 1;
    delay_ps(period_ps / 4);
    dfi_rst_n = 1;
    settle();
  endtask

  // stop new traffic, let every port drain and check the device
  task automatic drain(int limit = 3000);
    int n;
    bit done;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int stuck;
      stuck = policy[ch].stuck_entry;
      policy[ch] = quiet_policy();
      policy[ch].stuck_entry = stuck;
      write_on_failure[ch] = 0;
      hold_last_notice[ch] = 0;
    end
    n = 0;
    done = 0;
    while (!done) begin
      @(posedge dfi_clk);
      done = 1;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!(wm[ch].idle() || wm[ch].mode == MODE_FAULT) || !rm[ch].drained() || packets[ch].size() > 0) done = 0;
      end
      if (++n > limit) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (!rm[ch].drained())
            report(cycle, ch, $sformatf("read side did not drain: %s", rm[ch].describe(rm[ch].states[0])));
          if (!(wm[ch].idle() || wm[ch].mode == MODE_FAULT))
            report(cycle, ch, $sformatf("write side did not drain: %0d unacknowledged", wm[ch].wr - wm[ch].ack));
        end
        break;
      end
    end
    repeat (wm[0].err_latency + 8) @(posedge dfi_clk);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (wm[ch].mode != MODE_FAULT && wm[ch].device_next != wm[ch].wr)
        report(cycle, ch, $sformatf("device holds writes up to %0d of %0d", wm[ch].device_next, wm[ch].wr));
      if (wm[ch].device_next < wm[ch].ack)
        report(cycle, ch, $sformatf("device holds writes up to %0d but %0d were acknowledged", wm[ch].device_next, wm[ch].ack));
    end
  endtask

  task automatic summary();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      $display("channel %0d: %0d writes, %0d packets, %0d limit offers, %0d failures, %0d restarts, %0d notices, %0d faults, %0d flags ignored, longest notice wait %0d",
               ch, writes[ch], wm[ch].packets, wm[ch].offers, wm[ch].failures, wm[ch].restarts, wm[ch].notices, wm[ch].faults,
               wm[ch].flags_ignored, wm[ch].max_notice_wait);
      $display("channel %0d: %0d bursts received, %0d returned, %0d reissued in %0d requests, %0d restarts, up to %0d read states",
               ch, rx_sent[ch], returns[ch], reissued[ch], requests[ch], restarts_seen[ch], rm[ch].max_states);
      $display("channel %0d: sch_wr_ready rose at most %0d cycles after a dfi_rst_n release, %0d after a LANE_OFFSET packet, %0d after an rx_rst release",
               ch, wm[ch].rise_max[0], wm[ch].rise_max[1], wm[ch].rise_max[2]);
    end
  endtask

  // Every count of expected events must be above zero, and every kept burst
  // must have ended on sch_rrq.
  task automatic start_summary();
    int total [3];
    int tx_total;
    total = '{0, 0, 0};
    tx_total = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int kind = START_ZERO_WORD; kind <= START_OLD_CRC; kind++) begin
        if (start_reissued[ch][kind] == 0)
          report(cycle, ch, $sformatf("crc_start: no %s was reissued", start_name(kind)));
        total[kind] += start_reissued[ch][kind];
      end
      if (start_pending[ch].size() > 0)
        report(cycle, ch, $sformatf("crc_start: %0d bursts kept for their CRC never ended", start_pending[ch].size()));
      if (start_own[ch] == 0) report(cycle, ch, "crc_start: no kept burst was reissued in a request of its own");
      if (tx_crc_checked[ch] == 0) report(cycle, ch, "crc_start: no burst on phy_tx had its CRC checked");
      if (tx_zero_crc[ch] < 0) report(cycle, ch, "crc_start: no all-zero burst on phy_tx");
      tx_total += tx_crc_checked[ch];
      $display("crc_start channel %0d: %0d of %0d all-00 words and %0d of %0d old-start bursts reissued (%0d in a request of their own), %0d and %0d returned; %0d of %0d phy_tx CRCs as the model, the all-zero burst's %02h",
               ch, start_reissued[ch][START_ZERO_WORD], start_sent[ch][START_ZERO_WORD],
               start_reissued[ch][START_OLD_CRC], start_sent[ch][START_OLD_CRC], start_own[ch],
               start_returned[ch][START_ZERO_WORD], start_returned[ch][START_OLD_CRC], tx_crc_checked[ch],
               tx_crc_checked[ch] + tx_crc_wrong[ch], tx_zero_crc[ch]);
    end
    $display("crc_start: %0d all-00 words and %0d old-start bursts reissued for their CRC, %0d phy_tx CRCs as the model",
             total[START_ZERO_WORD], total[START_OLD_CRC], tx_total);
  endtask

  task automatic finish_run();
    flush_errors();
    summary();
    if (start_on) start_summary();
    flush_errors();
    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors_seen);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic sweep_rx(int ch, int step, int count);
    rx_step_ps[ch] = step;
    rx_step_left[ch] = count;
  endtask

  task automatic run_workload();
    int probe;
    for (int ch = 0; ch < CHANNELS; ch++) configure(ch, lane_packet(random_offsets(run_rng)));
    settle();

    // read latency without backlog, isolated bursts across every phase
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = full_rate();
      policy[ch].rx_every = 5;
      rm[ch].measuring = 1;
      sweep_rx(ch, 3, 340);
    end
    measure_writes = 1;
    cycles(360);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      rm[ch].measuring = 0;
      policy[ch].rx_every = 0;
    end

    // full rate with the receive phase swept through a cycle and back
    for (int ch = 0; ch < CHANNELS; ch++) sweep_rx(ch, 2, 500);
    cycles(500);
    for (int ch = 0; ch < CHANNELS; ch++) sweep_rx(ch, -2, 500);
    cycles(540);

    // sustained window
    window_start = cycle;
    window_start_ps = now_ps();
    window_on = 1;
    cycles(1000);
    window_on = 0;
    window_cycles = cycle - window_start;
    window_end_ps = now_ps();
    measure_writes = 0;
    drain();

    probe = 0;
    for (int ch = 0; ch < CHANNELS; ch++) if (rm[ch].max_latency > probe) probe = rm[ch].max_latency;
    begin
      int rate;
      rate = 1000;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (window_writes[ch] * 1000 / window_cycles < rate) rate = window_writes[ch] * 1000 / window_cycles;
        if (window_returns[ch] * 1000 / window_cycles < rate) rate = window_returns[ch] * 1000 / window_cycles;
        $display("channel %0d: %0d writes and %0d returns in the %0d-cycle window", ch, window_writes[ch],
                 window_returns[ch], window_cycles);
      end
      $display("FIGURE bursts_per_kcycle %0d", rate);
    end
    $display("FIGURE wr_latency_cycles %0d", wr_latency_max);
    $display("FIGURE rd_latency_cycles %0d", probe);
    $display("FIGURE sustained_start_ns %0d", window_start_ps / 1000);
    $display("FIGURE sustained_end_ns %0d", window_end_ps / 1000);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (rm[ch].latency_count == 0) report(cycle, ch, "no read latency was measured");
    if (wr_latency_count == 0) fail_now("no write latency was measured");
  endtask

  // full-rate writes on every channel again, then drained
  task automatic resume_writes();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = full_rate();
      policy[ch].rx_pct = 50;
    end
    cycles(100);
    drain();
  endtask

  // ERR_LATENCY at its least or greatest
  task automatic run_write_errors(int latency, int length);
    configure_all(ADDR_ERR_LATENCY, latency);
    for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
    if (wm[0].err_latency != latency) fail_now("ERR_LATENCY packet not taken");

    // failures with a flag at every unrecorded tap
    policy[0] = full_rate();
    policy[0].rx_pct = 40;
    policy[0].flag_pct = latency > 8 ? 2 : 4;
    policy[0].flag_unrecorded = 1;

    // restarts during replays, notices under backpressure
    policy[1] = full_rate();
    policy[1].rx_pct = 40;
    policy[1].flag_pct = 2;
    policy[1].flag_replay_pct = latency > 8 ? 4 : 15;
    policy[1].flag_noise_pct = 30;
    policy[1].wrp_pct = 60;

    // long notice stalls, so that restarts withdraw waiting notices
    policy[2] = full_rate();
    policy[2].rx_pct = 40;
    policy[2].write_pct = 80;
    policy[2].flag_pct = 2;
    policy[2].flag_replay_pct = 10;
    policy[2].wrp_pct = 40;
    policy[2].stall = 12;

    // one burst failing until the fault
    policy[3] = full_rate();
    policy[3].rx_pct = 60;
    policy[3].flag_unrecorded = 1;
    for (int ch = 0; ch < CHANNELS; ch++) write_on_failure[ch] = 1;
    fail_replayed_next[1] = 2;
    fail_replayed_next[2] = 2;

    cycles(length / 4);
    policy[3].stuck_entry = wm[3].wr + 3;
    cycles(length / 4);
    // at ERR_LATENCY 48 the last failure comes after the second quarter
    for (int n = 0; n < RETRY_LIMIT_RESET * (latency + 8) && wm[3].mode != MODE_FAULT; n++) @(posedge dfi_clk);
    if (wm[3].mode != MODE_FAULT) report(cycle, 3, "fault not reached");
    cycles(length / 2);
    drain();

    // dfi_rst_n clears the fault, then every channel writes again
    drive_dfi_reset(8);
    settle();
    resume_writes();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (wm[ch].failures == 0) report(cycle, ch, "no failure was injected");
      if (wm[ch].accepted_in_failure == 0) report(cycle, ch, "no write was accepted in a failure cycle");
    end
    if (wm[1].restarts == 0 || wm[2].restarts == 0) fail_now("no restart during a replay");
  endtask

  task automatic run_read_errors();
    policy[0] = full_rate();
    policy[0].rx_error_pct = 20;
    policy[0].write_pct = 50;
    policy[1] = full_rate();
    policy[1].rx_error_pct = 15;
    policy[1].rd_pct = 70;
    policy[1].rrq_pct = 50;
    policy[2] = full_rate();
    policy[2].rx_pct = 80;
    policy[2].rx_error_pct = 30;
    policy[2].rd_pct = 90;
    policy[2].rrq_pct = 30;
    policy[2].stall = 6;
    policy[3] = full_rate();
    policy[3].rx_error_pct = 50;
    policy[3].rd_pct = 50;
    policy[3].rrq_pct = 50;
    cycles(700);

    // rx_clk3 runs 5% fast, so the elastic buffer reports losses
    policy[3].rx_error_pct = 10;
    policy[3].rd_pct = 100;
    policy[3].rrq_pct = 100;
    rm[3].loss_allowed = 1;
    cycles(20);
    rx_period_ps[3] = period_ps * 19 / 20;
    cycles(400);
    rx_period_ps[3] = period_ps;
    cycles(100);

    // every flag in every group and symbol slot, alone in its burst
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = full_rate();
      policy[ch].rx_flag_pct = 60;
      policy[ch].rd_pct = 80;
      policy[ch].rrq_pct = 80;
    end
    while (rx_flags_sent[0] < FLAG_POSITIONS || rx_flags_sent[1] < FLAG_POSITIONS
           || rx_flags_sent[2] < FLAG_POSITIONS || rx_flags_sent[3] < FLAG_POSITIONS) @(posedge dfi_clk);
    drain();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (requests[ch] == 0) report(cycle, ch, "no reissue request");
    if (reissued[3] <= rm[3].bad_bursts) report(cycle, 3, "no burst was reported lost");
  endtask

  task automatic run_backpressure();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = full_rate();
      policy[ch].rx_error_pct = 10;
      policy[ch].flag_pct = 2;
      policy[ch].rd_pct = 60 - 10 * ch;
      policy[ch].rrq_pct = 40 + 10 * ch;
      policy[ch].wrp_pct = 50;
      policy[ch].stall = 10 + 15 * ch;
    end
    cycles(1000);

    // the stream ends with every ready port held low
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch].rd_pct = 0;
      policy[ch].rrq_pct = 0;
      policy[ch].wrp_pct = 0;
      policy[ch].stall = 0;
    end
    cycles(30);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch].rx_pct = 0;
      policy[ch].write_pct = 0;
      policy[ch].flag_pct = 0;
    end
    cycles(60);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch].rd_pct = 30;
      policy[ch].rrq_pct = 30;
      policy[ch].wrp_pct = 30;
      policy[ch].stall = 8;
    end
    cycles(200);
    drain();
  endtask

  // every offset on every lane
  task automatic run_lane_offsets();
    for (int step = 0; step < SLOTS; step++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        logic [39:0] o;
        for (int lane = 0; lane < LANES; lane++)
          o[5*lane +: 5] = 5'((step * (ch == 2 ? 20 : 1) + 3 * lane + 5 * ch) % SLOTS);
        policy[ch] = full_rate();
        policy[ch].write_pct = 40;
        policy[ch].rx_pct = ch == 1 ? 70 : 100;
        policy[ch].rx_error_pct = 5;
        configure(ch, lane_packet(o));
      end
      settle();
      cycles(30);
    end
    drain();
  endtask

  task automatic run_config();
    // packets of every kind mixed into traffic
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = full_rate();
      policy[ch].write_pct = 90;
      policy[ch].config_pct = 12;
      policy[ch].config_latency = ch != 3;
      policy[ch].rx_pct = 60;
      policy[ch].rx_error_pct = 5;
      policy[ch].flag_pct = 2;
    end
    cycles(500);

    // a packet in the cycle in which a failure is seen
    for (int round = 0; round < 3; round++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        policy[ch].config_pct = 0;
        policy[ch].flag_pct = 0;
        policy[ch].rx_pct = 0;
      end
      cycles(60);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        case ((ch + round) % 4)
          0: failure_packet[ch] = lane_packet(random_offsets(run_rng));
          1: failure_packet[ch] = value_packet(ADDR_ERR_LATENCY, run_rng.range(1, 48));
          2: failure_packet[ch] = value_packet(ADDR_RETRY_LIMIT, run_rng.range(5, 15));
          default: failure_packet[ch] = value_packet(8'h03 + 8'(round), run_rng.range(1, 255));
        endcase
        failure_packet_armed[ch] = 1;
        fail_next[ch] = 1;
        rx_pause[ch] = 1;
      end
      cycles(wm[0].err_latency + 20);
      for (int ch = 0; ch < CHANNELS; ch++) policy[ch].write_pct = 0;
      for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (failure_packet_armed[ch]) report(cycle, ch, "no packet was sent in a failure cycle");
        failure_packet_armed[ch] = 0;
        rx_pause[ch] = 0;
        policy[ch].rx_pct = 60;
        policy[ch].write_pct = 90;
      end
      cycles(40);
    end

    // packets offered throughout a lane-offset change, the first taken as
    // ready rises
    for (int ch = 0; ch < CHANNELS; ch++) begin
      configure(ch, lane_packet(random_offsets(run_rng)));
      configure(ch, value_packet(ADDR_RETRY_LIMIT, 9));
      configure(ch, lane_packet(random_offsets(run_rng)));
      configure(ch, value_packet(ADDR_ERR_LATENCY, 5));
      configure(ch, value_packet(8'h7F, 1));
    end
    settle();
    for (int ch = 0; ch < CHANNELS; ch++) policy[ch].write_pct = 0;
    for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch].write_pct = 90;
      if (wm[ch].retry_limit != 9 || wm[ch].err_latency != 5)
        report(cycle, ch, "registers not as the last packets set them");
      policy[ch].config_pct = 10;
      policy[ch].flag_pct = 3;
    end
    cycles(300);
    drain();
  endtask

  int resets_done = 0;

  // rx_rst{c}_n for 8 cycles, with a LANE_OFFSET packet queued d dfi_clk
  // cycles after its assertion
  task automatic rx_reset_then_packet(int ch, int d);
    longint release_ps;
    rx_rst_time_ps[ch] = now_ps();
    release_ps = now_ps() + 8 * longint'(rx_period_ps[ch]);
    rx_rst_n[ch] = 0;
    rx_late[ch] = 4;
    for (int n = 0; n <= d || rx_rst_n[ch] === 0; n++) begin
      if (n == d) configure(ch, lane_packet(random_offsets(run_rng)));
      if (rx_rst_n[ch] === 0 && now_ps() + period_ps > release_ps) begin
        delay_ps(release_ps - now_ps());
        rx_rst_n[ch] = 1;
        force_rx_after(ch);
      end
      @(posedge dfi_clk);
    end
    resets_done++;
  endtask

  // one domain reset at a time, swept across a lane-offset handshake
  task automatic run_resets_alone();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = full_rate();
      policy[ch].write_pct = 80;
      policy[ch].rx_pct = 80;
      policy[ch].rx_error_pct = 5;
      policy[ch].flag_pct = 2;
      policy[ch].rd_pct = 80;
      policy[ch].rrq_pct = 70;
    end
    cycles(100);

    // dfi_rst_n in each cycle of the handshake
    for (int offset = 0; offset < 14; offset++) begin
      for (int ch = 0; ch < CHANNELS; ch++) configure(ch, lane_packet(random_offsets(run_rng)));
      while (packets[0].size() != 0) @(posedge dfi_clk);
      repeat (offset) @(posedge dfi_clk);
      drive_dfi_reset(8);
      for (int ch = 0; ch < CHANNELS; ch++) force_rx_after(ch);
      settle();
      cycles(30);
    end

    // rx_rst{c}_n in each receive cycle of the handshake, at a varying
    // fraction of the cycle
    for (int offset = 0; offset < 16; offset++) begin
      for (int ch = 0; ch < CHANNELS; ch++) configure(ch, lane_packet(random_offsets(run_rng)));
      resets_done = 0;
      for (int ch = 0; ch < CHANNELS; ch++) fork
        automatic int c = ch;
        automatic int o = offset;
        begin
          while (packets[c].size() != 0) @(posedge dfi_clk);
          rx_edges(c, (o + 3 * c) % 16);
          delay_ps(longint'(rx_period_ps[c]) * ((o * 7 + c * 3) % 10) / 10);
          drive_rx_reset(c, 8);
          force_rx_after(c);
          resets_done++;
        end
      join_none
      while (resets_done < CHANNELS) @(posedge dfi_clk);
      settle();
      cycles(30);
    end

    // LANE_OFFSET packets in each cycle after an rx_rst{c}_n assertion, so
    // that the halt meets a request that has not gone out yet
    for (int offset = 0; offset < 14; offset++) begin
      resets_done = 0;
      for (int ch = 0; ch < CHANNELS; ch++) fork
        automatic int c = ch;
        automatic int d = (offset + 3 * ch) % 14;
        rx_reset_then_packet(c, d);
      join_none
      while (resets_done < CHANNELS) @(posedge dfi_clk);
      settle();
      cycles(30);
    end

    // a second rx_rst{c}_n soon after each release, while the read side may
    // still be leaving its halt
    for (int gap = 0; gap < 10; gap++) begin
      resets_done = 0;
      for (int ch = 0; ch < CHANNELS; ch++) fork
        automatic int c = ch;
        automatic int g = gap;
        begin
          drive_rx_reset(c, 8);
          delay_ps(longint'(period_ps) * (2 + g) / 2 + 37 * c);
          drive_rx_reset(c, 8);
          force_rx_after(c);
          resets_done++;
        end
      join_none
      while (resets_done < CHANNELS) @(posedge dfi_clk);
      settle();
      cycles(30);
    end

    // in mid-traffic with the return ports stalled
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch].rd_pct = 20;
      policy[ch].rrq_pct = 20;
      policy[ch].stall = 10;
    end
    cycles(60);
    for (int ch = 0; ch < CHANNELS; ch++) fork
      automatic int c = ch;
      begin
        delay_ps(longint'(run_rng.below(1000)));
        drive_rx_reset(c, 8);
      end
    join_none
    cycles(40);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch].rd_pct = 90;
      policy[ch].rrq_pct = 90;
      policy[ch].stall = 0;
    end
    settle();
    cycles(60);
    drive_dfi_reset(8);
    settle();
    cycles(60);
    drain();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (restarts_seen[ch] < 46) report(cycle, ch, $sformatf("only %0d restarts seen", restarts_seen[ch]));
  endtask

  // every domain reset together
  task automatic run_resets_together();
    for (int round = 0; round < 4; round++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        policy[ch] = full_rate();
        policy[ch].rx_error_pct = 5;
        policy[ch].flag_pct = 2;
        policy[ch].rd_pct = 70 + 10 * round;
        policy[ch].rrq_pct = 60;
        if (round == 2) configure(ch, lane_packet(random_offsets(run_rng)));
      end
      cycles(150 + 20 * round);
      @(posedge dfi_clk);
      delay_ps(period_ps / 4 + 100 * round);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        rx_rst_time_ps[ch] = now_ps();
        rx_rst_n[ch] = 0;
      end
      dfi_rst_n = 0;
      fork
        begin
          repeat (8) @(posedge dfi_clk);
          delay_ps(period_ps / 4);
          dfi_rst_n = 1;
        end
        for (int ch = 0; ch < CHANNELS; ch++) fork
          automatic int c = ch;
          begin
            rx_edges(c, 9);
            delay_ps(rx_period_ps[c] / 3);
            rx_rst_n[c] = 1;
          end
        join_none
      join
      cycles(20);
      settle();
    end
    cycles(200);
    drain();
  endtask

  // dfi_rst_n at six phases of dfi_clk, with every port of every channel
  // busy. Every other channel is flagged a few cycles ahead, so that it is
  // replaying at the assertion while the others take writes. The run starts
  // with resets_together, whose place it takes in design.json.
  task automatic run_reset_in_traffic();
    int phases [6];
    int writes_before [CHANNELS];
    int returns_before [CHANNELS];
    phases = '{1, period_ps / 4, period_ps * 3 / 8, period_ps / 2 + 1, period_ps * 3 / 4, period_ps - 1};

    run_resets_together();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = full_rate();
      policy[ch].rx_error_pct = 30;
    end
    settle();
    cycles(60);

    for (int n = 0; n < 12; n++) begin
      int lead, length, phase, release_phase;
      string replaying, line;
      lead = 3 + 5 * n % 11;
      length = 8 + n % 3;
      phase = phases[n % 6];
      release_phase = phases[(n + 3) % 6];
      replaying = "";
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if ((n / 6 + ch) % 2 == 0) begin
          fail_next[ch] = 1;
          replaying = {replaying, replaying == "" ? "" : " and ", $sformatf("%0d", ch)};
        end
      end
      cycles(lead);

      @(posedge dfi_clk);
      delay_ps(phase);
      dfi_rst_n = 0;
      repeat (length) @(posedge dfi_clk);
      delay_ps(release_phase);
      dfi_rst_n = 1;
      fail_next = '{default: 0};

      line = $sformatf("reset_in_traffic reset %0d: dfi_rst_n fell %0d ps after a rising edge and was low for %0d edges, %0d cycles after the flags of channels %s; transfers at edges 1 to 4:",
                       n, phase, length, lead, replaying);
      for (int kind = 0; kind < PORT_KINDS; kind++) begin
        line = {line, $sformatf("%s %s %0d", kind == 0 ? "" : ",", PORT_NAMES[kind], reset_transfers[kind])};
        if (kind == PORT_WR) line = {line, $sformatf(" and %0d offers", reset_offers[kind])};
        if (reset_transfers[kind] == 0)
          fail_now($sformatf("reset_in_traffic: reset %0d: no %s transfer at edges 1 to 4", n, PORT_NAMES[kind]));
      end
      $display("%s", line);

      // traffic again, as the model expects
      settle();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        writes_before[ch] = writes[ch];
        returns_before[ch] = returns[ch];
      end
      cycles(50);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (writes[ch] == writes_before[ch] || returns[ch] == returns_before[ch])
          report(cycle, ch, $sformatf("reset_in_traffic: reset %0d: %0d writes and %0d returns in the 50 cycles after the restart",
                                      n, writes[ch] - writes_before[ch], returns[ch] - returns_before[ch]));
    end
    drain();
  endtask

  task automatic run_rx_slow();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = full_rate();
      policy[ch].rx_error_pct = 5;
      policy[ch].rd_pct = 95 - 10 * ch;
      policy[ch].rrq_pct = 60;
      policy[ch].flag_pct = 1;
    end
    cycles(700);

    // Pairs of LANE_OFFSET packets, the second taken as ready rises, with
    // bursts at full rate. The receive side must have loaded the first
    // offsets before ready rose, and bursts with them go on until the second
    // packet.
    for (int change = 0; change < 12; change++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        configure(ch, lane_packet(random_offsets(run_rng)));
        configure(ch, lane_packet(random_offsets(run_rng)));
      end
      settle();
      cycles(10);
    end
    cycles(600);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // RETRY_LIMIT after dfi_rst_n and by packet
  // ---------------------------------------------------------------------------

  // The failure at which sch_fault must rise, when the round starts from the
  // reset value. A packet counts from the cycle after its own, and value 0
  // turns the limit off.
  function automatic int limit_expected(int value, int failure, bit early);
    int first;
    if (value < 0) return RETRY_LIMIT_RESET;
    if (value == 0) return 0;
    if (failure == 0) return value;
    first = early ? failure : failure + 1;
    return value > first ? value : first;
  endfunction

  // The failure at which sch_fault must rise when the limit has been 0 since
  // the burst was written and a packet of value holds from failure first on.
  // The count of failures in a row then stands at first - 1 modulo 16, and
  // the fault comes at the failure that finds it at value - 1 or above.
  function automatic int limit_off_expected(int value, int first);
    int count;
    count = (first - 1) % FAIL_COUNTS;
    return count + 1 >= value ? first : first + value - 1 - count;
  endfunction

  typedef enum int { AT_FLAG, AT_FAILURE, AT_OPEN } packet_time_t;

  // a non-zero RETRY_LIMIT packet at failure n of a burst that started with
  // the limit off
  function automatic void plan_limit_off(int ch, int value, int failure, packet_time_t when);
    watch_packet_value[ch] = value;
    watch_packet_failure[ch] = failure;
    watch_packet_early[ch] = when == AT_FLAG;
    watch_packet_open[ch] = when == AT_OPEN;
    watch_limit[ch] = limit_off_expected(value, when == AT_FLAG ? failure : failure + 1);
  endfunction

  // no fault expected: the burst fails until failure stop, then is
  // acknowledged or goes on failing until dfi_rst_n
  function automatic void plan_no_fault(int ch, int stop, bit ack);
    watch_packet_value[ch] = 0;
    watch_limit[ch] = 0;
    watch_stop[ch] = stop;
    watch_ack[ch] = ack;
  endfunction

  // One burst on every channel, flagged by the device at each send until
  // sch_fault rises or its planned stop. The round ends with dfi_rst_n unless
  // every burst was acknowledged.
  task automatic retry_round(int round);
    packet_t p;
    string packet, outcome;
    int latency, most, n;
    bit reset_after;
    latency = 0;
    most = 0;
    reset_after = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      p.tag = {8'h7E, 8'(round), 8'(ch)};
      p.data = write_rng[ch].burst();
      watch_symbols[ch] = encode(p.data);
      watch_tag[ch] = p.tag;
      watch_due[ch] = -1;
      watch_sends[ch] = 0;
      watch_notices[ch] = 0;
      watch_notice_cycle[ch] = -10;
      watch_failures[ch] = 0;
      watch_flag_cycle[ch] = -10;
      watch_done[ch] = 0;
      watch_fault_seen[ch] = 0;
      watch_packet_sent[ch] = 0;
      if (watch_latency[ch] > latency) latency = watch_latency[ch];
      if (watch_limit[ch] > most) most = watch_limit[ch];
      if (watch_limit[ch] == 0 && watch_stop[ch] > most) most = watch_stop[ch];
      if (watch_limit[ch] > 0 || !watch_ack[ch]) reset_after = 1;
      policy[ch].stuck_entry = wm[ch].wr;
      packets[ch].push_back(p);
      foreach (watch_behind[ch][k]) packets[ch].push_back(watch_behind[ch][k]);
      watch_behind[ch].delete();
      watch_on[ch] = 1;
    end

    n = 0;
    while (!(watch_done[0] && watch_done[1] && watch_done[2] && watch_done[3]) && n < (most + 1) * (latency + 8) + 40) begin
      @(posedge dfi_clk);
      n++;
    end
    cycles(latency + 8);

    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (watch_limit[ch] > 0) begin
        if (!watch_done[ch])
          report(cycle, ch, $sformatf("retry limit: sch_fault low after %0d failures of burst %06h, expected high after %0d",
                                      watch_failures[ch], watch_tag[ch], watch_limit[ch]));
        if (watch_sends[ch] != watch_limit[ch])
          report(cycle, ch, $sformatf("retry limit: burst %06h sent %0d times, expected %0d", watch_tag[ch],
                                      watch_sends[ch], watch_limit[ch]));
        if (watch_notices[ch] != watch_limit[ch] - 1)
          report(cycle, ch, $sformatf("retry limit: %0d notices of burst %06h, expected %0d", watch_notices[ch],
                                      watch_tag[ch], watch_limit[ch] - 1));
        outcome = $sformatf("sch_fault after failure %0d, expected after %0d", watch_failures[ch], watch_limit[ch]);
      end else begin
        if (watch_failures[ch] < watch_stop[ch])
          report(cycle, ch, $sformatf("retry limit: burst %06h failed %0d times, expected %0d", watch_tag[ch],
                                      watch_failures[ch], watch_stop[ch]));
        if (watch_ack[ch] && (watch_failures[ch] != watch_stop[ch] || watch_sends[ch] != watch_stop[ch] + 1
                              || watch_notices[ch] != watch_stop[ch] || !wm[ch].idle()))
          report(cycle, ch, $sformatf("retry limit: burst %06h not acknowledged after failure %0d (%0d failures, %0d sends, %0d notices)",
                                      watch_tag[ch], watch_stop[ch], watch_failures[ch], watch_sends[ch], watch_notices[ch]));
        outcome = $sformatf("no sch_fault in %0d failures", watch_failures[ch]);
        outcome = {outcome, watch_ack[ch] ? string'(", then acknowledged") : string'(", still replayed at dfi_rst_n")};
      end
      if (watch_packet_failure[ch] > 0 && !watch_packet_sent[ch])
        report(cycle, ch, $sformatf("retry limit: no RETRY_LIMIT packet at failure %0d", watch_packet_failure[ch]));
      if (watch_packet_value[ch] < 0) packet = "no packet";
      else if (watch_packet_failure[ch] == 0) packet = $sformatf("RETRY_LIMIT %0d before the burst", watch_packet_value[ch]);
      else if (watch_packet_open[ch])
        packet = $sformatf("RETRY_LIMIT %0d as the port opens after failure %0d", watch_packet_value[ch], watch_packet_failure[ch]);
      else if (watch_packet_early[ch])
        packet = $sformatf("RETRY_LIMIT %0d before failure %0d", watch_packet_value[ch], watch_packet_failure[ch]);
      else
        packet = $sformatf("RETRY_LIMIT %0d in the cycle of failure %0d", watch_packet_value[ch], watch_packet_failure[ch]);
      if (watch_note[ch] != "") packet = watch_note[ch];
      $display("retry round %0d channel %0d: %s, %s", round, ch, packet, outcome);
      watch_note[ch] = "";
      watch_on[ch] = 0;
      watch_packet_value[ch] = -1;
      watch_packet_failure[ch] = 0;
      watch_packet_open[ch] = 0;
      watch_limit[ch] = RETRY_LIMIT_RESET;
      watch_stop[ch] = 0;
      watch_ack[ch] = 0;
      policy[ch].stuck_entry = -1;
    end

    if (reset_after) begin
      drive_dfi_reset(8);
      for (int ch = 0; ch < CHANNELS; ch++) watch_latency[ch] = ERR_LATENCY_RESET;
      settle();
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
    end
  endtask

  task automatic retry_limit_reset_rounds();
    // no RETRY_LIMIT packet since the power-up reset
    retry_round(0);

    for (int round = 0; round < 4; round++) begin
      // Every value from 0 to 15 once over the four rounds. Value 0 turns the
      // limit off, so that burst fails eight times without a fault and is then
      // acknowledged. Values 2 to 7 go just before failure n = value (fault
      // at n) or in the cycle in which it is seen (fault at n + 1), so that
      // the fault tells the cycle in which the new limit took effect.
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int value;
        value = 4 * round + (ch + round) % 4;
        watch_packet_value[ch] = value;
        if (value <= 1) begin
          configure(ch, value_packet(ADDR_RETRY_LIMIT, value));
        end else if (value < RETRY_LIMIT_RESET) begin
          watch_packet_failure[ch] = value;
          watch_packet_early[ch] = value % 2 == 0;
        end else begin
          watch_packet_failure[ch] = 2;
          watch_packet_early[ch] = 1;
        end
        watch_limit[ch] = limit_expected(value, watch_packet_failure[ch], watch_packet_early[ch]);
        if (value == 0) plan_no_fault(ch, RETRY_LIMIT_RESET, 1);
      end
      settle();
      retry_round(2 * round + 1);

      // the reset value again after dfi_rst_n, in two rounds behind other
      // packets
      if (round % 2 == 1) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          watch_latency[ch] = round == 1 ? 1 : 48;
          configure(ch, lane_packet(random_offsets(run_rng)));
          configure(ch, value_packet(ADDR_ERR_LATENCY, watch_latency[ch]));
        end
        settle();
        for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
      end
      retry_round(2 * round + 2);
    end
  endtask

  task automatic run_retry_limit_reset();
    retry_limit_reset_rounds();
    resume_writes();
  endtask

  // ---------------------------------------------------------------------------
  // RETRY_LIMIT 0, the limit off
  // ---------------------------------------------------------------------------

  task automatic limit_off_all();
    configure_all(ADDR_RETRY_LIMIT, 0);
    settle();
    for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
  endtask

  task automatic set_latencies(int latency [CHANNELS]);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      watch_latency[ch] = latency[ch];
      configure(ch, value_packet(ADDR_ERR_LATENCY, latency[ch]));
    end
    settle();
    for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
  endtask

  // groups of bursts, every send flagged by the device with odds of flag_pct
  function automatic void plan_load(int ch, int group, int groups, int flag_pct);
    load_group[ch] = group;
    load_gap[ch] = watch_latency[ch] + 6;
    load_groups[ch] = groups;
    policy[ch].flag_pct = flag_pct;
    policy[ch].flag_replay_pct = flag_pct;
  endfunction

  // The round ends when every channel has written its groups and found its
  // port open after the gap.
  task automatic load_round(int round);
    bit done [CHANNELS];
    int groups [CHANNELS];
    int n;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_written[ch] = 0;
      load_quiet[ch] = load_gap[ch];
      load_newest_tag[ch] = '1;
      load_newest_cycle[ch] = -10;
      load_rounds[ch] = 0;
      load_notices[ch] = 0;
      load_notice_cycle[ch] = -10;
      load_fault_seen[ch] = 0;
      done[ch] = 0;
      groups[ch] = load_groups[ch];
      load_on[ch] = 1;
    end

    n = 0;
    while (!(done[0] && done[1] && done[2] && done[3]) && n < 4000) begin
      @(posedge dfi_clk);
      n++;
      for (int ch = 0; ch < CHANNELS; ch++)
        done[ch] = load_groups[ch] == 0 && load_quiet[ch] >= load_gap[ch] && wr_ready[ch] === 1;
    end
    cycles(4);

    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (!done[ch])
        report(cycle, ch, $sformatf("load: round %0d not over after %0d cycles (%0d groups left, %0d replay rounds)",
                                    round, n, load_groups[ch], load_rounds[ch]));
      if (!wm[ch].idle())
        report(cycle, ch, $sformatf("load: %0d bursts unacknowledged after the gap", wm[ch].wr - wm[ch].ack));
      $display("load round %0d channel %0d: %0d x %0d bursts at ERR_LATENCY %0d, %0d notices in %0d rounds with a gap of %0d cycles, no sch_fault, every burst acknowledged",
               round, ch, groups[ch], load_group[ch], watch_latency[ch], load_notices[ch], load_rounds[ch], load_gap[ch]);
      load_on[ch] = 0;
      policy[ch].flag_pct = 0;
      policy[ch].flag_replay_pct = 0;
    end
  endtask

  // The failure at which sch_fault must rise, 0 for none. The first offer
  // with a non-zero data[3:0] sets the limit from the cycle after its first,
  // and only while the limit is 0.
  function automatic int exit_expected(int ch);
    exit_plan_t p;
    p = exit_plan[ch];
    if (p.ack || p.failure == 0) return 0;
    if (exit_limit[ch] > 0) return exit_limit[ch];
    if (p.early_value % FAIL_COUNTS > 0) return limit_off_expected(p.early_value, 2);
    if (p.value % FAIL_COUNTS == 0) return 0;
    if (p.on_restart) return limit_off_expected(p.value, p.failure + 2);
    return limit_off_expected(p.value, p.delay < 0 ? p.failure : p.failure + 1);
  endfunction

  function automatic string exit_describe(int ch);
    exit_plan_t p;
    string s;
    p = exit_plan[ch];
    s = p.bursts == 0 ? $sformatf("%0d bursts at full rate", exit_written[ch]) : $sformatf("%0d bursts", p.bursts);
    s = {s, $sformatf(" at ERR_LATENCY %0d", watch_latency[ch])};
    if (p.latency > 0) s = {s, $sformatf(" and an ERR_LATENCY %0d packet", p.latency)};
    if (exit_limit[ch] > 0) s = {s, $sformatf(" with RETRY_LIMIT %0d", exit_limit[ch])};
    if (p.wait_notice) s = {s, ", each round's last notice waiting"};
    if (p.decoys) s = {s, ", offers that change nothing in every round"};
    if (p.early_value >= 0) s = {s, $sformatf(", RETRY_LIMIT %0d offered from failure 1", p.early_value)};
    if (p.failure == 0) return s;
    s = {s, $sformatf(", RETRY_LIMIT %0d offered", p.value)};
    if (p.length > 0) s = {s, $sformatf(" for %0d cycle%s", p.length, p.length == 1 ? string'("") : string'("s"))};
    if (p.on_restart) s = {s, $sformatf(" after %0d restarts", p.failure)};
    else if (p.delay < 0) s = {s, $sformatf(" from the flag cycle of failure %0d", p.failure)};
    else if (p.delay == 0) s = {s, $sformatf(" from the cycle of failure %0d", p.failure)};
    else s = {s, $sformatf(" from %0d cycle%s after failure %0d", p.delay, p.delay == 1 ? string'("") : string'("s"), p.failure)};
    if (p.next_value >= 0) s = {s, $sformatf(", then %0d", p.next_value)};
    return s;
  endfunction

  function automatic exit_plan_t exit_default();
    exit_plan_t p;
    p.bursts = 0;
    p.latency = 0;
    p.wait_notice = 0;
    p.decoys = 0;
    p.early_value = -1;
    p.value = 0;
    p.failure = 0;
    p.on_restart = 0;
    p.delay = 0;
    p.length = 0;
    p.next_value = -1;
    p.stop = 0;
    p.ack = 0;
    p.after = EXIT_WITHDRAW;
    return p;
  endfunction

  // One endless replay on every channel, held at the port, each ended by its
  // own plan. The round ends with dfi_rst_n.
  task automatic exit_round(int round);
    bit done [CHANNELS];
    int latency, most, n;
    string outcome;

    latency = 0;
    most = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      watch_due[ch] = -1;
      watch_sends[ch] = 0;
      watch_notices[ch] = 0;
      watch_notice_cycle[ch] = -10;
      watch_failures[ch] = 0;
      watch_flag_cycle[ch] = -10;
      watch_done[ch] = 0;
      watch_fault_seen[ch] = 0;
      watch_limit[ch] = exit_expected(ch);
      watch_stop[ch] = exit_plan[ch].stop;
      watch_ack[ch] = 0;
      exit_written[ch] = 0;
      exit_latency_sent[ch] = 0;
      exit_offer_cycle[ch] = -1;
      exit_taken_cycle[ch] = -1;
      exit_open_cycle[ch] = -1;
      exit_fault_cycle[ch] = -1;
      exit_fault_failure[ch] = 0;
      exit_held_from[ch] = -1;
      exit_opened[ch] = 0;
      exit_late_notices[ch] = 0;
      exit_late_sends[ch] = 0;
      exit_resetting[ch] = 0;
      exit_reset_taken[ch] = -1;
      policy[ch].flag_pct = 100;
      policy[ch].flag_replay_pct = 100;
      if (watch_latency[ch] > latency) latency = watch_latency[ch];
      if (watch_limit[ch] > most) most = watch_limit[ch];
      if (exit_plan[ch].failure + 2 > most) most = exit_plan[ch].failure + 2;
      if (exit_plan[ch].stop > most) most = exit_plan[ch].stop;
      exit_on[ch] = 1;
    end

    n = 0;
    while (!(done[0] && done[1] && done[2] && done[3]) && n < (most + 1) * (2 * latency + 60) + 100) begin
      @(posedge dfi_clk);
      n++;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (exit_plan[ch].ack) done[ch] = exit_taken_cycle[ch] >= 0 && packets[ch].size() == 0 && wm[ch].idle();
        else done[ch] = watch_done[ch];
    end
    cycles(latency + 8);

    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (!done[ch])
        report(cycle, ch, $sformatf("exit: round %0d not over after %0d cycles (%0d failures, packet %s)", round, n,
                                    watch_failures[ch], exit_taken_cycle[ch] < 0 ? string'("not taken") : string'("taken")));
      if (exit_plan[ch].failure > 0 && exit_offer_cycle[ch] < 0)
        report(cycle, ch, $sformatf("exit: no RETRY_LIMIT offer at failure %0d", exit_plan[ch].failure));
      if (watch_limit[ch] > 0) begin
        if (!watch_done[ch])
          report(cycle, ch, $sformatf("exit: sch_fault low after %0d failures of burst %06h, expected high after %0d",
                                      watch_failures[ch], watch_tag[ch], watch_limit[ch]));
        if (watch_sends[ch] != watch_limit[ch] || watch_notices[ch] != watch_limit[ch] - 1)
          report(cycle, ch, $sformatf("exit: burst %06h sent %0d times and offered %0d times, expected %0d and %0d",
                                      watch_tag[ch], watch_sends[ch], watch_notices[ch], watch_limit[ch],
                                      watch_limit[ch] - 1));
        if (exit_fault_cycle[ch] < 0) outcome = $sformatf("no sch_fault in %0d failures", watch_failures[ch]);
        else outcome = $sformatf("sch_fault after failure %0d, %0d cycles after the offer", exit_fault_failure[ch],
                                 exit_fault_cycle[ch] - exit_offer_cycle[ch]);
        outcome = {outcome, $sformatf(", expected after %0d, packet %s", watch_limit[ch],
                                      exit_taken_cycle[ch] < 0 ? string'("not taken") : string'("taken"))};
      end else if (exit_plan[ch].ack) begin
        if (exit_taken_cycle[ch] < 0)
          report(cycle, ch, "exit: RETRY_LIMIT packet not taken after the bursts were acknowledged");
        if (!wm[ch].idle())
          report(cycle, ch, $sformatf("exit: %0d bursts unacknowledged", wm[ch].wr - wm[ch].ack));
        outcome = $sformatf("acknowledged after failure %0d, %s, packet taken as sch_wr_ready rose %0d cycles after the offer, two bursts after it",
                            watch_failures[ch], exit_fault_cycle[ch] < 0 ? string'("no sch_fault") : string'("sch_fault"),
                            exit_taken_cycle[ch] - exit_offer_cycle[ch]);
      end else begin
        outcome = $sformatf("%s in %0d failures with sch_wr_ready low", exit_fault_cycle[ch] < 0 ? string'("no sch_fault") : string'("sch_fault"),
                            watch_failures[ch]);
      end
      $display("exit round %0d channel %0d: %s, %s", round, ch, exit_describe(ch), outcome);
      watch_on[ch] = 0;
      watch_limit[ch] = RETRY_LIMIT_RESET;
      watch_stop[ch] = 0;
      exit_limit[ch] = 0;
      policy[ch].flag_pct = 0;
      policy[ch].flag_replay_pct = 0;
    end

    // A kept packet transfers once ready rises after the reset. Another
    // offer goes in as dfi_rst_n is asserted and is withdrawn in the reset.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      exit_resetting[ch] = exit_plan[ch].after != EXIT_WITHDRAW;
      exit_reset_cycle[ch] = -1;
      exit_on[ch] = exit_resetting[ch];
    end
    drive_dfi_reset(8);
    for (int ch = 0; ch < CHANNELS; ch++) watch_latency[ch] = ERR_LATENCY_RESET;
    settle();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (exit_plan[ch].after == EXIT_KEEP) begin
        if (exit_reset_taken[ch] < 0) report(cycle, ch, "exit: the kept RETRY_LIMIT packet was not taken after dfi_rst_n");
        else $display("exit round %0d channel %0d: RETRY_LIMIT %0d kept through dfi_rst_n, taken %0d cycles after its assertion",
                      round, ch, exit_plan[ch].value, exit_reset_taken[ch] - exit_reset_cycle[ch]);
      end
      if (exit_plan[ch].after == EXIT_RESET_OFFER)
        $display("exit round %0d channel %0d: RETRY_LIMIT %0d offered in the first %0d cycles of dfi_rst_n", round, ch,
                 exit_plan[ch].value, RESET_LAG);
      exit_on[ch] = 0;
      exit_resetting[ch] = 0;
    end
  endtask

  // Sign-off allows twelve runs, so this run takes the place of
  // retry_limit_reset and starts with its rounds.
  task automatic run_retry_limit_off();
    retry_limit_reset_rounds();

    // The count wraps with no fault, then a limit as the port opens between
    // rounds, in the flag cycle or in the cycle of a failure. Channel 3's
    // limit meets the count at 15, where one more would wrap it.
    limit_off_all();
    plan_limit_off(0, 3, 20, AT_OPEN);
    plan_limit_off(1, 15, 18, AT_FLAG);
    plan_limit_off(2, 1, 16, AT_FAILURE);
    plan_limit_off(3, 9, 15, AT_OPEN);
    retry_round(9);

    // An acknowledged burst clears the count, on channel 0 after a wrap and on
    // channel 2 at 15, at ERR_LATENCY 1 and 48. Channel 3's burst then goes
    // on failing past two wraps until dfi_rst_n.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      watch_latency[ch] = ch < 2 ? 1 : 48;
      configure(ch, value_packet(ADDR_ERR_LATENCY, watch_latency[ch]));
    end
    limit_off_all();
    plan_no_fault(0, 17, 1);
    plan_no_fault(1, 9, 1);
    plan_no_fault(2, 15, 1);
    plan_no_fault(3, 5, 1);
    retry_round(10);
    plan_limit_off(0, 4, 1, AT_OPEN);
    plan_limit_off(1, 12, 3, AT_FLAG);
    plan_limit_off(2, 2, 1, AT_FAILURE);
    plan_no_fault(3, 33, 0);
    retry_round(11);

    // the reset value of 8 after dfi_rst_n
    retry_round(12);

    // Groups of ERR_LATENCY + 5 bursts, each started after ERR_LATENCY + 6
    // cycles with no write and no notice, open the port after every replay
    // round. Channel 3's groups are shorter.
    set_latencies('{1, 16, 48, 5});
    limit_off_all();
    plan_load(0, 6, 6, 30);
    plan_load(1, 21, 4, 8);
    plan_load(2, 53, 3, 3);
    plan_load(3, 4, 6, 40);
    load_round(13);

    // Full-rate writes with every send flagged leave ERR_LATENCY + 7 bursts
    // to replay, so the port stays low from the first failure. Each channel
    // then offers a RETRY_LIMIT packet in place of its next burst: for one
    // cycle between failures, and with the count at the new limit less 1 in
    // the cycle of a failure, in the flag cycle before it, and in the cycle
    // after it. Channel 3 first offers 16, which must change nothing.
    foreach (exit_plan[ch]) exit_plan[ch] = exit_default();
    exit_plan[0].value = 6;
    exit_plan[0].failure = 3;
    exit_plan[0].delay = 2;
    exit_plan[0].length = 1;
    exit_plan[1].value = 2;
    exit_plan[1].failure = 2;
    exit_plan[2].value = 2;
    exit_plan[2].failure = 2;
    exit_plan[2].delay = -1;
    exit_plan[3].early_value = 16;
    exit_plan[3].value = 2;
    exit_plan[3].failure = 17;
    exit_plan[3].delay = 1;
    exit_round(14);

    // An ERR_LATENCY packet behind failing bursts holds the port while the
    // replay goes on. Channel 1's device acknowledges the bursts before its
    // new limit is reached, so the packet must go in as ready rises, and the
    // new ERR_LATENCY must hold for the bursts after it. Channel 3 has a limit
    // of 9 in force, which the offer must not change.
    set_latencies('{16, 1, 48, 5});
    limit_off_all();
    configure(3, value_packet(ADDR_RETRY_LIMIT, 9));
    settle();
    exit_limit[3] = 9;
    foreach (exit_plan[ch]) exit_plan[ch] = exit_default();
    exit_plan[0].bursts = 3;
    exit_plan[0].latency = 20;
    exit_plan[0].value = 6;
    exit_plan[0].failure = 4;
    exit_plan[0].delay = 5;
    exit_plan[1].bursts = 5;
    exit_plan[1].latency = 8;
    exit_plan[1].value = 15;
    exit_plan[1].failure = 3;
    exit_plan[1].stop = 5;
    exit_plan[1].ack = 1;
    exit_plan[2].bursts = 2;
    exit_plan[2].latency = 10;
    exit_plan[2].value = 1;
    exit_plan[2].failure = 2;
    exit_plan[2].delay = 3;
    exit_plan[2].length = 1;
    exit_plan[3].bursts = 4;
    exit_plan[3].latency = 7;
    exit_plan[3].value = 2;
    exit_plan[3].failure = 2;
    exit_plan[3].delay = 1;
    exit_round(15);

    // RETRY_LIMIT is 8 again after that dfi_rst_n, whatever was offered
    // through it.
    retry_round(16);

    // Only data[3:0] is read, so 16, 48 and 65536 turn the limit off and 17
    // sets 1.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int value;
      value = ch == 0 ? 16 : ch == 1 ? 48 : ch == 2 ? 65536 : 17;
      configure(ch, value_packet(ADDR_RETRY_LIMIT, value));
      if (value % FAIL_COUNTS == 0) plan_no_fault(ch, 17, 1);
      watch_packet_value[ch] = value;
      watch_limit[ch] = limit_expected(value % FAIL_COUNTS, 0, 0);
    end
    settle();
    retry_round(17);

    // Channel 0 never puts a packet ahead of its write and only offers what
    // must change nothing, so its replay goes on until dfi_rst_n, during which
    // it offers a limit of 3. Channel 1 offers 15 after two restarts of its
    // oldest burst on sch_wrp and keeps the packet through dfi_rst_n, so it
    // is taken after the reset. Channel 2 writes 5 bursts but holds each
    // round's last notice, and offers 8 with the count at 1. Channel 3 offers
    // 3 for one cycle and then 5, so the limit is 3.
    set_latencies('{1, 16, 48, 5});
    limit_off_all();
    foreach (exit_plan[ch]) exit_plan[ch] = exit_default();
    exit_plan[0].decoys = 1;
    exit_plan[0].stop = 12;
    exit_plan[0].value = 3;
    exit_plan[0].after = EXIT_RESET_OFFER;
    exit_plan[1].value = 15;
    exit_plan[1].failure = 2;
    exit_plan[1].on_restart = 1;
    exit_plan[1].after = EXIT_KEEP;
    exit_plan[2].bursts = 5;
    exit_plan[2].wait_notice = 1;
    exit_plan[2].value = 8;
    exit_plan[2].failure = 1;
    exit_plan[2].delay = 1;
    exit_plan[3].value = 3;
    exit_plan[3].failure = 17;
    exit_plan[3].delay = 2;
    exit_plan[3].length = 1;
    exit_plan[3].next_value = 5;
    exit_round(18);

    // the limit after that dfi_rst_n: 15 on channel 1, whose packet was taken
    // as ready rose, and 8 on the others
    watch_packet_value[1] = 15;
    watch_limit[1] = 15;
    retry_round(19);

    // Packets queued behind the watched burst, offered while ready is low
    // for another reason. Channel 0's RETRY_LIMIT 1 waits behind a LANE_OFFSET
    // handshake, in which failure 1 is seen at ERR_LATENCY 1, and channel 1's
    // 2 behind an ERR_LATENCY packet. Channel 2's handshake ends before
    // failure 1, and channel 3 offers nothing.
    set_latencies('{1, 1, 16, 1});
    limit_off_all();
    watch_behind[0] = '{lane_packet(random_offsets(run_rng)), value_packet(ADDR_RETRY_LIMIT, 1)};
    watch_behind[1] = '{value_packet(ADDR_ERR_LATENCY, 20), value_packet(ADDR_RETRY_LIMIT, 2)};
    watch_behind[2] = '{lane_packet(random_offsets(run_rng)), value_packet(ADDR_RETRY_LIMIT, 3)};
    watch_packet_value = '{1, 2, 3, -1};
    watch_note = '{"RETRY_LIMIT 1 behind the burst and a LANE_OFFSET packet",
                   "RETRY_LIMIT 2 behind the burst and an ERR_LATENCY 20 packet",
                   "RETRY_LIMIT 3 behind the burst and a LANE_OFFSET packet", "no packet"};
    watch_limit = '{1, 2, 3, 0};
    plan_no_fault(3, 5, 1);
    retry_round(20);

    resume_writes();
  endtask

  // ---------------------------------------------------------------------------
  // CRC-8 started at 0xFF (ECO 3)
  // ---------------------------------------------------------------------------

  // Each channel receives its plan one burst every few rx_clk cycles with
  // every ready high, so that no other burst is pending when a kept one is
  // decided.
  task automatic start_alone_round(int repeats);
    int n;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = quiet_policy();
      policy[ch].rx_every = 4;
      start_alone[ch] = 1;
      repeat (repeats) begin
        start_plan[ch].push_back(START_ZERO_WORD);
        start_plan[ch].push_back(START_GOOD);
        start_plan[ch].push_back(START_OLD_CRC);
        start_plan[ch].push_back(START_GOOD);
      end
    end
    n = 0;
    while (n < 400 && (start_plan[0].size() > 0 || start_plan[1].size() > 0 || start_plan[2].size() > 0
                       || start_plan[3].size() > 0)) begin
      @(posedge dfi_clk);
      n++;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (start_plan[ch].size() > 0)
        report(cycle, ch, $sformatf("crc_start: %0d planned bursts not sent", start_plan[ch].size()));
      start_plan[ch].delete();
      start_alone[ch] = 0;
    end
    drain();
  endtask

  // Sign-off allows twelve runs, so this run takes the place of read_errors
  // and ends with its rounds.
  task automatic run_crc_start();
    packet_t p;
    start_on = 1;

    // a word of all 00 symbols at the lane offsets of the reset, and a burst
    // with the old start
    start_alone_round(4);

    // the all-zero burst and d[0] alone written, then the same at new lane
    // offsets, where the all-00 burst spans two words
    for (int ch = 0; ch < CHANNELS; ch++) begin
      p.tag = {8'h3C, 8'h00, 8'(ch)};
      p.data = '0;
      packets[ch].push_back(p);
      p.tag = {8'h3C, 8'h01, 8'(ch)};
      p.data = 256'd1;
      packets[ch].push_back(p);
      configure(ch, lane_packet(random_offsets(run_rng)));
    end
    settle();
    start_alone_round(2);

    // the rounds of read_errors, with kept bursts among the others
    start_mix_pct = 4;
    run_read_errors();
    start_mix_pct = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Replay scenarios of the write replay models
  // ---------------------------------------------------------------------------

  // Cycle 0 is the sch_wr handshake of W0. Stimulus and outcomes are the
  // scenario's own; every other output is left to the models.
  class scenario;
    int number;
    int latency;
    int limit;
    int length;
    int writes[$];
    int write_from;
    int write_until;
    int write_count;
    int flags[$];
    int wrp[$];
    int wrp_from;
    int ready_high[$];
    int tx[$];
    int offered[$];
    int not_offered[$];
    int fault_from;
    int max_pending;

    function new(int number, int latency, int limit, int length);
      this.number = number;
      this.latency = latency;
      this.limit = limit;
      this.length = length;
      write_from = -1;
      write_until = length;
      write_count = -1;
      wrp_from = -1;
      fault_from = -1;
      max_pending = -1;
    endfunction

    function bit listed(int list[$], int r);
      foreach (list[i]) if (list[i] == r) return 1;
      return 0;
    endfunction

    function bit ready_expected(int r);
      for (int i = 0; i + 1 < ready_high.size(); i += 2)
        if (r >= ready_high[i] && r <= ready_high[i + 1]) return 1;
      return 0;
    endfunction

    // write of a cycle in a list of cycle, write pairs, or -1
    function int write_at(int pairs[$], int r);
      for (int i = 0; i + 1 < pairs.size(); i += 2) if (pairs[i] == r) return pairs[i + 1];
      return -1;
    endfunction

    // every cycle from first to last, with the same write
    function void span(ref int pairs[$], input int first, int last, int write);
      for (int r = first; r <= last; r++) begin
        pairs.push_back(r);
        pairs.push_back(write);
      end
    endfunction
  endclass

  scenario script;
  bit script_on = 0;
  int script_start = 0;
  int script_writes [CHANNELS] = '{default: 0};
  burst_t script_data [CHANNELS][$];
  int script_pending_max [CHANNELS] = '{default: 0};

  function automatic tag_t script_tag(int write);
    return {8'h5C, 8'(script.number), 8'(write)};
  endfunction

  function automatic void script_inputs(int ch, int c, write_out_t o, ref write_in_t i);
    int r;
    r = c - script_start;
    i.wr_valid = script.listed(script.writes, r)
                 || (script.write_from >= 0 && r >= script.write_from && r <= script.write_until
                     && (script.write_count < 0 || script_writes[ch] < script.write_count));
    i.wr_tag = script_tag(script_writes[ch]);
    i.wr_data = write_rng[ch].burst();
    i.wrp_ready = script.listed(script.wrp, r) || (script.wrp_from >= 0 && r >= script.wrp_from);
    i.err = script.listed(script.flags, r);
    wm[ch].device_receive(c, wm[ch].tap_departure(c), i.err);
    if (i.wr_valid && o.wr_ready === 1) begin
      script_data[ch].push_back(i.wr_data);
      script_writes[ch]++;
    end
  endfunction

  function automatic void script_check(int ch, int c, write_out_t o);
    int r, w;
    string name;
    r = c - script_start;
    if (r < 0 || r > script.length) return;
    name = $sformatf("scenario %0d cycle %0d: ", script.number, r);

    if (script.ready_high.size() > 0 && o.wr_ready !== script.ready_expected(r))
      report(c, ch, {name, $sformatf("sch_wr_ready %b, expected %b", o.wr_ready, script.ready_expected(r))});

    w = script.write_at(script.tx, r);
    if (w < 0 && o.tx_en !== 0) report(c, ch, {name, "phy_tx_en high, expected no burst"});
    if (w >= 0) begin
      if (o.tx_en !== 1) report(c, ch, {name, $sformatf("phy_tx_en low, expected W%0d", w)});
      else if (w >= script_data[ch].size() || o.tx_sym !== encode(script_data[ch][w]))
        report(c, ch, {name, $sformatf("phy_tx_sym is not W%0d", w)});
    end

    w = script.write_at(script.offered, r);
    if (w >= 0 && (o.wrp_valid !== 1 || o.wrp_tag !== script_tag(w)))
      report(c, ch, {name, $sformatf("sch_wrp offers %s, expected W%0d", o.wrp_valid === 1 ?
                                     $sformatf("%06h", o.wrp_tag) : "nothing", w)});
    if (script.listed(script.not_offered, r) && o.wrp_valid !== 0)
      report(c, ch, {name, "sch_wrp_valid high, expected low"});

    if (o.fault !== (script.fault_from >= 0 && r >= script.fault_from))
      report(c, ch, {name, $sformatf("sch_fault %b", o.fault)});

    if (wm[ch].wr - wm[ch].ack > script_pending_max[ch]) script_pending_max[ch] = wm[ch].wr - wm[ch].ack;
  endfunction

  task automatic run_script(scenario s);
    if (wm[0].err_latency != s.latency) begin
      configure_all(ADDR_ERR_LATENCY, s.latency);
      for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
    end
    if (wm[0].retry_limit != s.limit) begin
      configure_all(ADDR_RETRY_LIMIT, s.limit);
      for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch] = quiet_policy();
      policy[ch].rx_pct = 50;
      policy[ch].rx_error_pct = 5;
      script_writes[ch] = 0;
      script_data[ch].delete();
      script_pending_max[ch] = 0;
    end
    cycles(4);
    script = s;
    delay_ps(period_ps / 4);
    script_start = cycle;
    script_on = 1;
    cycles(s.length + 1);
    script_on = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (s.max_pending >= 0 && script_pending_max[ch] != s.max_pending)
        report(cycle, ch, $sformatf("scenario %0d: %0d writes unacknowledged at most, expected %0d",
                                    s.number, script_pending_max[ch], s.max_pending));
      if (s.fault_from < 0) wait_channel_idle(ch);
    end

    // a fault ends only with dfi_rst_n
    if (s.fault_from >= 0) begin
      drive_dfi_reset(8);
      settle();
      return;
    end

    // one more failure shows that the acknowledge pointer is where the
    // scenario left it: the replay must offer exactly the writes after it
    for (int ch = 0; ch < CHANNELS; ch++) begin
      policy[ch].write_pct = 100;
      fail_next[ch] = 1;
    end
    cycles(3);
    for (int ch = 0; ch < CHANNELS; ch++) policy[ch].write_pct = 0;
    for (int ch = 0; ch < CHANNELS; ch++) wait_channel_idle(ch);
  endtask

  task automatic run_replay_scenarios();
    scenario s;

    // 1: restart with a replayed burst in flight
    s = new(1, 1, 3, 40);
    s.writes = '{0, 6};
    s.flags = '{6, 14};
    s.wrp = '{9, 12};
    s.wrp_from = 17;
    s.ready_high = '{0, 7, 13, 15, 19, 40};
    s.tx = '{5, 0, 11, 1, 13, 0, 16, 1, 21, 0, 22, 1};
    s.offered = '{9, 0, 10, 1, 11, 1, 12, 1, 17, 0, 18, 1};
    s.not_offered = '{7, 8, 13, 14, 15, 16};
    run_script(s);

    // 2: departure in the tap cycle
    s = new(2, 1, 2, 30);
    s.writes = '{0, 2};
    s.flags = '{6};
    s.wrp_from = 9;
    s.ready_high = '{0, 7, 11, 30};
    s.tx = '{5, 0, 7, 1, 13, 0, 14, 1};
    s.offered = '{9, 0, 10, 1};
    s.not_offered = '{7, 8, 11};
    run_script(s);

    // 3: write accepted in the tap cycle
    s = new(3, 1, 2, 30);
    s.writes = '{0};
    s.write_from = 7;
    s.write_until = 15;
    s.flags = '{6};
    s.wrp_from = 10;
    s.ready_high = '{0, 7, 12, 30};
    s.tx = '{5, 0, 12, 1, 14, 0, 15, 1, 17, 2, 18, 3, 19, 4, 20, 5};
    s.offered = '{10, 0, 11, 1};
    s.not_offered = '{8, 9, 12};
    run_script(s);

    // 5: flag in the cycle of the last transfer
    s = new(5, 1, 3, 40);
    s.writes = '{0, 6};
    s.flags = '{6, 14};
    s.wrp = '{9, 15};
    s.wrp_from = 17;
    s.ready_high = '{0, 7, 19, 40};
    s.tx = '{5, 0, 11, 1, 13, 0, 19, 1, 21, 0, 22, 1};
    s.offered = '{9, 0, 17, 0, 18, 1};
    s.span(s.offered, 10, 15, 1);
    s.not_offered = '{16};
    run_script(s);

    // 6: restart withdraws an offered notice
    s = new(6, 1, 3, 40);
    s.writes = '{0, 6};
    s.flags = '{6, 14};
    s.wrp = '{9};
    s.wrp_from = 17;
    s.ready_high = '{0, 7, 19, 40};
    s.tx = '{5, 0, 11, 1, 13, 0, 21, 0, 22, 1};
    s.offered = '{9, 0, 17, 0, 18, 1};
    s.span(s.offered, 10, 15, 1);
    s.not_offered = '{16};
    run_script(s);

    // 7: fault at the first failure. The writes already in the pipeline
    // still leave at their time.
    s = new(7, 1, 1, 30);
    s.writes = '{0};
    s.write_from = 6;
    s.write_until = 20;
    s.flags = '{6};
    s.ready_high = '{0, 7};
    s.tx = '{5, 0, 11, 1, 12, 2};
    for (int r = 7; r <= 30; r++) s.not_offered.push_back(r);
    s.fault_from = 8;
    run_script(s);

    // 8: replayed burst fails again
    s = new(8, 1, 2, 30);
    s.writes = '{0, 6};
    s.flags = '{6, 14};
    s.wrp = '{9};
    s.wrp_from = 17;
    s.ready_high = '{0, 7};
    s.tx = '{5, 0, 11, 1, 13, 0};
    s.offered = '{9, 0};
    s.span(s.offered, 10, 15, 1);
    for (int r = 16; r <= 30; r++) s.not_offered.push_back(r);
    s.fault_from = 16;
    run_script(s);

    // 9: drain with recorded departures in the delay line
    s = new(9, 4, 2, 40);
    s.writes = '{0, 1, 2, 3};
    s.flags = '{9};
    s.wrp_from = 11;
    s.ready_high = '{0, 10, 16, 40};
    s.tx = '{5, 0, 6, 1, 7, 2, 8, 3, 16, 0, 17, 1, 18, 2, 19, 3};
    s.offered = '{12, 0, 13, 1, 14, 2, 15, 3};
    s.not_offered = '{11};
    run_script(s);

    // 9, long form
    s = new(90, 20, 2, 90);
    s.write_from = 0;
    s.write_until = 20;
    s.flags = '{25};
    s.wrp_from = 28;
    s.ready_high = '{0, 26, 49, 90};
    for (int w = 0; w <= 20; w++) begin
      s.tx.push_back(5 + w);
      s.tx.push_back(w);
      s.tx.push_back(32 + w);
      s.tx.push_back(w);
      s.offered.push_back(28 + w);
      s.offered.push_back(w);
    end
    s.not_offered = '{27};
    run_script(s);

    // 10: buffer sizing at full rate
    s = new(10, 48, 2, 560);
    s.write_from = 0;
    s.write_until = 499;
    s.ready_high = '{0, 560};
    for (int w = 0; w < 500; w++) begin
      s.tx.push_back(5 + w);
      s.tx.push_back(w);
    end
    s.max_pending = 54;
    run_script(s);

    // 11: replay ends and writes resume
    s = new(11, 1, 2, 30);
    s.writes = '{0};
    s.write_from = 8;
    s.write_count = 2;
    s.flags = '{6};
    s.wrp = '{9};
    s.ready_high = '{0, 7, 10, 30};
    s.tx = '{5, 0, 13, 0, 15, 1};
    s.offered = '{9, 0};
    run_script(s);

    // 12: two writes fail once each
    s = new(12, 1, 2, 40);
    s.writes = '{0, 1};
    s.flags = '{6, 15};
    s.wrp_from = 9;
    s.ready_high = '{0, 7, 11, 16, 19, 40};
    s.tx = '{5, 0, 6, 1, 13, 0, 14, 1, 22, 1};
    s.offered = '{9, 0, 10, 1, 18, 1};
    s.not_offered = '{17};
    run_script(s);

    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Run set-up
  // ---------------------------------------------------------------------------

  task automatic setup_clocks();
    int phases [CHANNELS];
    phases = '{137, 389, 641, 893};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      rx_period_ps[ch] = period_ps;
      rx_phase_ps[ch] = phases[ch] * period_ps / 1000;
    end
    case (test)
      "rx_slow": begin
        rx_period_ps = '{period_ps * 8 / 5, period_ps * 8 / 5, period_ps * 5 / 4, period_ps * 11 / 10};
      end
      "read_errors", "crc_start", "backpressure", "config":
        for (int ch = 0; ch < CHANNELS; ch++) rx_phase_ps[ch] = 11 + run_rng.below(period_ps - 22);
      default: ;
    endcase
    for (int ch = 0; ch < CHANNELS; ch++) begin
      rm[ch].set_window(real'(rx_period_ps[ch]) / real'(period_ps), 2);
      rm[ch].set_clock(period_ps);
      wm[ch].rx_ratio = real'(rx_period_ps[ch]) / real'(period_ps);
    end
  endtask

  initial begin : main
    int failures;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("trace=%d", trace_channel));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    period_ps -= period_ps % 2;

    failures = self_test();
    if (failures != 0) begin
      $display("BENCH FAIL");
      $error("reference model failed %0d of its own checks", failures);
      $finish;
    end

    run_rng = new(seed * 7919 + 17);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      wm[ch] = new(ch);
      rm[ch] = new(ch);
      write_rng[ch] = new(seed * 101 + ch * 11 + 1);
      device_rng[ch] = new(seed * 103 + ch * 13 + 2);
      ready_rng[ch] = new(seed * 107 + ch * 17 + 3);
      rx_rng[ch] = new(seed * 109 + ch * 19 + 4);
      policy[ch] = quiet_policy();
      for (int port = 0; port < 3; port++) begin
        ready_now[ch][port] = 1;
        ready_left[ch][port] = 0;
      end
    end
    setup_clocks();
    $display("run %s, seed %0d, dfi_clk %0d ps, rx_clk %0d %0d %0d %0d ps", test, seed, period_ps,
             rx_period_ps[0], rx_period_ps[1], rx_period_ps[2], rx_period_ps[3]);
    started = 1;

    power_up();
    case (test)
      "workload":         run_workload();
      "write_errors_min": run_write_errors(1, 1200);
      "write_errors_max": run_write_errors(48, 1600);
      "read_errors":      run_read_errors();
      "crc_start":        run_crc_start();
      "backpressure":     run_backpressure();
      "lane_offsets":     run_lane_offsets();
      "config":           run_config();
      "resets_alone":     run_resets_alone();
      "resets_together":  run_resets_together();
      "reset_in_traffic": run_reset_in_traffic();
      "rx_slow":          run_rx_slow();
      "replay_scenarios": run_replay_scenarios();
      "retry_limit_reset": run_retry_limit_reset();
      "retry_limit_off":  run_retry_limit_off();
      default: fail_now($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
