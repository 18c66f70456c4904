-- Write replay of one channel, message by message

const
  ENTRIES : 3;
  WRITES : 4;
  FIFO_DEPTH : 8;

  -- RETRY_LIMIT 1 to LIMIT_MAX, or 0 for no limit. The failure count wraps
  -- at LIMIT_MAX + 1, as the RTL's 4 bits wrap at 16.
  LIMIT_MAX : 3;
  FAIL_COUNTS : LIMIT_MAX + 1;

  -- Recording restarts with the first departing replayed burst, taken word
  -- for word: any replayed burst restarts it, not only one of the new pass.
  LITERAL_RECORDING : false;

type
  count_t : 0..WRITES;
  id_t : 0..WRITES - 1;
  slot_t : 0..ENTRIES - 1;
  check_t : 0..(WRITES - 1) / ENTRIES;
  limit_t : 0..LIMIT_MAX;
  fails_t : 0..FAIL_COUNTS - 1;
  fifo_index_t : 0..FIFO_DEPTH - 1;
  fifo_count_t : 0..FIFO_DEPTH;
  mode_t : enum { NORMAL, REPLAY, FAULT };

  -- fresh: sent after the latest failure
  burst_t : record
    id : id_t;
    tag : id_t;
    fresh : boolean;
    replayed : boolean;
  end;

  -- device result with the codec's departure record bit
  result_t : record
    id : id_t;
    recorded : boolean;
    bad : boolean;
  end;

  entry_t : record
    data : id_t;
    tag : id_t;
    check : check_t;
  end;

  notice_t : record
    valid : boolean;
    entry : id_t;
    tag : id_t;
    data : id_t;
  end;

var
  -- replay controller
  mode : mode_t;
  wr : count_t;
  ack : count_t;
  rp : count_t;
  limit : limit_t;
  fails : fails_t;
  extra : boolean;
  recording : boolean;
  notice : notice_t;
  buffer : array [slot_t] of entry_t;

  -- Bursts on their way to the device and results on their way back keep
  -- their order but take any time, which stands for every err_latency.
  pipe : array [fifo_index_t] of burst_t;
  pipe_count : fifo_count_t;
  results : array [fifo_index_t] of result_t;
  result_count : fifo_count_t;

  -- device: the writes 0 .. device - 1 stand, in order
  device : count_t;

  -- Recorded failures of each write, modulo twice the count's wrap, and
  -- whether a limit was written when the count already stood at it or past it.
  failures : array [id_t] of 0..2 * FAIL_COUNTS - 1;
  behind : boolean;
  calm : boolean;

  -- RETRY_LIMIT offered while the port is held, and the failures since it
  -- took effect or since the last acknowledgement after it
  offer_value : limit_t;
  since : fails_t;

procedure withdraw_notice();
begin
  notice.valid := false;
  undefine notice.entry;
  undefine notice.tag;
  undefine notice.data;
end;

procedure reset_channel();
begin
  mode := NORMAL;
  wr := 0;
  ack := 0;
  undefine rp;
  fails := 0;
  behind := false;
  offer_value := 0;
  since := 0;
  extra := false;
  recording := true;
  withdraw_notice();
  undefine buffer;
  undefine pipe;
  pipe_count := 0;
  undefine results;
  result_count := 0;
  device := 0;
  for id : id_t do
    failures[id] := 0;
  end;
end;

procedure push_burst(id : id_t; fresh : boolean; replayed : boolean);
begin
  assert mode != FAULT "burst sent after the fault";
  assert pipe_count < FIFO_DEPTH "burst queue overflow";
  pipe[pipe_count].id := id;
  pipe[pipe_count].tag := id;
  pipe[pipe_count].fresh := fresh;
  pipe[pipe_count].replayed := replayed;
  pipe_count := pipe_count + 1;
end;

