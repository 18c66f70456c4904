// Testbench of lanecodec_chan at its own ports, for the lane-offset handshake and rx_out across resets
`timescale 1ns/1ps

module chan_handshake_tb;
  import lanecodec_ref_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;

  // Inputs change a little after their clock's edge, the receive side a
  // little sooner, so that a reset and a burst at coinciding edges are
  // taken in one order.
  localparam real HOLD = 0.05;
  localparam real RX_HOLD = 0.02;

  // run options
  int seed = 1;
  real period_ns = 1.0;
  real rx_ratio = 1.0;
  int train = 0;

  // clocks
  logic dfi_clk = 1'b0;
  logic rx_clk = 1'b0;
  real rx_period;
  real rx_phase;

  // design
  logic         dfi_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         tx_in_valid = 1'b0;
  logic [255:0] tx_in_data = '0;
  logic         phy_tx_en;
  logic [335:0] phy_tx_sym;
  logic         phy_rx_valid = 1'b0;
  logic [335:0] phy_rx_sym = '0;
  logic         rx_out_valid;
  logic [255:0] rx_out_data;
  logic         rx_out_crc_err;
  logic         rx_out_code_err;
  logic [2:0]   rx_out_lost;
  logic [39:0]  cfg_lane_offset = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic [3:0]   scan_out;

  lanecodec_chan dut (
    .dfi_clk         (dfi_clk),
    .rx_clk          (rx_clk),
    .dfi_rst_n       (dfi_rst_n),
    .rx_rst_n        (rx_rst_n),
    .tx_in_valid     (tx_in_valid),
    .tx_in_data      (tx_in_data),
    .phy_tx_en       (phy_tx_en),
    .phy_tx_sym      (phy_tx_sym),
    .phy_rx_valid    (phy_rx_valid),
    .phy_rx_sym      (phy_rx_sym),
    .rx_out_valid    (rx_out_valid),
    .rx_out_data     (rx_out_data),
    .rx_out_crc_err  (rx_out_crc_err),
    .rx_out_code_err (rx_out_code_err),
    .rx_out_lost     (rx_out_lost),
    .cfg_lane_offset (cfg_lane_offset),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out)
  );

  prng rng;
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Deadlines in dfi_clk cycles, with p = rx_ratio. A request crosses as a
  // toggle and comes back through a two-flop synchronizer each way. After a
  // release the halt handshake runs first, which adds the same again.
  function automatic int ack_fall_cycles();
    return 6 + int'($ceil(2.0 * rx_ratio));
  endfunction

  function automatic int ack_rise_cycles();
    return 10 + int'($ceil(4.0 * rx_ratio));
  endfunction

  function automatic int release_cycles();
    return 20 + int'($ceil(8.0 * rx_ratio));
  endfunction

  // cfg_ack model. Cleared means that nothing has been loaded since a reset
  // cleared the receive side, and cfg_ack then stays low for as long as no
  // request comes, however long that is.
  typedef enum int { ACK_CLEARED, ACK_PENDING, ACK_LOADED } ack_state_t;

  ack_state_t  ack_state = ACK_CLEARED;
  int          ack_fall_by = 3;
  int          ack_rise_by = 0;
  int          reset_cycle = 0;
  int          release_cycle = 0;
  int          request_cycle = 0;
  bit          in_reset = 1'b1;
  bit          ack_seen = 1'b0;
  logic [39:0] requested = '0;
  logic [39:0] loaded = '0;
  int          requests = 0;
  int          loads = 0;
  int          quiet_cycles = 0;
  int          longest_load = 0;
  int          longest_release = 0;

  // receive model
  typedef struct {
    burst_t      data;
    bit          sure;
    start_kind_t kind;
    bit          whole;
  } expected_t;

  expected_t expected [$];
  bit        traffic = 1'b0;
  bit        gap_free = 1'b0;
  logic [39:0] rx_offsets = '0;
  int        sent = 0;
  int        received = 0;
  int        dropped = 0;

  // Every fourth burst sent fails only the CRC started at 0xFF: a burst of
  // all 00 symbols and one closed with the CRC started at 0, in turn.
  int        start_count = 0;
  bit        zero_due = 1'b0;
  bit        zero_next = 1'b0;
  int        start_flagged [3] = '{0, 0, 0};
  int        zero_whole = 0;

  // transmit model: each burst on tx_in leaves phy_tx three registers later
  typedef struct {
    burst_t data;
    int     number;
    int     due;
  } transmit_t;

  prng       tx_rng;
  bit        tx_on = 1'b0;
  transmit_t tx_expected [$];
  int        tx_sent = 0;
  int        tx_checked = 0;

  // checks, in the middle of each dfi_clk cycle
  function automatic void check_outputs(bit any_reset);
    // lane-offset handshake
    if ($isunknown(cfg_ack)) fail("cfg_ack unknown");
    case (ack_state)
      ACK_CLEARED: begin
        if (cfg_ack === 1'b1 && (ack_seen == 1'b0 || cycle >= ack_fall_by)) begin
          fail($sformatf("cfg_ack high with no request since the reset in cycle %0d", reset_cycle));
        end
      end
      ACK_PENDING: begin
        if (cfg_ack === 1'b1 && cycle == request_cycle + 1) begin
          fail("cfg_ack high in the cycle after cfg_req");
        end else if (cfg_ack === 1'b1) begin
          if (any_reset) fail("cfg_ack rose while a reset is asserted");
          ack_state = ACK_LOADED;
          loaded = requested;
          loads++;
          if (request_cycle > release_cycle + release_cycles()) begin
            if (cycle - request_cycle > longest_load) longest_load = cycle - request_cycle;
          end else if (cycle - release_cycle > longest_release) begin
            longest_release = cycle - release_cycle;
          end
        end else if (cycle > ack_rise_by) begin
          fail($sformatf("cfg_ack still low after the request in cycle %0d", request_cycle));
          ack_rise_by = 1 << 30;
        end
      end
      ACK_LOADED: begin
        if (cfg_ack !== 1'b1) fail("cfg_ack fell with no request or reset");
      end
    endcase
    ack_seen = cfg_ack === 1'b1;

    // a request in this cycle: cfg_ack low from the next one until the load
    if (cfg_req === 1'b1) begin
      if (!dfi_rst_n) fail("bench error: cfg_req in dfi reset");
      ack_state = ACK_PENDING;
      request_cycle = cycle;
      requested = cfg_lane_offset;
      requests++;
      ack_rise_by = cycle + ack_rise_cycles();
      if (in_reset || cycle < release_cycle + release_cycles()) begin
        ack_rise_by = (in_reset ? cycle : release_cycle) + release_cycles() + ack_rise_cycles();
      end
      ack_seen = 1'b0;
    end

    // phy_tx, group 0 first, because only it holds CRC bits
    if (phy_tx_en === 1'b1) begin
      if (tx_expected.size() == 0 || tx_expected[0].due != cycle) begin
        fail("phy_tx_en high with no burst due");
      end else begin
        transmit_t t;
        t = tx_expected.pop_front();
        if (group0_crc(phy_tx_sym) !== crc8(t.data)) begin
          fail($sformatf("transmit burst %0d: CRC %02h in group 0, the model gives %02h", t.number,
                         group0_crc(phy_tx_sym), crc8(t.data)));
        end else if (phy_tx_sym !== encode(t.data)) begin
          fail($sformatf("transmit burst %0d: phy_tx_sym differs from the model", t.number));
        end else begin
          tx_checked++;
        end
      end
    end else if (tx_expected.size() != 0 && tx_expected[0].due <= cycle) begin
      fail($sformatf("phy_tx_en low in the cycle of transmit burst %0d", tx_expected[0].number));
      void'(tx_expected.pop_front());
    end

    // rx_out
    if (rx_out_lost !== 3'd0) fail($sformatf("rx_out_lost %0d", rx_out_lost));
    if (rx_out_valid === 1'b1) begin
      while (expected.size() != 0 && !expected[0].sure && expected[0].data !== rx_out_data) begin
        void'(expected.pop_front());
        dropped++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("rx_out_valid with no burst expected, data %h", rx_out_data[63:0]));
      end else begin
        if (rx_out_data !== expected[0].data) begin
          fail($sformatf("rx_out_data %h, expected %h", rx_out_data[63:0], expected[0].data[63:0]));
        end
        if (expected[0].kind == START_GOOD) begin
          if (rx_out_crc_err !== 1'b0 || rx_out_code_err !== 1'b0) fail("good burst flagged on rx_out");
        end else if (rx_out_crc_err !== 1'b1 || rx_out_code_err !== 1'b0) begin
          fail($sformatf("%s on rx_out with rx_out_crc_err %b and rx_out_code_err %b, expected 1 and 0",
                         start_name(expected[0].kind), rx_out_crc_err, rx_out_code_err));
        end else begin
          start_flagged[expected[0].kind]++;
          if (expected[0].whole) zero_whole++;
        end
        void'(expected.pop_front());
        received++;
      end
    end else if (rx_out_valid !== 1'b0) begin
      fail("rx_out_valid unknown");
    end
  endfunction

  always @(negedge dfi_clk) begin
    bit any_reset;
    cycle++;
    any_reset = !dfi_rst_n || !rx_rst_n;

    // reset edges
    if (any_reset && !in_reset) begin
      reset_cycle = cycle;
      if (ack_state == ACK_LOADED) begin
        ack_state = ACK_CLEARED;
        ack_fall_by = cycle + ack_fall_cycles();
      end
      // the dfi_clk side forgets a request in its own reset
      if (!dfi_rst_n && ack_state == ACK_PENDING) fail("bench error: dfi_rst_n with a request on its way");
    end
    if (!any_reset && in_reset) begin
      release_cycle = cycle;
      if (ack_state == ACK_PENDING) ack_rise_by = cycle + release_cycles() + ack_rise_cycles();
    end
    in_reset = any_reset;

    // outputs in dfi reset
    if (!dfi_rst_n && cycle >= reset_cycle + 3) begin
      if (cfg_ack !== 1'b0) fail("cfg_ack high in dfi reset");
      if (rx_out_valid !== 1'b0) fail("rx_out_valid high in dfi reset");
      if (rx_out_lost !== 3'd0) fail("rx_out_lost set in dfi reset");
      if (phy_tx_en !== 1'b0) fail("phy_tx_en high in dfi reset");
    end

    // the rest once the reset has acted
    if (cycle > 3) check_outputs(any_reset);
  end

  // Receive words: a burst's head in its valid word, its tail in the next.
  // The receive reset is applied here too, so that a burst knows whether it
  // meets the reset.
  word_t tail_burst;
  logic [39:0] tail_offsets;
  bit tail_pending = 1'b0;
  bit rx_reset_wanted = 1'b1;
  int rx_count = 0;
  int gap = 0;

  always @(posedge rx_clk) begin
    word_t w;
    burst_t data;
    bit valid;
    bit had_tail;
    bit whole;
    start_kind_t kind;
    #(RX_HOLD);
    rx_count++;
    if (rx_reset_wanted && rx_rst_n) mark_unsure();
    rx_rst_n = !rx_reset_wanted;
    w = rng.word();
    if (zero_next) w = '0;
    zero_next = 1'b0;
    valid = 1'b0;
    had_tail = tail_pending;
    if (tail_pending) w = place_tail(w, tail_burst, tail_offsets);
    tail_pending = 1'b0;
    if (traffic && gap == 0) begin
      data = rng.burst();
      valid = 1'b1;

      // An all-00 burst waits for a word that holds no tail, so that with
      // the gap after it both its words are all 00.
      start_count++;
      if (start_count % 8 == 1) zero_due = 1'b1;
      kind = START_GOOD;
      whole = 1'b0;
      if (zero_due && !had_tail) begin
        kind = START_ZERO_WORD;
        zero_due = 1'b0;
        data = '0;
        w = '0;
        whole = !gap_free;
      end else if (start_count % 8 == 5) begin
        kind = START_OLD_CRC;
      end
      tail_burst = kind == START_ZERO_WORD ? word_t'(0) : kind == START_OLD_CRC ? encode_old_start(data) : encode(data);

      tail_offsets = rx_offsets;
      tail_pending = 1'b1;
      w = place_head(w, tail_burst, rx_offsets);
      // bursts that meet an asserted reset are never received
      if (rx_rst_n && dfi_rst_n) expected.push_back('{data: data, sure: 1'b1, kind: kind, whole: whole});
      sent++;
      gap = gap_free ? 0 : rng.range(0, 2);
      if (whole) begin
        if (gap == 0) gap = 1;
        zero_next = 1'b1;
      end
    end else if (gap > 0) begin
      gap--;
    end
    phy_rx_valid <= valid;
    phy_rx_sym <= w;
  end

  // transmit bursts at random gaps while traffic runs, the all-zero burst and
  // d[0] alone first
  always @(posedge dfi_clk) begin
    #(HOLD);
    tx_in_valid = 1'b0;
    if (tx_on && tx_rng.percent(60)) begin
      tx_in_valid = 1'b1;
      tx_in_data = tx_sent == 0 ? '0 : tx_sent == 1 ? 256'd1 : tx_rng.burst();
      tx_expected.push_back('{data: tx_in_data, number: tx_sent, due: cycle + 4});
      tx_sent++;
    end
  end

  // stimulus steps
  task automatic dfi_cycles(int n);
    repeat (n) @(posedge dfi_clk);
    #(HOLD);
  endtask

  task automatic rx_cycles(int n);
    repeat (n) @(posedge rx_clk);
    #(HOLD);
  endtask

  function automatic logic [39:0] random_offsets();
    logic [39:0] o;
    for (int lane = 0; lane < LANES; lane++) o[5*lane +: 5] = 5'(rng.range(0, 20));
    return o;
  endfunction

  // a cfg_req pulse of one cycle with the offsets held from it on
  task automatic request(logic [39:0] offsets);
    dfi_cycles(1);
    cfg_lane_offset = offsets;
    dfi_cycles(1);
    cfg_req = 1'b1;
    dfi_cycles(1);
    cfg_req = 1'b0;
  endtask

  task automatic wait_loaded(logic [39:0] offsets);
    int waited;
    waited = 0;
    while (!(ack_state == ACK_LOADED && loaded == offsets)) begin
      dfi_cycles(1);
      waited++;
      if (waited > 4 * release_cycles()) begin
        fail("no load of the requested offsets");
        return;
      end
    end
  endtask

  // Bursts still expected when a reset begins may be received or dropped,
  // but in order and intact. Once traffic resumes after the reset they must
  // have gone.
  task automatic forget_unsure();
    while (expected.size() != 0 && !expected[0].sure) begin
      void'(expected.pop_front());
      dropped++;
    end
    foreach (expected[i]) if (!expected[i].sure) fail("bench error: unsure burst behind a sure one");
  endtask

  function automatic void mark_unsure();
    foreach (expected[i]) expected[i].sure = 1'b0;
  endfunction

  task automatic run_traffic(int bursts, logic [39:0] offsets);
    forget_unsure();
    rx_offsets = offsets;
    traffic = 1'b1;
    tx_on = 1'b1;
    while (sent < bursts) rx_cycles(1);
    traffic = 1'b0;
    tx_on = 1'b0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected.size() != 0 || tx_expected.size() != 0) begin
      dfi_cycles(1);
      waited++;
      if (waited > 40 + int'(10.0 * rx_ratio)) begin
        fail($sformatf("%0d bursts never left rx_out", expected.size()));
        expected.delete();
        return;
      end
    end
  endtask

  // no request for a while: cfg_ack must stay low and rx_out quiet
  task automatic quiet();
    int n;
    n = rng.range(40, 60) + int'(8.0 * rx_ratio);
    quiet_cycles += n;
    dfi_cycles(n);
    if (ack_state != ACK_CLEARED) fail("bench error: quiet window outside the cleared state");
  endtask

  // asserted for the given count of rx_clk cycles, traffic off after it
  task automatic rx_reset(int cycles);
    rx_cycles(1);
    rx_reset_wanted = 1'b1;
    rx_cycles(cycles);
    rx_reset_wanted = 1'b0;
    traffic = 1'b0;
  endtask

  task automatic dfi_reset(int cycles);
    @(posedge dfi_clk);
    #(HOLD);
    mark_unsure();
    dfi_rst_n = 1'b0;
    dfi_cycles(cycles);
    dfi_rst_n = 1'b1;
  endtask

  task automatic handshake_and_traffic(int bursts);
    logic [39:0] offsets;
    offsets = random_offsets();
    request(offsets);
    wait_loaded(offsets);
    sent = 0;
    run_traffic(bursts, offsets);
    drain();
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge dfi_clk);
    $display("ERROR watchdog: the run did not finish in %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : dfi_clock
    forever begin
      #(period_ns / 2.0) dfi_clk = ~dfi_clk;
    end
  end

  initial begin : rx_clock
    #(rx_phase);
    forever begin
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  initial begin : stimulus
    logic [39:0] offsets;
    int lead;
    int length;
    int start;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rx_ratio=%f", rx_ratio));
    void'($value$plusargs("train=%d", train));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(seed);
    tx_rng = new(seed + 1000);
    rx_period = period_ns * rx_ratio;
    rx_phase = rx_period * (real'(rng.below(1000)) + 0.5) / 1000.0;
    $display("run seed %0d, dfi_clk %0.0f ps, rx_clk %0.0f ps, phase %0.0f ps", seed, 1000.0 * period_ns,
             1000.0 * rx_period, 1000.0 * rx_phase);

    // power-up: both resets for at least 8 cycles of their clocks, released
    // in either order
    dfi_cycles(8 + int'($ceil(8.0 * rx_ratio)));
    if (rng.percent(50)) begin
      dfi_rst_n = 1'b1;
      dfi_cycles(rng.range(0, 5));
      rx_cycles(1);
      rx_reset_wanted = 1'b0;
    end else begin
      rx_cycles(1);
      rx_reset_wanted = 1'b0;
      dfi_cycles(rng.range(0, 5));
      dfi_rst_n = 1'b1;
    end
    quiet();
    handshake_and_traffic(30);

    // a second request while running
    handshake_and_traffic(20);

    // A gap-free train gains 1 / rx_ratio - 1 rx_clk cycles per burst on
    // dfi_clk. The buffer reads on while it has gained one cycle beyond the
    // phase slip that equal clocks already make, so the train must lose
    // nothing.
    if (train > 0) begin
      sent = 0;
      gap_free = 1'b1;
      run_traffic(train, loaded);
      gap_free = 1'b0;
      drain();
      $display("gap-free train of %0d bursts, rx_clk period %0.0f ppm short: none lost", train, 1.0e6 * (1.0 - rx_ratio));
    end

    // rx reset alone in traffic: nothing arriving from its assertion on is
    // received, and the top owes the next request
    sent = 0;
    rx_offsets = loaded;
    traffic = 1'b1;
    rx_cycles(rng.range(3, 12));
    rx_reset(rng.range(8, 12));
    quiet();
    handshake_and_traffic(20);

    // a request during an rx reset is sent again once the receive side runs
    offsets = random_offsets();
    length = rng.range(8, 12);
    rx_cycles(1);
    rx_reset_wanted = 1'b1;
    start = rx_count;
    rx_cycles(2);
    dfi_cycles(rng.range(0, 4));
    request(offsets);
    while (rx_count - start < length) rx_cycles(1);
    rx_reset_wanted = 1'b0;
    wait_loaded(offsets);
    sent = 0;
    run_traffic(20, offsets);
    drain();

    // dfi reset alone, with no request on its way
    dfi_reset(rng.range(8, 12));
    quiet();
    handshake_and_traffic(20);

    // both resets in traffic, asserted and released apart
    sent = 0;
    traffic = 1'b1;
    rx_cycles(rng.range(3, 12));
    lead = rng.range(0, 4);
    length = 8 + int'($ceil(8.0 * rx_ratio)) + lead;
    dfi_cycles(1);
    mark_unsure();
    dfi_rst_n = 1'b0;
    start = cycle;
    dfi_cycles(lead);
    rx_reset(rng.range(8, 12));
    while (cycle - start < length) dfi_cycles(1);
    dfi_rst_n = 1'b1;
    quiet();
    handshake_and_traffic(20);

    dfi_cycles(10);
    $display("%0d requests, %0d loads, %0d quiet cycles with cfg_ack low", requests, loads, quiet_cycles);
    $display("cfg_ack rose at most %0d cycles after a request, %0d after a release", longest_load, longest_release);
    $display("%0d bursts received, %0d dropped at resets", received, dropped);
    if (loads != requests) fail($sformatf("%0d requests but %0d loads", requests, loads));
    if (start_flagged[START_ZERO_WORD] == 0) fail("no all-00 burst came out with rx_out_crc_err");
    if (zero_whole == 0) fail("no pair of all-00 words came out with rx_out_crc_err");
    if (start_flagged[START_OLD_CRC] == 0) fail("no old-start burst came out with rx_out_crc_err");
    if (tx_checked == 0) fail("no transmit burst was checked");
    $display("CRC start: %0d all-00 bursts (%0d in two words of 00) and %0d old-start bursts with rx_out_crc_err, %0d of %0d transmit CRCs as the model",
             start_flagged[START_ZERO_WORD], zero_whole, start_flagged[START_OLD_CRC], tx_checked, tx_sent);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("chan_handshake_tb failed");
    end
    $finish;
  end

endmodule
