-- Write replay of one channel, cycle by cycle

const
  -- pointer counts carry two address bits and two check bits
  ENTRIES : 4;
  COUNTS : 16;
  LATENCY_MAX : 4;

  -- RETRY_LIMIT 1 to LIMIT_MAX, or 0 for no limit. The failure count wraps
  -- at LIMIT_MAX + 1, as the RTL's 4 bits wrap at 16.
  LIMIT_MAX : 3;
  FAIL_COUNTS : LIMIT_MAX + 1;

  -- pipeline stages from sch_wr to phy_tx
  INPUT : 1;
  SEND : 2;
  PARTITION : 3;
  CRC : 4;
  OUTPUT : 5;

  -- Recording restarts with the first departing replayed burst, taken word
  -- for word: a global bit set by any replayed departure.
  LITERAL_RECORDING : false;

type
  count_t : 0..COUNTS - 1;
  slot_t : 0..ENTRIES - 1;
  check_t : 0..COUNTS / ENTRIES - 1;
  latency_t : 1..LATENCY_MAX;
  limit_t : 0..LIMIT_MAX;
  fails_t : 0..FAIL_COUNTS - 1;
  -- sch_wr: nothing, a write or a RETRY_LIMIT packet of a value
  offer_t : enum { IDLE, WRITE, LIMIT };
  stage_index_t : INPUT..OUTPUT;
  age_t : 1..LATENCY_MAX + 1;
  mode_t : enum { NORMAL, REPLAY, FAULT };

  -- A write's number stands for both its data and its tag.
  stage_t : record
    valid : boolean;
    recorded : boolean;
    replayed : boolean;
    data : count_t;
  end;

  departure_t : record
    valid : boolean;
    recorded : boolean;
    bad : boolean;
    data : count_t;
  end;

  notice_t : record
    valid : boolean;
    entry : count_t;
    tag : count_t;
    data : count_t;
  end;

  tag_word_t : record
    tag : count_t;
    check : check_t;
  end;

var
  -- configuration
  latency : latency_t;
  limit : limit_t;

  -- replay controller
  mode : mode_t;
  ready : boolean;
  wr : count_t;
  ack : count_t;
  rp : count_t;
  fails : fails_t;
  recording : boolean;

  -- a limit written when the count already stood at it or past it
  behind : boolean;

  -- RETRY_LIMIT offered while ready is low, and the failures since it took
  -- effect or since the last acknowledgement after it
  offer_value : limit_t;
  since : fails_t;
  notice : notice_t;
  data_ram : array [slot_t] of count_t;
  tag_ram : array [slot_t] of tag_word_t;

  -- datapath and departure record
  pipe : array [stage_index_t] of stage_t;

  -- line[age] left phy_tx age cycles ago. The device judges it at age
  -- latency, and the tap sees it with the registered flag at latency + 1.
  line : array [age_t] of departure_t;

  -- bursts between the handshakes and phy_tx
  inflight : 0..OUTPUT;

  -- scheduler, and the device with the writes before this count standing
  -- in order
  issued : count_t;
  device : count_t;
  calm : boolean;

function span(low : count_t; high : count_t) : count_t;
begin
  return (high + COUNTS - low) % COUNTS;
end;

function next_count(value : count_t) : count_t;
begin
  return (value + 1) % COUNTS;
end;

procedure empty_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.recorded;
  undefine stage.replayed;
  undefine stage.data;
end;

procedure empty_departure(var departure : departure_t);
begin
  departure.valid := false;
  undefine departure.recorded;
  undefine departure.bad;
  undefine departure.data;
end;

procedure withdraw_notice();
begin
  notice.valid := false;
  undefine notice.entry;
  undefine notice.tag;
  undefine notice.data;
end;

procedure clear_channel();
begin
  undefine data_ram;
  undefine tag_ram;
  withdraw_notice();
  for stage : stage_index_t do
    empty_stage(pipe[stage]);
  end;
  for age : age_t do
    empty_departure(line[age]);
  end;
  undefine rp;
end;