procedure pop_burst();
begin
  for index : fifo_index_t do
    if index + 1 < pipe_count then
      pipe[index] := pipe[index + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure push_result(id : id_t; recorded : boolean; bad : boolean);
begin
  assert result_count < FIFO_DEPTH "result queue overflow";
  results[result_count].id := id;
  results[result_count].recorded := recorded;
  results[result_count].bad := bad;
  result_count := result_count + 1;
end;

procedure pop_result();
begin
  for index : fifo_index_t do
    if index + 1 < result_count then
      results[index] := results[index + 1];
    end;
  end;
  result_count := result_count - 1;
  undefine results[result_count];
end;

-- Bursts already in the pipeline still leave.
procedure enter_fault();
begin
  mode := FAULT;
  undefine failures;
  undefine rp;
  undefine fails;
  behind := false;
  offer_value := 0;
  since := 0;
  extra := false;
  withdraw_notice();
  undefine recording;
end;

-- sch_wr_ready: high in normal operation with room for a write, and for the
-- one write after a failure
function port_open() : boolean;
begin
  return (mode = NORMAL & wr - ack < ENTRIES) | (mode = REPLAY & extra);
end;

-- A new limit meets the count at the next failure.
procedure set_limit(value : limit_t);
begin
  behind := value != 0 & fails + 1 >= value;
  limit := value;
end;

-- replay message: start or restart from ack
procedure replay();
begin
  switch mode
  case NORMAL:
    extra := wr - ack < ENTRIES & wr < WRITES;
    if extra & wr - ack + 1 = ENTRIES then
      cover "failure leaves room for exactly one more write" true;
    end;
  case REPLAY:
    if notice.valid then
      cover "restart while a notice is offered" true;
    end;
    cover "restart during replay" true;
  else
    error "replay requested after the fault";
  end;

  mode := REPLAY;
  rp := ack;
  withdraw_notice();

  -- The departure record is cleared, and bursts still in the pipeline
  -- leave unrecorded.
  recording := false;
  for index : fifo_index_t do
    if index < pipe_count then
      pipe[index].fresh := false;
    end;
    if index < result_count then
      results[index].recorded := false;
    end;
  end;
end;

-- acknowledge message: clean tap
procedure acknowledge(id : id_t);
begin
  switch mode
  case NORMAL, REPLAY:
    assert recording "acknowledge while recording is stopped";
    assert ack < wr "acknowledge with no unacknowledged entry";
    assert id = ack "acknowledge out of write order";
    if mode = REPLAY then
      cover "acknowledge during replay" true;
    end;
    undefine buffer[ack % ENTRIES];
    undefine failures[ack];
    ack := ack + 1;
    fails := 0;
    behind := false;
    since := 0;
  else
    error "acknowledge after the fault";
  end;
end;

-- flag message: device CRC error at a recorded tap
procedure flag(id : id_t);
begin
  switch mode
  case NORMAL, REPLAY:
    assert recording "flag while recording is stopped";
    assert ack < wr "flag with no unacknowledged entry";
    assert id = ack "flag for a burst other than the one at ack";
    if mode = REPLAY then
      cover "flag during replay" true;
    end;
    if wr - ack = ENTRIES then
      cover "flag with a full buffer" true;
    end;
    assert fails = failures[id] % FAIL_COUNTS "failure count differs from the burst's failures";
    if limit = 0 & fails = FAIL_COUNTS - 1 then
      cover "count wraps with the limit off" true;
    end;
    if limit != 0 & fails + 1 >= limit then
      cover "fault" true;
      if failures[id] >= FAIL_COUNTS then
        cover "fault after the count wrapped" true;
      end;
      if behind & fails >= limit then
        cover "fault at the first failure after a limit below the count" true;
      end;
      if offer_value != 0 then
        cover "fault after an offered limit" true;
      end;
      assert limit != 0 & failures[id] % FAIL_COUNTS + 1 >= limit "fault before one burst failed retry_limit times";
      enter_fault();
    else
      assert limit = 0 | failures[id] % FAIL_COUNTS + 1 < limit "burst failed retry_limit times without a fault";
      assert !behind "limit at or past the count without a fault at the next failure";
      failures[id] := (failures[id] + 1) % (2 * FAIL_COUNTS);
      fails := (fails + 1) % FAIL_COUNTS;
      if offer_value != 0 then
        since := since + 1;
      end;
      replay();
    end;
  else
    error "flag after the fault";
  end;
end;

ruleset start : limit_t do
  startstate "reset"
  begin
    limit := start;
    calm := false;
    reset_channel();
  end;
end;

-- sch_wr: a normal write is accepted while ready, or as the one write that
-- the registered ready still lets through after a failure.
rule "sch_wr"
  wr < WRITES & port_open()
==>
begin
  assert wr - ack < ENTRIES "write into an unacknowledged entry";
  assert isundefined(buffer[wr % ENTRIES].data) "write into an entry in use";
  if mode = REPLAY then
    cover "write accepted after a failure" true;
  end;
  buffer[wr % ENTRIES].data := wr;
  buffer[wr % ENTRIES].tag := wr;
  buffer[wr % ENTRIES].check := wr / ENTRIES;
  push_burst(wr, mode = NORMAL, false);
  wr := wr + 1;
  extra := false;
  if wr - ack = ENTRIES then
    cover "buffer full" true;
  end;
end;

-- RETRY_LIMIT packet: taken whenever a write would be, and applied to the
-- next flag
ruleset value : limit_t do
  rule "RETRY_LIMIT"
    port_open()
  ==>
  begin
    if limit = 0 & value != 0 & ack < wr then
      cover "limit written while the limit is off" true;
      if failures[ack] >= FAIL_COUNTS then
        cover "limit written after the count wrapped" true;
      end;
    end;
    set_limit(value);
    offer_value := 0;
    since := 0;
    extra := false;
  end;
end;

-- RETRY_LIMIT offered while the port is held. With the limit off it takes
-- effect without a transfer, and the scheduler keeps it offered until it
-- transfers. Offers with the limit on, or of 0, change nothing.
ruleset value : limit_t do
  rule "RETRY_LIMIT offer"
    value != 0 & limit = 0 & offer_value = 0 & mode != FAULT & !port_open()
  ==>
  begin
    if mode = REPLAY then
      cover "limit offered during a replay" true;
    elsif wr - ack = ENTRIES then
      cover "limit offered with a full buffer" true;
    end;
    set_limit(value);
    offer_value := value;
    since := 0;
  end;
end;

-- burst message: one burst leaves phy_tx and the device judges its CRC
ruleset bad : boolean do
  rule "burst"
    pipe_count > 0 & !(calm & bad)
  ==>
  var
    id : id_t;
    recorded : boolean;
  begin
    if mode = FAULT then
      pop_burst();
      return;
    end;

    id := pipe[0].id;
    assert ack <= id & id < wr "burst of an acknowledged entry reaches the device";
    assert pipe[0].tag = id "burst carries another write's tag";

    if LITERAL_RECORDING then
      if pipe[0].replayed then
        recording := true;
      end;
    else
      if pipe[0].fresh then
        recording := true;
      end;
    end;
    recorded := recording;
    pop_burst();

    if id <= device then
      device := bad ? id : id + 1;
    end;
    push_result(id, recorded, bad);
    if bad & !recorded then
      cover "flag during the drain" true;
    end;
    if pipe_count + result_count > ENTRIES then
      cover "more bursts outstanding than entries" true;
    end;
  end;
end;

-- tap: the registered flag and the departure record of the same burst
rule "tap"
  result_count > 0
==>
var
  id : id_t;
  recorded : boolean;
  bad : boolean;
begin
  id := results[0].id;
  recorded := results[0].recorded;
  bad := results[0].bad;
  pop_result();
  if mode != FAULT & recorded then
    if bad then
      flag(id);
    else
      acknowledge(id);
    end;
  end;
end;

-- notice message: read the next entry and offer it on sch_wrp
rule "offer"
  mode = REPLAY & !notice.valid & rp < wr
==>
begin
  assert ack <= rp "replay reads outside the unacknowledged entries";
  assert !isundefined(buffer[rp % ENTRIES].data) "replay reads a free entry";
  assert buffer[rp % ENTRIES].check = rp / ENTRIES "replay reads a stale entry";
  assert buffer[rp % ENTRIES].data = rp "replay reads another entry's data";
  assert buffer[rp % ENTRIES].tag = rp "replay reads another entry's tag";
  notice.valid := true;
  notice.entry := rp;
  notice.tag := buffer[rp % ENTRIES].tag;
  notice.data := buffer[rp % ENTRIES].data;
  rp := rp + 1;
  extra := false;
end;

-- sch_wrp transfer: the replayed burst enters the pipeline
rule "sch_wrp"
  notice.valid
==>
begin
  switch mode
  case REPLAY:
    assert notice.tag = notice.data "notice tag differs from its data";
    push_burst(notice.data, true, true);
    if notice.entry + 1 = wr then
      assert rp = wr "replay ends with entries unread";
      mode := NORMAL;
      undefine rp;
    end;
    withdraw_notice();
  else
    error "notice outside a replay";
  end;
end;

-- Every write is acknowledged and the channel is idle: start the next batch.
rule "next batch"
  mode = NORMAL & ack = WRITES & pipe_count = 0 & result_count = 0
==>
begin
  assert device = WRITES "device lost or reordered a write";
  reset_channel();
end;

invariant "ack never passes wr"
  mode = FAULT | ack <= wr;

invariant "device holds every acknowledged write in order"
  mode = FAULT | (ack <= device & device <= wr);

invariant "replay pointer between ack and wr"
  mode != REPLAY | (ack <= rp & rp <= wr);

invariant "nothing new is sent after a fault"
  mode != FAULT | !notice.valid;

invariant "idle channel has delivered every write"
  mode != NORMAL | pipe_count > 0 | result_count > 0
  | (ack = wr & device = wr);

liveness "channel returns to accepting writes"
  calm & mode = NORMAL & wr - ack < ENTRIES;

liveness "every write is acknowledged"
  calm & ack = WRITES;
