// Reference model of the codec, the write replay and the read sequencing
`timescale 1ns/1ps
package lanecodec_ref_pkg;

  localparam int CHANNELS = 4;
  localparam int LANES = 8;
  localparam int SLOTS = 21;
  localparam int GROUPS = 24;
  localparam int REPLAY_ENTRIES = 64;
  localparam int RETURN_QUEUE = 4;
  localparam int MAX_LOST = 7;

  localparam logic [7:0] ADDR_LANE_OFFSET = 8'h00;
  localparam logic [7:0] ADDR_ERR_LATENCY = 8'h01;
  localparam logic [7:0] ADDR_RETRY_LIMIT = 8'h02;

  localparam int ERR_LATENCY_RESET = 16;
  localparam int RETRY_LIMIT_RESET = 8;

  // The count of failures in a row is 4 bits wide. While RETRY_LIMIT is 0
  // nothing stops it, so it wraps.
  localparam int FAIL_COUNTS = 16;

  // A reset acts on every dfi_clk output within this many cycles of its
  // assertion: two synchronizer stages, two pipeline stages and the output
  // register, and one cycle of margin.
  localparam int RESET_LAG = 6;

  // An edge of the other clock this close to a synchronizer edge may be
  // taken in either order.
  localparam int EDGE_MARGIN_PS = 20;

  // liveness bounds, in dfi_clk cycles
  localparam int NOTICE_WAIT_MAX = 8;
  localparam int STATES_MAX = 256;

  typedef logic [255:0] burst_t;
  typedef logic [335:0] word_t;
  typedef logic [23:0] tag_t;

  // Checks push their messages here and the testbench prints them.
  string errors[$];

  function automatic void report(int cycle, int channel, string message);
    errors.push_back($sformatf("cycle %0d channel %0d: %s", cycle, channel, message));
  endfunction

  // random numbers
  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction

    function burst_t burst();
      return {next(), next(), next(), next()};
    endfunction

    function word_t word();
      word_t w;
      for (int i = 0; i < 6; i++) w[64*i +: 64] = next();
      return w;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Symbol coding
  // ---------------------------------------------------------------------------

  // the CRC register's value before d[255] (ECO 3; 0 up to release 3.2)
  localparam logic [7:0] CRC_START = 8'hFF;

  function automatic logic [7:0] crc8_from(burst_t d, logic [7:0] start);
    logic [7:0] crc;
    crc = start;
    for (int i = 255; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ d[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic logic [7:0] crc8(burst_t d);
    return crc8_from(d, CRC_START);
  endfunction

  // seven symbols of one group value, t0 in [1:0]
  function automatic logic [13:0] group_symbols(int v);
    int h, l;
    int trit [7];
    logic [13:0] s;
    h = v / 81;
    l = v % 81;
    trit[0] = h / 9;
    trit[1] = (h / 3) % 3;
    trit[2] = h % 3;
    trit[3] = l / 27;
    trit[4] = (l / 9) % 3;
    trit[5] = (l / 3) % 3;
    trit[6] = l % 3;
    for (int i = 0; i < 7; i++) s[2*i +: 2] = 2'(trit[i]);
    return s;
  endfunction

  typedef struct packed {
    logic [10:0] value;
    logic        unused;
    logic        illegal;
  } group_decode_t;

  function automatic group_decode_t group_decode(logic [13:0] s);
    group_decode_t g;
    int h, l, v;
    g.illegal = 0;
    for (int i = 0; i < 7; i++) if (s[2*i +: 2] == 2'b11) g.illegal = 1;
    h = 9 * int'(s[1:0]) + 3 * int'(s[3:2]) + int'(s[5:4]);
    l = 27 * int'(s[7:6]) + 9 * int'(s[9:8]) + 3 * int'(s[11:10]) + int'(s[13:12]);
    v = 81 * h + l;
    g.unused = !g.illegal && v >= 2048;
    g.value = 11'(v);
    return g;
  endfunction

  // Group g sits in lane g / 3 at slots 7 (g % 3) onwards, which is bit 14 g
  // of the word.
  function automatic word_t encode_frame(logic [263:0] frame);
    word_t w;
    for (int g = 0; g < GROUPS; g++) w[14*g +: 14] = group_symbols(int'(frame[11*g +: 11]));
    return w;
  endfunction

  function automatic word_t encode(burst_t d);
    return encode_frame({d, crc8(d)});
  endfunction

  // a burst closed as release 3.2 closes it, with the CRC started at 0
  function automatic word_t encode_old_start(burst_t d);
    return encode_frame({d, crc8_from(d, 8'h00)});
  endfunction

  // the CRC bits that group 0 carries
  function automatic logic [7:0] group0_crc(word_t w);
    return group_decode(w[13:0]).value[7:0];
  endfunction

  // receive bursts that fail only the CRC started at 0xFF
  typedef enum int { START_GOOD, START_ZERO_WORD, START_OLD_CRC } start_kind_t;

  function automatic string start_name(int kind);
    return kind == START_ZERO_WORD ? "all-00 word" : "old-start burst";
  endfunction

  typedef struct packed {
    burst_t data;
    logic   crc_error;
    logic   unused;
    logic   illegal;
  } burst_decode_t;

  function automatic burst_decode_t decode(word_t w);
    logic [263:0] frame;
    group_decode_t g;
    burst_decode_t r;
    r.unused = 0;
    r.illegal = 0;
    for (int i = 0; i < GROUPS; i++) begin
      g = group_decode(w[14*i +: 14]);
      frame[11*i +: 11] = g.value;
      r.unused |= g.unused;
      r.illegal |= g.illegal;
    end
    r.data = frame[263:8];
    r.crc_error = crc8(r.data) != frame[7:0];
    return r;
  endfunction

  function automatic bit decode_good(burst_decode_t r);
    return !r.crc_error && !r.unused && !r.illegal;
  endfunction

  // symbol of lane L, slot s
  function automatic logic [1:0] slot(word_t w, int lane, int s);
    return w[42*lane + 2*s +: 2];
  endfunction

  // receive word with per-lane offsets: the burst's symbol i of a lane with
  // offset o is slot o + i of the valid word, or slot i - (21 - o) of the next
  function automatic word_t place_head(word_t w, word_t burst, logic [39:0] offsets);
    for (int lane = 0; lane < LANES; lane++) begin
      int o;
      o = int'(offsets[5*lane +: 5]);
      for (int i = 0; i < SLOTS - o; i++) w[42*lane + 2*(o + i) +: 2] = slot(burst, lane, i);
    end
    return w;
  endfunction

  function automatic word_t place_tail(word_t w, word_t burst, logic [39:0] offsets);
    for (int lane = 0; lane < LANES; lane++) begin
      int o;
      o = int'(offsets[5*lane +: 5]);
      for (int i = SLOTS - o; i < SLOTS; i++) w[42*lane + 2*(i - (SLOTS - o)) +: 2] = slot(burst, lane, i);
    end
    return w;
  endfunction

  // A burst whose only fault is one flag: an illegal symbol at group
  // position / 7 and symbol position % 7 for positions below 168, else an
  // unused code in group position - 168. The rest of the burst is chosen so
  // that the decoded group (11 read as digit 3, an unused value modulo 2048)
  // still meets the CRC, so a lost flag would return the burst as good.
  localparam int FLAG_POSITIONS = GROUPS * 8;

  function automatic word_t flagged_burst(int position, prng rng);
    int g, k, h, l, v;
    int trit [7];
    logic [13:0] symbols;
    logic [263:0] frame;
    burst_t d;
    word_t w;
    bit unused;
    unused = position >= GROUPS * 7;
    g = unused ? position - GROUPS * 7 : position / 7;
    k = position % 7;
    forever begin
      d = rng.burst();
      if (unused) begin
        v = rng.percent(50) ? 81 * 26 + rng.below(81) : 81 * 25 + rng.range(23, 80);
        symbols = group_symbols(v);
      end else begin
        // t0 below 2 keeps h under 25, so the group is never also unused
        trit[0] = rng.below(2);
        for (int i = 1; i < 7; i++) trit[i] = rng.below(3);
        if (k == 0) trit[1] = 0;
        trit[k] = 3;
        h = 9 * trit[0] + 3 * trit[1] + trit[2];
        l = 27 * trit[3] + 9 * trit[4] + 3 * trit[5] + trit[6];
        v = 81 * h + l;
        for (int i = 0; i < 7; i++) symbols[2*i +: 2] = 2'(trit[i]);
      end
      frame = {d, crc8(d)};
      frame[11*g +: 11] = 11'(v);
      d = frame[263:8];
      if (g != 0 || crc8(d) == frame[7:0]) break;
    end
    w = encode(d);
    w[14*g +: 14] = symbols;
    return w;
  endfunction

  function automatic bit offsets_legal(logic [39:0] offsets);
    for (int lane = 0; lane < LANES; lane++) if (offsets[5*lane +: 5] > 20) return 0;
    return 1;
  endfunction

  // read burst corruption
  typedef enum int { KIND_GOOD, KIND_CRC, KIND_UNUSED, KIND_ILLEGAL } burst_kind_t;

  function automatic word_t corrupt(word_t w, burst_kind_t kind, prng rng);
    int g;
    int v;
    group_decode_t gd;
    g = rng.below(GROUPS);
    gd = group_decode(w[14*g +: 14]);
    case (kind)
      // one frame bit flipped, which CRC-8 always detects
      KIND_CRC: w[14*g +: 14] = group_symbols(int'(gd.value ^ (11'd1 << rng.below(11))));
      KIND_UNUSED: w[14*g +: 14] = group_symbols(rng.range(2048, 2186));
      KIND_ILLEGAL: w[14*g + 2*rng.below(7) +: 2] = 2'b11;
      default: ;
    endcase
    return w;
  endfunction

  // elastic buffer pointer code for count i of a buffer of the given depth
  function automatic int eb_pointer_bits(int depth);
    int b;
    b = 1;
    while ((1 << b) < 2 * depth) b++;
    return b;
  endfunction

  function automatic int eb_code(int i, int depth);
    int x;
    x = i + (1 << (eb_pointer_bits(depth) - 1)) - depth;
    return x ^ (x >> 1);
  endfunction

  // configuration packets
  function automatic bit is_config(tag_t tag);
    return tag[23:8] == 16'hFFFF;
  endfunction

  function automatic tag_t config_tag(logic [7:0] address);
    return {16'hFFFF, address};
  endfunction

  // coding against known values
  function automatic int self_test();
    int failures;
    int unused_codes;
    word_t w;
    burst_t d;
    burst_decode_t r;
    logic [13:0] s;
    int expected [10];
    prng rng;
    failures = 0;

    if (crc8('0) != 8'hF5) begin
      $display("self test: CRC of the zero burst is %02h, not F5", crc8('0));
      failures++;
    end
    if (crc8(256'd1) != 8'hF2) begin
      $display("self test: CRC of d[0] = 1 is %02h, not F2", crc8(256'd1));
      failures++;
    end
    if (crc8_from('0, 8'h00) != 8'h00 || crc8_from(256'd1, 8'h00) != 8'h07) begin
      $display("self test: the old start gives %02h and %02h, not 00 and 07", crc8_from('0, 8'h00),
               crc8_from(256'd1, 8'h00));
      failures++;
    end

    s = group_symbols(2047);
    if (s != {2'b01, 2'b01, 2'b10, 2'b00, 2'b01, 2'b10, 2'b10}) begin
      $display("self test: v = 2047 gives symbols %b", s);
      failures++;
    end

    unused_codes = 0;
    for (int code = 0; code < 2187; code++) begin
      logic [13:0] t;
      int rest;
      rest = code;
      for (int i = 6; i >= 0; i--) begin
        t[2*i +: 2] = 2'(rest % 3);
        rest /= 3;
      end
      if (group_decode(t).unused) unused_codes++;
    end
    if (unused_codes != 139) begin
      $display("self test: %0d unused codes, not 139", unused_codes);
      failures++;
    end

    for (int v = 0; v < 2048; v++) begin
      group_decode_t g;
      g = group_decode(group_symbols(v));
      if (g.value != 11'(v) || g.unused || g.illegal) begin
        $display("self test: group value %0d does not decode back", v);
        failures++;
        break;
      end
    end

    // only group 0 holds CRC bits
    w = encode(256'd1);
    if (w[13:0] != group_symbols(int'({3'b001, 8'hF2})) || group0_crc(w) != 8'hF2) begin
      $display("self test: group 0 of d[0] = 1 is %b", w[13:0]);
      failures++;
    end

    rng = new(7);
    for (int n = 0; n < 200; n++) begin
      burst_kind_t kind;
      d = rng.burst();
      kind = burst_kind_t'(n % 4);
      r = decode(corrupt(encode(d), kind, rng));
      if (kind == KIND_GOOD && (!decode_good(r) || r.data != d)) failures++;
      if (kind == KIND_CRC && (!r.crc_error || r.unused || r.illegal)) failures++;
      if (kind == KIND_UNUSED && (!r.unused || r.illegal)) failures++;
      if (kind == KIND_ILLEGAL && !r.illegal) failures++;
    end

    // a burst of all 00 symbols and a burst with the old start fail the CRC alone
    r = decode('0);
    if (!r.crc_error || r.unused || r.illegal || r.data != '0) begin
      $display("self test: the all-00 word decodes with CRC %b, unused %b, illegal %b", r.crc_error, r.unused,
               r.illegal);
      failures++;
    end
    d = rng.burst();
    r = decode(encode_old_start(d));
    if (!r.crc_error || r.unused || r.illegal || r.data != d) begin
      $display("self test: a burst with the old start decodes with CRC %b, unused %b, illegal %b", r.crc_error,
               r.unused, r.illegal);
      failures++;
    end

    // placement round trip at every offset
    for (int o = 0; o <= 20; o++) begin
      logic [39:0] offsets;
      word_t head, tail, back;
      for (int lane = 0; lane < LANES; lane++) offsets[5*lane +: 5] = 5'((o + 3 * lane) % 21);
      w = encode(rng.burst());
      head = place_head(rng.word(), w, offsets);
      tail = place_tail(rng.word(), w, offsets);
      for (int lane = 0; lane < LANES; lane++) begin
        int off;
        off = int'(offsets[5*lane +: 5]);
        for (int i = 0; i < SLOTS; i++)
          back[42*lane + 2*i +: 2] = (i < SLOTS - off) ? slot(head, lane, off + i)
                                                       : slot(tail, lane, i - (SLOTS - off));
      end
      if (back != w) begin
        $display("self test: placement at offset %0d does not round trip", o);
        failures++;
      end
    end

    for (int position = 0; position < FLAG_POSITIONS; position++) begin
      r = decode(flagged_burst(position, rng));
      if (r.crc_error || r.illegal == (position >= GROUPS * 7) || r.unused != (position >= GROUPS * 7)) begin
        $display("self test: flagged burst %0d decodes with CRC %b, unused %b, illegal %b", position,
                 r.crc_error, r.unused, r.illegal);
        failures++;
      end
    end

    expected = '{4'b0010, 4'b0110, 4'b0111, 4'b0101, 4'b0100, 4'b1100, 4'b1101, 4'b1111, 4'b1110, 4'b1010};
    for (int i = 0; i < 10; i++) begin
      if (eb_code(i, 5) != expected[i]) begin
        $display("self test: pointer code %0d of depth 5 is %b", i, 4'(eb_code(i, 5)));
        failures++;
      end
    end
    return failures;
  endfunction

  // ---------------------------------------------------------------------------
  // Write side of one channel, cycle by cycle
  // ---------------------------------------------------------------------------

  typedef enum int { MODE_NORMAL, MODE_REPLAY, MODE_FAULT } mode_t;

  // How far sch_wr_ready may sit below the model while a handshake runs:
  // HOLD_LOW forces it low in [hold_from, hold_until], then HOLD_RISE lets it
  // rise up to the handshake's deadline.
  typedef enum int { HOLD_NONE, HOLD_LOW, HOLD_RISE } hold_t;

  typedef struct {
    bit     valid;
    int     entry;
    int     entry_cycle;
    bit     replayed;
    word_t  symbols;
  } departure_t;

  typedef struct {
    logic  wr_ready;
    logic  wrp_valid;
    tag_t  wrp_tag;
    logic  tx_en;
    word_t tx_sym;
    logic  fault;
  } write_out_t;

  typedef struct {
    logic   wr_valid;
    tag_t   wr_tag;
    burst_t wr_data;
    logic   wrp_ready;
    logic   err;
  } write_in_t;

  class write_model;
    int channel;

    // registers
    int err_latency;
    int retry_limit;
    int retry_limit_next;
    bit retry_limit_load;
    logic [39:0] lane_offset;

    // replay buffer
    burst_t entry_data[$];
    tag_t entry_tag[$];
    word_t entry_symbols[$];
    int wr;
    int ack;
    int rp;
    int fails;
    int unrecorded_until;
    mode_t mode;
    departure_t departures [int];

    // ERR_LATENCY waiting for an empty buffer
    bit el_wait;
    int el_next;
    int el_cycle;

    // expected registered outputs of the next cycle
    bit exp_ready;
    bit exp_fault;
    hold_t hold;
    int hold_from;
    int hold_until;
    int hold_kind;
    int hold_start;
    int hold_deadline;
    int rise_max [3];
    real rx_ratio;

    // dfi_rst_n
    bit resetting;
    int reset_cycle;

    // previous cycle
    bit flag_q;
    bit failed_q;
    bit notice_q;
    bit notice_xfer_q;
    word_t sym_q;
    bit sym_known;
    int notice_wait;

    // device: every write up to device_next is in memory, in order
    int device_next;

    // counts
    int writes;
    int packets;
    int offers;
    int failures;
    int restarts;
    int notices;
    int faults;
    int accepted_in_failure;
    int max_notice_wait;
    int flags_ignored;

    function new(int channel);
      this.channel = channel;
      sym_known = 0;
      flag_q = 0;
      failed_q = 0;
      notice_q = 0;
      notice_xfer_q = 0;
      writes = 0;
      packets = 0;
      offers = 0;
      failures = 0;
      restarts = 0;
      notices = 0;
      faults = 0;
      accepted_in_failure = 0;
      max_notice_wait = 0;
      flags_ignored = 0;
      rise_max = '{0, 0, 0};
      rx_ratio = 1.0;
      clear();
      resetting = 1;
      reset_cycle = 0;
    endfunction

    function void clear();
      err_latency = ERR_LATENCY_RESET;
      retry_limit = RETRY_LIMIT_RESET;
      retry_limit_next = 0;
      retry_limit_load = 0;
      lane_offset = '0;
      entry_data.delete();
      entry_tag.delete();
      entry_symbols.delete();
      departures.delete();
      wr = 0;
      ack = 0;
      rp = 0;
      fails = 0;
      unrecorded_until = -1000;
      mode = MODE_NORMAL;
      el_wait = 0;
      exp_ready = 1;
      exp_fault = 0;
      hold = HOLD_NONE;
      device_next = 0;
      notice_wait = 0;
    endfunction

    function void error(int cycle, string message);
      report(cycle, channel, message);
    endfunction

    // sch_wr_ready must be low in [from, to] and may stay low after it.
    // Kind 0 is a dfi_rst_n release, 1 a LANE_OFFSET packet and 2 an
    // rx_rst{c}_n release. The handshake must end by the deadline: a toggle
    // and a two-flop synchronizer each way, after the halt handshake for a
    // reset, with the receive side's cycles p times as long.
    function void hold_low(int kind, int start, int from, int to);
      int length;
      length = kind == 0 ? 16 + int'($ceil(6.0 * rx_ratio))
             : kind == 1 ? 10 + int'($ceil(4.0 * rx_ratio))
             : 16 + int'($ceil(8.0 * rx_ratio));
      if (hold == HOLD_NONE || kind == 2) begin
        hold_kind = kind;
        hold_start = start;
        hold_deadline = start + length;
      end else if (start + length > hold_deadline) begin
        hold_deadline = start + length;
      end
      if (hold == HOLD_LOW) begin
        if (from < hold_from) hold_from = from;
        if (to > hold_until) hold_until = to;
      end else begin
        hold = HOLD_LOW;
        hold_from = from;
        hold_until = to;
      end
    endfunction

    function void dfi_reset_assert(int cycle);
      resetting = 1;
      reset_cycle = cycle;
    endfunction

    function void dfi_reset_release(int cycle);
      clear();
      resetting = 0;
      hold_low(0, cycle, cycle, cycle + 3);
    endfunction

    // rx_rst{c}_n: the lane-offset handshake runs again after the release,
    // which is release_cycle in dfi_clk cycles
    function void rx_reset_assert(int cycle, int release_cycle);
      if (resetting) return;
      hold_low(2, release_cycle, release_cycle + 5, release_cycle + 8);
    endfunction

    function bit idle();
      return !resetting && mode != MODE_REPLAY && wr == ack && !el_wait;
    endfunction

    function bit ready_settled();
      return !resetting && hold == HOLD_NONE;
    endfunction

    // the burst on phy_tx in cycle c - ERR_LATENCY, whose flag is due now
    function departure_t tap_departure(int cycle);
      departure_t d;
      d.valid = 0;
      if (departures.exists(cycle - err_latency)) d = departures[cycle - err_latency];
      return d;
    endfunction

    // the failure that the registered flag raises in this cycle
    function bit failure_now(int cycle);
      departure_t d;
      if (resetting || mode == MODE_FAULT || !flag_q) return 0;
      d.valid = 0;
      if (departures.exists(cycle - err_latency - 1)) d = departures[cycle - err_latency - 1];
      return d.valid && d.entry_cycle > unrecorded_until;
    endfunction

    // whether a flag raised now for the departure at c - ERR_LATENCY counts
    function bit tap_recorded(int cycle);
      departure_t d;
      if (resetting || mode == MODE_FAULT) return 0;
      d = tap_departure(cycle);
      return d.valid && d.entry_cycle > unrecorded_until && !failure_now(cycle);
    endfunction

    function void device_receive(int cycle, departure_t d, bit flagged);
      if (!d.valid || resetting) return;
      if (d.entry <= device_next) device_next = flagged ? d.entry : d.entry + 1;
    endfunction

    function bit notice_is_last();
      return mode == MODE_REPLAY && rp == wr - 1;
    endfunction

    function void check(int cycle, write_out_t o);
      departure_t d;

      if (o.tx_en === 0 && sym_known && o.tx_sym !== sym_q)
        error(cycle, "phy_tx_sym changed while phy_tx_en is low");
      sym_q = o.tx_sym;
      if (!resetting || cycle >= reset_cycle + RESET_LAG) sym_known = 1;

      if (resetting) begin
        if (cycle >= reset_cycle + RESET_LAG) begin
          if (o.wr_ready !== 0) error(cycle, "sch_wr_ready high in dfi_rst_n");
          if (o.wrp_valid !== 0) error(cycle, "sch_wrp_valid high in dfi_rst_n");
          if (o.tx_en !== 0) error(cycle, "phy_tx_en high in dfi_rst_n");
          if (o.fault !== 0) error(cycle, "sch_fault high in dfi_rst_n");
        end
        return;
      end

      // ready
      case (hold)
        HOLD_NONE:
          if (o.wr_ready !== exp_ready)
            error(cycle, $sformatf("sch_wr_ready is %b, expected %b", o.wr_ready, exp_ready));
        HOLD_LOW:
          if (cycle >= hold_from && cycle <= hold_until) begin
            if (o.wr_ready !== 0) error(cycle, "sch_wr_ready high before the lane-offset handshake can complete");
          end else if (o.wr_ready !== 0 && !exp_ready) begin
            error(cycle, "sch_wr_ready high, expected low");
          end
        HOLD_RISE: begin
          if (o.wr_ready !== 0 && !exp_ready) error(cycle, "sch_wr_ready high, expected low");
          if (o.wr_ready === 1) begin
            hold = HOLD_NONE;
            if (cycle - hold_start > rise_max[hold_kind]) rise_max[hold_kind] = cycle - hold_start;
          end else if (exp_ready && cycle > hold_deadline) begin
            error(cycle, $sformatf("sch_wr_ready still low %0d cycles after the %s", cycle - hold_start,
                                   hold_kind == 0 ? "dfi_rst_n release" : hold_kind == 1 ? "LANE_OFFSET packet"
                                                                         : "rx_rst release"));
            hold = HOLD_NONE;
          end
        end
        default: ;
      endcase

      if (o.fault !== exp_fault) error(cycle, $sformatf("sch_fault is %b, expected %b", o.fault, exp_fault));

      // PHY transmit
      d.valid = 0;
      if (departures.exists(cycle)) d = departures[cycle];
      if (d.valid) begin
        if (o.tx_en !== 1)
          error(cycle, $sformatf("phy_tx_en low, expected %s burst of entry %0d",
                                 d.replayed ? "the replayed" : "the", d.entry));
        else if (o.tx_sym !== d.symbols)
          error(cycle, $sformatf("phy_tx_sym differs from the %s burst of entry %0d",
                                 d.replayed ? "replayed" : "written", d.entry));
      end else if (o.tx_en !== 0) begin
        error(cycle, "phy_tx_en high with no burst due");
      end

      // replay notices
      if (o.wrp_valid === 1) begin
        if (mode != MODE_REPLAY) error(cycle, "sch_wrp_valid high outside a replay");
        else if (failed_q) error(cycle, "sch_wrp_valid high in the cycle after a failure");
        else if (rp >= wr) error(cycle, "sch_wrp_valid high after the last replayed burst");
        else if (o.wrp_tag !== entry_tag[rp])
          error(cycle, $sformatf("sch_wrp_tag is %06h, expected %06h of entry %0d", o.wrp_tag, entry_tag[rp], rp));
        notice_wait = 0;
      end else begin
        if (o.wrp_valid !== 0) error(cycle, "sch_wrp_valid unknown");
        if (notice_q && !notice_xfer_q && !failed_q && mode == MODE_REPLAY)
          error(cycle, "notice withdrawn without a restart");
        if (mode == MODE_REPLAY && rp < wr) begin
          notice_wait++;
          if (notice_wait > max_notice_wait) max_notice_wait = notice_wait;
          if (notice_wait > NOTICE_WAIT_MAX) begin
            error(cycle, $sformatf("no notice offered for %0d cycles during a replay", notice_wait));
            notice_wait = 0;
          end
        end
      end
    endfunction

    function void schedule(int cycle, int entry, int entry_cycle, bit replayed);
      departure_t d;
      d.valid = 1;
      d.entry = entry;
      d.entry_cycle = entry_cycle;
      d.replayed = replayed;
      d.symbols = entry_symbols[entry];
      departures[cycle] = d;
    endfunction

    function void configure(int cycle, logic [7:0] address, burst_t data);
      int value;
      packets++;
      case (address)
        ADDR_LANE_OFFSET:
          if (offsets_legal(data[39:0])) begin
            lane_offset = data[39:0];
            hold_low(1, cycle, cycle + 1, cycle + 3);
          end
        ADDR_ERR_LATENCY: begin
          value = int'(data[5:0]);
          if (value >= 1 && value <= 48) begin
            el_wait = 1;
            el_next = value;
            el_cycle = cycle;
          end
        end
        ADDR_RETRY_LIMIT: begin
          retry_limit_next = int'(data[3:0]);
          retry_limit_load = 1;
        end
        default: ;
      endcase
    endfunction

    function void advance(int cycle, write_in_t i, write_out_t o);
      bit accept, notice_xfer, tap, failed;
      departure_t d;

      accept = i.wr_valid === 1 && o.wr_ready === 1;
      notice_xfer = o.wrp_valid === 1 && i.wrp_ready === 1;

      if (resetting) begin
        flag_q = 0;
        failed_q = 0;
        notice_q = 0;
        return;
      end

      d.valid = 0;
      if (departures.exists(cycle - err_latency - 1)) d = departures[cycle - err_latency - 1];
      tap = d.valid && d.entry_cycle > unrecorded_until && mode != MODE_FAULT;
      failed = tap && flag_q;
      if (!tap && flag_q) flags_ignored++;

      if (notice_xfer && mode == MODE_REPLAY && rp < wr) begin
        schedule(cycle + 4, rp, cycle, 1);
        rp++;
        notices++;
      end

      // A RETRY_LIMIT packet offered while ready is low loads the limit
      // without a transfer, but only while the limit is off.
      if (i.wr_valid === 1 && o.wr_ready === 0 && i.wr_tag == config_tag(ADDR_RETRY_LIMIT)
          && retry_limit == 0 && i.wr_data[3:0] != 0) begin
        retry_limit_next = int'(i.wr_data[3:0]);
        retry_limit_load = 1;
        offers++;
      end

      if (accept) begin
        if (is_config(i.wr_tag)) begin
          configure(cycle, i.wr_tag[7:0], i.wr_data);
        end else begin
          entry_data.push_back(i.wr_data);
          entry_tag.push_back(i.wr_tag);
          entry_symbols.push_back(encode(i.wr_data));
          schedule(cycle + 5, wr, cycle, 0);
          wr++;
          writes++;
          if (failed) accepted_in_failure++;
        end
      end

      if (tap) begin
        if (d.entry != ack)
          error(cycle, $sformatf("model: tap of entry %0d with the acknowledge pointer at %0d", d.entry, ack));
        if (failed) begin
          failures++;
          unrecorded_until = cycle;
          if (mode == MODE_REPLAY) restarts++;
          if (retry_limit != 0 && fails + 1 >= retry_limit) begin
            mode = MODE_FAULT;
            exp_fault = 1;
            faults++;
          end else begin
            mode = MODE_REPLAY;
            rp = ack;
          end
          fails = (fails + 1) % FAIL_COUNTS;
        end else begin
          if (ack >= device_next)
            error(cycle, $sformatf("entry %0d acknowledged but the device holds writes only up to %0d", ack, device_next));
          ack++;
          fails = 0;
        end
      end

      if (!failed && mode == MODE_REPLAY && notice_xfer && rp >= wr) mode = MODE_NORMAL;

      // A failure in the packet's own cycle still meets the old limit.
      if (retry_limit_load) begin
        retry_limit = retry_limit_next;
        retry_limit_load = 0;
      end

      // Every departure so far has had its flag, so the record is cleared: a
      // longer latency must not tap one of them a second time.
      if (el_wait && cycle > el_cycle && wr == ack && mode == MODE_NORMAL) begin
        err_latency = el_next;
        el_wait = 0;
        departures.delete();
      end

      exp_ready = mode == MODE_NORMAL && !el_wait && wr - ack + 1 <= REPLAY_ENTRIES;

      if (hold == HOLD_LOW && cycle >= hold_until) begin
        hold = HOLD_RISE;
      end

      flag_q = i.err === 1;
      failed_q = failed;
      notice_q = o.wrp_valid === 1;
      notice_xfer_q = notice_xfer;
      if (departures.exists(cycle - 64)) departures.delete(cycle - 64);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Read side of one channel
  // ---------------------------------------------------------------------------

  // The cycle in which a burst leaves the partition is not known to the
  // testbench, so the model keeps every state that agrees with the outputs
  // so far and drops those that don't.
  typedef struct packed {
    logic [2:0]                         count;
    logic [RETURN_QUEUE-1:0][23:0]      queue;
    logic                               rrq_valid;
    logic [23:0]                        rrq_tag;
    logic [23:0]                        rrq_len;
    logic                               run_valid;
    logic [23:0]                        run_tag;
    logic [23:0]                        run_len;
    logic [31:0]                        next;
    logic                               dropped;
  } read_state_t;

  typedef struct {
    burst_t data;
    bit     good;
    int     e0_cycle;
    longint e0_ps;
    int     e0_edge;
    bit     captured;
    bit     never;
    bit     seen;
  } rx_burst_t;

  typedef struct {
    logic   rd_valid;
    tag_t   rd_tag;
    burst_t rd_data;
    logic   restart;
    logic   rrq_valid;
    tag_t   rrq_tag;
    logic [23:0] rrq_len;
  } read_out_t;

  class read_model;
    int channel;
    rx_burst_t bursts[$];
    read_state_t states[$];

    // decision cycle window after the capture edge, in dfi_clk edges
    int lat_min;
    int lat_max;
    bit loss_allowed;

    // rx_clk edge times and the dfi_clk edges, for the earliest decision
    longint rx_edge_ps[$];
    longint dfi_first_ps;
    longint dfi_period_ps;

    // resets
    bit restart_pending;
    bit dfi_in_reset;
    bit rx_in_reset;
    bit drop_allowed;
    longint never_after_ps;
    bit resetting;
    int reset_cycle;
    int release_cycle;
    int epoch_id;

    // counts
    int epochs;
    int bad_bursts;
    bit measuring;
    int max_latency;
    int latency_count;
    int max_states;

    function new(int channel);
      this.channel = channel;
      lat_min = 8;
      lat_max = 13;
      loss_allowed = 0;
      dfi_period_ps = 1000;
      dfi_first_ps = 500;
      epochs = 0;
      bad_bursts = 0;
      measuring = 0;
      max_latency = 0;
      latency_count = 0;
      max_states = 0;
      restart_pending = 1;
      dfi_in_reset = 1;
      rx_in_reset = 0;
      drop_allowed = 0;
      never_after_ps = 0;
      epoch_id = 0;
      resetting = 1;
      reset_cycle = 0;
      release_cycle = 0;
      fresh();
    endfunction

    function void fresh();
      read_state_t s;
      s = '0;
      states.delete();
      states.push_back(s);
      bursts.delete();
      epoch_id++;
    endfunction

    function void error(int cycle, string message);
      report(cycle, channel, message);
    endfunction

    // latency window for rx_clk at ratio times the dfi_clk period
    function void set_window(real ratio, int backlog);
      lat_min = int'($floor(5.0 * ratio)) + 3;
      lat_max = int'($ceil(5.0 * ratio)) + 6 + backlog;
    endfunction

    function void set_clock(int period_ps);
      dfi_period_ps = period_ps;
      dfi_first_ps = period_ps - period_ps / 2;
    endfunction

    function void rx_edge(longint t);
      rx_edge_ps.push_back(t);
    endfunction

    function bit epoch_open();
      return !restart_pending && !resetting;
    endfunction

    function int add_burst(burst_t data, bit good);
      rx_burst_t b;
      b.data = data;
      b.good = good;
      b.e0_cycle = 0;
      b.e0_ps = 0;
      b.e0_edge = 0;
      b.captured = 0;
      b.never = 0;
      b.seen = 0;
      bursts.push_back(b);
      if (!good) bad_bursts++;
      return bursts.size() - 1;
    endfunction

    function void capture(int epoch, int index, int e0_cycle, longint e0_ps);
      if (epoch != epoch_id || index >= bursts.size()) return;
      bursts[index].e0_cycle = e0_cycle;
      bursts[index].e0_ps = e0_ps;
      bursts[index].e0_edge = rx_edge_ps.size() - 1;
      bursts[index].captured = 1;
      if (restart_pending) begin
        if (never_after_ps > 0 && e0_ps >= never_after_ps) bursts[index].never = 1;
      end
    endfunction

    function void dfi_reset_assert(int cycle);
      resetting = 1;
      reset_cycle = cycle;
      dfi_in_reset = 1;
      restart_pending = 1;
    endfunction

    function void dfi_reset_release(int cycle);
      dfi_in_reset = 0;
      release_cycle = cycle;
    endfunction

    // Bursts captured from the assertion on are dropped. The falling edge
    // that calls this may come after such a capture, so those are marked too.
    function void rx_reset_assert(int cycle, longint assert_ps);
      restart_pending = 1;
      rx_in_reset = 1;
      if (resetting) return;
      drop_allowed = 1;
      never_after_ps = assert_ps;
      foreach (bursts[i]) if (bursts[i].captured && bursts[i].e0_ps >= assert_ps) bursts[i].never = 1;
    endfunction

    function void rx_reset_release(int cycle);
      rx_in_reset = 0;
      release_cycle = cycle;
    endfunction

    function bit restart_allowed(read_state_t s);
      if (!restart_pending || dfi_in_reset || rx_in_reset) return 0;
      if (s.count != 0 || s.rrq_valid || s.run_valid) return 0;
      if (s.dropped) return 1;
      for (int i = int'(s.next); i < bursts.size(); i++) if (!bursts[i].never) return 0;
      return 1;
    endfunction

    function bit agrees(read_state_t s, read_out_t o);
      if (o.rd_valid !== (s.count != 0)) return 0;
      if (s.count != 0) begin
        if (o.rd_tag !== s.queue[0]) return 0;
        if (o.rd_data !== bursts[s.queue[0]].data) return 0;
      end
      if (o.rrq_valid !== s.rrq_valid) return 0;
      if (s.rrq_valid && (o.rrq_tag !== s.rrq_tag || o.rrq_len !== s.rrq_len)) return 0;
      if (o.restart === 1) return restart_allowed(s);
      return o.restart === 0;
    endfunction

    function string describe(read_state_t s);
      string text;
      text = s.count != 0 ? $sformatf("sch_rd %0d of %0d queued", s.queue[0], s.count) : "sch_rd idle";
      text = {text, s.rrq_valid ? $sformatf(", sch_rrq %0d+%0d", s.rrq_tag, s.rrq_len) : ", sch_rrq idle"};
      if (s.run_valid) text = {text, $sformatf(", run %0d+%0d waiting", s.run_tag, s.run_len)};
      return {text, $sformatf(", next burst %0d", s.next)};
    endfunction

    function string describe_out(read_out_t o);
      string text;
      text = o.rd_valid === 1 ? $sformatf("sch_rd %0d", o.rd_tag) : $sformatf("sch_rd valid %b", o.rd_valid);
      if (o.rd_valid === 1 && o.rd_tag < bursts.size() && o.rd_data !== bursts[o.rd_tag].data)
        text = {text, " with other data"};
      text = {text, o.rrq_valid === 1 ? $sformatf(", sch_rrq %0d+%0d", o.rrq_tag, o.rrq_len)
                                      : $sformatf(", sch_rrq valid %b", o.rrq_valid)};
      if (o.restart !== 0) text = {text, $sformatf(", restart %b", o.restart)};
      return text;
    endfunction

    function void check(int cycle, read_out_t o);
      read_state_t kept[$];

      if (resetting) begin
        if (cycle < reset_cycle + RESET_LAG) return;
        if (dfi_in_reset) begin
          if (o.rd_valid !== 0) error(cycle, "sch_rd_valid high in dfi_rst_n");
          if (o.rrq_valid !== 0) error(cycle, "sch_rrq_valid high in dfi_rst_n");
          if (o.restart !== 0) error(cycle, "sch_rd_restart high in dfi_rst_n");
          return;
        end
        // the reset has acted and ended: start from the reset state
        resetting = 0;
        drop_allowed = 0;
        never_after_ps = 1;
        fresh();
      end

      foreach (states[i]) if (agrees(states[i], o)) kept.push_back(states[i]);
      if (kept.size() == 0) begin
        string text;
        text = $sformatf("read outputs %s; expected ", describe_out(o));
        foreach (states[i]) begin
          if (i == 3) break;
          text = {text, i ? " or " : "", describe(states[i])};
        end
        if (o.restart === 1 && !restart_pending) text = {text, "; no reset is pending"};
        error(cycle, text);
        return;
      end
      states = kept;

      if (o.rd_valid === 1 && o.rd_tag < bursts.size() && !bursts[o.rd_tag].seen) begin
        int latency;
        bursts[o.rd_tag].seen = 1;
        latency = cycle - bursts[o.rd_tag].e0_cycle;
        if (measuring) begin
          latency_count++;
          if (latency > max_latency) max_latency = latency;
        end
      end

      if (o.restart === 1) begin
        epochs++;
        restart_pending = 0;
        drop_allowed = 0;
        never_after_ps = 0;
        fresh();
      end
    endfunction

    function read_state_t apply(read_state_t s, int lost, bit leave, bit rd_ready, bit rrq_ready);
      read_state_t t;
      bit rd_xfer, rrq_xfer, rrq_free;
      int n, straight_len;
      logic [23:0] straight_tag;
      t = s;
      rd_xfer = s.count != 0 && rd_ready;
      rrq_xfer = s.rrq_valid && rrq_ready;
      rrq_free = !s.rrq_valid || rrq_xfer;
      if (rd_xfer) begin
        for (int k = 0; k < RETURN_QUEUE - 1; k++) t.queue[k] = t.queue[k + 1];
        t.queue[RETURN_QUEUE - 1] = '0;
        t.count--;
      end
      if (rrq_xfer) begin
        t.rrq_valid = 0;
        t.rrq_tag = '0;
        t.rrq_len = '0;
      end
      n = lost + int'(leave);

      if (s.run_valid) begin
        t.run_len += 24'(n);
        if (rrq_free) begin
          t.rrq_valid = 1;
          t.rrq_tag = t.run_tag;
          t.rrq_len = t.run_len;
          t.run_valid = 0;
          t.run_tag = '0;
          t.run_len = '0;
        end
      end else begin
        straight_len = 0;
        straight_tag = '0;
        for (int j = 0; j < n; j++) begin
          int b;
          bit good;
          b = int'(s.next) + j;
          good = j >= lost && bursts[b].good;
          if (t.run_valid) begin
            t.run_len++;
          end else if (good && s.count < RETURN_QUEUE) begin
            t.queue[t.count] = 24'(b);
            t.count++;
          end else if (rrq_free) begin
            if (straight_len == 0) straight_tag = 24'(b);
            straight_len++;
          end else begin
            t.run_valid = 1;
            t.run_tag = 24'(b);
            t.run_len = 1;
          end
        end
        if (straight_len > 0) begin
          t.rrq_valid = 1;
          t.rrq_tag = straight_tag;
          t.rrq_len = 24'(straight_len);
        end
      end
      t.next += 32'(n);
      return t;
    endfunction

    function void add_state(ref read_state_t set[$], input read_state_t s);
      foreach (set[i]) if (set[i] == s) return;
      set.push_back(s);
    endfunction

    // A burst passes five rx_clk registers from its capture edge e0 to the
    // buffer, and four dfi_clk registers from the first synchronizer edge
    // after e5 to the decision, so it can't be decided earlier.
    function bit can_leave(int index, int cycle);
      int e5;
      longint decision_ps;
      if (index >= bursts.size()) return 0;
      if (!bursts[index].captured || bursts[index].never) return 0;
      e5 = bursts[index].e0_edge + 5;
      if (e5 >= rx_edge_ps.size()) return 0;
      decision_ps = dfi_first_ps + longint'(cycle) * dfi_period_ps;
      if (decision_ps - 4 * dfi_period_ps <= rx_edge_ps[e5] - EDGE_MARGIN_PS) return 0;
      return cycle >= bursts[index].e0_cycle + lat_min - 1;
    endfunction

    function bit must_leave(int index, int cycle);
      return can_leave(index, cycle) && !loss_allowed && cycle >= bursts[index].e0_cycle + lat_max - 1;
    endfunction

    function void advance(int cycle, bit rd_ready, bit rrq_ready);
      read_state_t next_states[$];
      if (resetting) return;

      foreach (states[i]) begin
        read_state_t s;
        int first;
        s = states[i];
        first = int'(s.next);
        if (s.dropped) begin
          add_state(next_states, apply(s, 0, 0, rd_ready, rrq_ready));
          continue;
        end
        if (!must_leave(first, cycle)) add_state(next_states, apply(s, 0, 0, rd_ready, rrq_ready));
        if (can_leave(first, cycle)) add_state(next_states, apply(s, 0, 1, rd_ready, rrq_ready));
        if (loss_allowed) begin
          for (int k = 1; k <= MAX_LOST && can_leave(first + k - 1, cycle); k++) begin
            add_state(next_states, apply(s, k, 0, rd_ready, rrq_ready));
            if (can_leave(first + k, cycle)) add_state(next_states, apply(s, k, 1, rd_ready, rrq_ready));
          end
        end
        if (drop_allowed) begin
          s.dropped = 1;
          add_state(next_states, apply(s, 0, 0, rd_ready, rrq_ready));
        end
      end

      if (next_states.size() == 0) begin
        error(cycle, $sformatf("burst %0d has not left the elastic buffer %0d dfi_clk edges after its capture",
                               states[0].next, lat_max));
        next_states.push_back(apply(states[0], 0, 1, rd_ready, rrq_ready));
      end
      states = next_states;
      if (states.size() > max_states) max_states = states.size();
      if (states.size() > STATES_MAX) begin
        error(cycle, $sformatf("read model holds %0d states", states.size()));
        states = '{states[0]};
      end
    endfunction

    // every burst sent has ended and nothing is left in the channel
    function bit drained();
      if (resetting || restart_pending) return 0;
      foreach (states[i]) begin
        if (states[i].count != 0 || states[i].rrq_valid || states[i].run_valid) return 0;
        if (int'(states[i].next) != bursts.size()) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