procedure reset_channel();
begin
  clear_channel();
  mode := NORMAL;
  ready := true;
  wr := 0;
  ack := 0;
  fails := 0;
  behind := false;
  offer_value := 0;
  since := 0;
  recording := true;
  inflight := 0;
  issued := 0;
  device := 0;
end;

-- Bursts already in the pipeline still leave, so the stages keep their
-- valid bits.
procedure enter_fault();
begin
  undefine data_ram;
  undefine tag_ram;
  withdraw_notice();
  for stage : stage_index_t do
    undefine pipe[stage].recorded;
    undefine pipe[stage].replayed;
    undefine pipe[stage].data;
  end;
  for age : age_t do
    empty_departure(line[age]);
  end;
  undefine rp;
  mode := FAULT;
  ready := false;
  undefine wr;
  undefine ack;
  undefine fails;
  behind := false;
  offer_value := 0;
  since := 0;
  undefine issued;
  undefine device;
  if !LITERAL_RECORDING then
    undefine recording;
  end;
end;

ruleset lat : latency_t; lim : limit_t do
  startstate "configure"
  begin
    latency := lat;
    limit := lim;
    calm := false;
    reset_channel();
  end;
end;

-- One clock cycle with the scheduler's sch_wr (a write, or a RETRY_LIMIT
-- packet and its value), sch_wrp_ready and the device's CRC flag as free
-- inputs. While ready is low the scheduler may offer a RETRY_LIMIT packet.
-- Only a non-zero one with the limit off has an effect, so the others are
-- left out.
ruleset offer : offer_t; value : limit_t; wrp_ready : boolean; flag : boolean do
  rule "cycle"
    (offer = LIMIT | value = 0)
    & (offer = IDLE | ready | (offer = LIMIT & limit = 0 & value != 0))
    & (!wrp_ready | notice.valid)
    & (!flag | (line[latency].valid & !calm))
  ==>
  var
    tap : age_t;
    recorded_tap : boolean;
    clean : boolean;
    failed : boolean;
    accept : boolean;
    transfer : boolean;
    writing : boolean;
    reading : boolean;
    ending : boolean;
    departs_recorded : boolean;
    faulting : boolean;
    valid : boolean;
    slot : slot_t;
    replayed_data : count_t;
    pending : 0..ENTRIES + 2;
  begin
    valid := offer = WRITE;
    tap := latency + 1;
    recorded_tap := line[tap].valid & line[tap].recorded;
    clean := recorded_tap & !line[tap].bad;
    failed := recorded_tap & line[tap].bad;
    accept := valid & ready;
    transfer := wrp_ready & notice.valid;
    writing := pipe[INPUT].valid;
    ending := transfer & span(notice.entry, wr) = 1;
    if transfer then
      assert notice.tag = notice.data "notice tag differs from the burst's data";
      replayed_data := notice.data;
    end;
    reading := mode = REPLAY & !failed & !ending
               & (!notice.valid | transfer) & rp != wr & !writing;

    -- tap order
    if recorded_tap then
      assert ack != wr "tap with no unacknowledged entry";
      assert line[tap].data = ack "tap out of write order";
    end;

    -- retry limit
    faulting := failed & limit != 0 & fails + 1 >= limit;
    if failed then
      assert !behind | faulting "limit at or past the count without a fault at the next failure";
      if limit = 0 & fails = FAIL_COUNTS - 1 then
        cover "count wraps with the limit off" true;
      end;
    end;
    if faulting then
      assert limit != 0 "fault while the limit is off";
      cover "fault" true;
      if behind & fails >= limit then
        cover "fault at the first failure after a limit below the count" true;
      end;
      if offer_value != 0 then
        cover "fault after an offered limit" true;
      end;
      if accept then
        cover "write accepted in the fault cycle" true;
      end;
      if transfer then
        cover "notice taken in the fault cycle" true;
      end;
    end;

    if failed & !faulting then
      cover "failure" true;
      if accept then
        cover "write accepted in the failure cycle" true;
      end;
      if mode = REPLAY then
        cover "restart during replay" true;
        if notice.valid & !transfer then
          cover "restart withdraws an offered notice" true;
        end;
        if ending then
          cover "restart in the cycle of the last transfer" true;
        end;
      end;
    end;
    if clean & mode = REPLAY then
      cover "acknowledge during replay" true;
    end;
    if line[tap].valid & !line[tap].recorded & line[tap].bad then
      cover "flag at an unrecorded tap" true;
    end;

    -- A faulted channel only drains its pipeline.
    if mode != FAULT & !faulting then

      -- device: flag for the burst that left latency cycles ago
      if line[latency].valid then
        assert span(ack, line[latency].data) < span(ack, wr)
          "burst of an acknowledged entry reaches the device";
        line[latency].bad := flag;
        if span(ack, line[latency].data) <= span(ack, device) then
          device := line[latency].data;
          if !flag then
            device := next_count(device);
          end;
        end;
      end;

      -- buffer write from the input register
      if writing then
        assert span(ack, wr) < ENTRIES "write into an unacknowledged entry";
        assert pipe[INPUT].data = wr "write number differs from its entry";
        assert !reading "buffer read and write in one cycle";
        slot := wr % ENTRIES;
        data_ram[slot] := pipe[INPUT].data;
        tag_ram[slot].tag := pipe[INPUT].data;
        tag_ram[slot].check := wr / ENTRIES;
        wr := next_count(wr);
      end;

      -- acknowledge
      if clean then
        slot := ack % ENTRIES;
        undefine data_ram[slot];
        undefine tag_ram[slot];
        ack := next_count(ack);
        fails := 0;
        behind := false;
        since := 0;
      end;

      -- replay engine
      if failed then
        fails := (fails + 1) % FAIL_COUNTS;
        behind := false;
        if offer_value != 0 then
          since := since + 1;
        end;
        mode := REPLAY;
        rp := ack;
        withdraw_notice();
      elsif ending then
        mode := NORMAL;
        undefine rp;
        withdraw_notice();
      elsif reading then
        slot := rp % ENTRIES;
        assert span(ack, rp) < span(ack, wr) "replay reads outside the unacknowledged entries";
        assert !isundefined(tag_ram[slot].check) & !isundefined(data_ram[slot])
          "replay reads a free entry";
        assert tag_ram[slot].check = rp / ENTRIES "replay reads a stale entry";
        assert tag_ram[slot].tag = rp "replay offers another entry's tag";
        assert data_ram[slot] = rp "replay reads another entry's data";
        notice.valid := true;
        notice.entry := rp;
        notice.tag := tag_ram[slot].tag;
        notice.data := data_ram[slot];
        rp := next_count(rp);
      elsif transfer then
        withdraw_notice();
      end;

      -- departure record, where the tap cycle's own departure is already
      -- part of the old pass
      if LITERAL_RECORDING then
        if pipe[OUTPUT].valid & pipe[OUTPUT].replayed then
          recording := true;
        end;
        departs_recorded := pipe[OUTPUT].valid & recording & !failed;
        if failed then
          recording := false;
        end;
      else
        departs_recorded := pipe[OUTPUT].valid & pipe[OUTPUT].recorded & !failed;
      end;
      for age := LATENCY_MAX + 1 to 2 by -1 do
        if age <= tap then
          line[age] := line[age - 1];
        end;
      end;
      if pipe[OUTPUT].valid then
        line[1].valid := true;
        line[1].recorded := departs_recorded;
        undefine line[1].bad;
        line[1].data := pipe[OUTPUT].data;
      else
        empty_departure(line[1]);
      end;
      if failed then
        for age := 2 to LATENCY_MAX + 1 do
          if age <= tap & line[age].valid then
            line[age].recorded := false;
          end;
        end;
      end;
    end;

    -- pipeline
    assert !(writing & transfer) "send stage collision";
    inflight := inflight - (pipe[OUTPUT].valid ? 1 : 0);
    inflight := inflight + (accept ? 1 : 0) + (transfer ? 1 : 0);
    pipe[OUTPUT] := pipe[CRC];
    pipe[CRC] := pipe[PARTITION];
    pipe[PARTITION] := pipe[SEND];
    if writing then
      pipe[SEND] := pipe[INPUT];
    elsif transfer then
      pipe[SEND].valid := true;
      pipe[SEND].data := replayed_data;
      if LITERAL_RECORDING then
        pipe[SEND].replayed := true;
      else
        pipe[SEND].recorded := true;
      end;
    else
      empty_stage(pipe[SEND]);
    end;
    if accept then
      pipe[INPUT].valid := true;
      pipe[INPUT].data := issued;
      if LITERAL_RECORDING then
        pipe[INPUT].replayed := false;
      else
        pipe[INPUT].recorded := true;
      end;
      issued := next_count(issued);
    else
      empty_stage(pipe[INPUT]);
    end;
    -- Everything in flight at a failure edge leaves unrecorded, the write
    -- and the notice that enter at that edge included.
    if failed & !LITERAL_RECORDING then
      for stage : stage_index_t do
        if pipe[stage].valid then
          pipe[stage].recorded := false;
        end;
      end;
    end;

    -- The packet holds from the next cycle, so a failure in its own cycle
    -- still meets the old limit. Offered while ready is low, it holds only
    -- if the limit is off.
    if offer = LIMIT & (ready | limit = 0) then
      if limit = 0 & value != 0 & mode = NORMAL & fails > 0 & ready then
        cover "limit written between replay rounds while the limit is off" true;
      end;
      if failed & !faulting & limit = 0 & value != 0 then
        if ready then
          cover "limit written in the cycle of a failure while the limit is off" true;
        else
          cover "limit offered in the cycle of a failure" true;
        end;
      end;
      limit := value;
      if mode != FAULT & !faulting then
        behind := value != 0 & fails + 1 >= value;
      end;
    end;
    if offer = LIMIT & !ready & offer_value = 0 then
      if mode = REPLAY then
        cover "limit offered during a replay" true;
      else
        cover "limit offered with the port held outside a replay" true;
      end;
      offer_value := value;
      since := 0;
    end;

    -- registered ready
    if faulting then
      enter_fault();
    elsif mode != FAULT then
      pending := span(ack, wr);
      if accept then
        pending := pending + 1;
      end;
      if pending = ENTRIES then
        cover "buffer full" true;
      end;
      ready := mode = NORMAL & pending + 1 <= ENTRIES;
      if ready then
        offer_value := 0;
        since := 0;
      end;
    end;
  end;
end;

invariant "ack never passes wr"
  mode = FAULT | span(ack, wr) <= ENTRIES;

invariant "scheduler count matches the buffer"
  mode = FAULT | issued = (pipe[INPUT].valid ? next_count(wr) : wr);

invariant "device holds every acknowledged write in order"
  mode = FAULT | span(ack, device) <= span(ack, wr);

invariant "replay pointer between ack and wr"
  mode != REPLAY | span(ack, rp) <= span(ack, wr);

-- An entry is held from acceptance in cycle k to the tap in cycle
-- k + latency + 6, so a scheduler writing every cycle never sees a full
-- buffer while latency + 7 <= ENTRIES.
invariant "full rate never fills the buffer"
  mode != NORMAL | latency + 7 > ENTRIES | ready;

invariant "failures stay below the retry limit"
  mode = FAULT | limit = 0 | fails < limit | behind;

invariant "nothing new is sent after a fault"
  mode != FAULT | (!ready & !notice.valid);

invariant "every accepted write leaves phy_tx"
  inflight = (pipe[INPUT].valid ? 1 : 0) + (pipe[SEND].valid ? 1 : 0)
             + (pipe[PARTITION].valid ? 1 : 0) + (pipe[CRC].valid ? 1 : 0)
             + (pipe[OUTPUT].valid ? 1 : 0);

invariant "idle channel has delivered every write"
  mode != NORMAL
  | (exists stage : stage_index_t do pipe[stage].valid end)
  | (exists age : age_t do line[age].valid end)
  | (ack = wr & device = wr);

liveness "channel returns to accepting writes"
  calm & ready;

liveness "every write is acknowledged"
  calm & mode = NORMAL & ack = wr & !pipe[INPUT].valid;
