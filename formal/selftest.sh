#!/bin/bash
# Break one rule at a time and check that the models catch it.
# Usage: selftest.sh OUTPUT_DIR  (RUMUR, CC, CFLAGS and LDLIBS from the environment)

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$1
mkdir -p "$out"

RUMUR=${RUMUR:-rumur --threads 1}
CC=${CC:-cc}
CFLAGS=${CFLAGS:--O2 -mcx16}
LDLIBS=${LDLIBS:--lpthread}

caught=0
missed=0

# mutant NAME MODEL EXPECTED SED [RUMUR_OPTION...]
mutant() {
  local name=$1 model=$2 expected=$3 script=$4
  shift 4
  local base="$out/$name"

  cat "$here/$model.m" "$here/replay_common.m" > "$base.joined.m"
  sed -e "$script" "$base.joined.m" > "$base.m"
  if cmp -s "$base.m" "$base.joined.m"; then
    echo "$name: the edit did not apply"
    missed=$((missed + 1))
    return
  fi

  if ! $RUMUR "$@" --output "$base.c" "$base.m" > "$base.rumur" 2>&1 \
     || ! $CC $CFLAGS -o "$base.verifier" "$base.c" $LDLIBS; then
    echo "$name: does not build"
    missed=$((missed + 1))
    return
  fi

  if "$base.verifier" > "$base.log" 2>&1; then
    echo "$name: not caught"
    missed=$((missed + 1))
  elif grep -qF -- "$expected" "$base.log"; then
    echo "$name: caught ($expected)"
    caught=$((caught + 1))
  else
    echo "$name: failed, but not with \"$expected\""
    missed=$((missed + 1))
  fi
}

# pipeline: ownership
mutant pipeline_full_count replay_pipeline \
  "write into an unacknowledged entry" \
  '/pending := pending + 1;/d'

mutant pipeline_extra_not_written replay_pipeline \
  "scheduler count matches the buffer" \
  '/-- buffer write from the input register/,/end;/s/if writing then/if writing \& mode = NORMAL then/'

mutant pipeline_early_read replay_pipeline \
  "buffer read and write in one cycle" \
  's/& rp != wr & !writing;/\& rp != wr;/'

# pipeline: order
mutant pipeline_ack_unrecorded replay_pipeline \
  "replay reads outside the unacknowledged entries" \
  's/clean := recorded_tap & !line\[tap\].bad;/clean := line[tap].valid \& !line[tap].bad;/'

mutant pipeline_line_kept replay_pipeline \
  "tap out of write order" \
  's/line\[age\].recorded := false;/line[age].recorded := line[age].recorded;/'

mutant pipeline_extra_recorded replay_pipeline \
  "tap out of write order" \
  's/if pipe\[stage\].valid then/if pipe[stage].valid \& stage != INPUT then/'

mutant pipeline_same_cycle_departure replay_pipeline \
  "tap out of write order" \
  's/ & pipe\[OUTPUT\].recorded & !failed;/ \& pipe[OUTPUT].recorded;/'

mutant pipeline_literal_recording replay_pipeline \
  "tap out of write order" \
  's/^  LITERAL_RECORDING : false;/  LITERAL_RECORDING : true;/'

# pipeline: data
mutant pipeline_flag_in_replay replay_pipeline \
  "device holds every acknowledged write in order" \
  's/^    clean := recorded_tap & !line\[tap\].bad;/    clean := recorded_tap \& (!line[tap].bad | mode = REPLAY);/; s/^    failed := recorded_tap & line\[tap\].bad;/    failed := recorded_tap \& line[tap].bad \& mode = NORMAL;/'

mutant pipeline_end_wins replay_pipeline \
  "idle channel has delivered every write" \
  '/-- replay engine/,/elsif/s/if failed then/if failed \& !ending then/'

mutant pipeline_tag_word replay_pipeline \
  "replay offers another entry's tag" \
  's/tag_ram\[slot\].tag := pipe\[INPUT\].data;/tag_ram[slot].tag := next_count(pipe[INPUT].data);/'

# pipeline: deadlock
mutant pipeline_replay_never_ends replay_pipeline \
  "deadlock" \
  's/span(notice.entry, wr) = 1;/span(notice.entry, wr) = 0;/'

mutant pipeline_replay_never_ends_liveness replay_pipeline \
  "liveness property \"channel returns to accepting writes\" violated" \
  's/span(notice.entry, wr) = 1;/span(notice.entry, wr) = 0;/; /cover "restart in the cycle of the last transfer"/d; /cover "limit written between replay rounds/d' \
  --deadlock-detection off

# pipeline: fault
mutant pipeline_fault_sends replay_pipeline \
  "nothing new is sent after a fault" \
  '/^procedure enter_fault/,/^end;/{/ready := false;/d}'

mutant pipeline_fault_flush replay_pipeline \
  "every accepted write leaves phy_tx" \
  '/^procedure enter_fault/,/^end;/s/^    undefine pipe\[stage\].data;$/    empty_stage(pipe[stage]);/'

mutant pipeline_no_fault replay_pipeline \
  "limit at or past the count without a fault at the next failure" \
  's/faulting := failed & limit != 0 & fails + 1 >= limit;/faulting := failed \& limit != 0 \& fails + 1 > limit;/'

mutant pipeline_limit_off_faults replay_pipeline \
  "fault while the limit is off" \
  's/faulting := failed & limit != 0 & fails + 1 >= limit;/faulting := failed \& fails + 1 >= limit;/'

# pipeline: exit from a replay with the limit off, as in release 2.1, where an
# offer while ready is low changed nothing
mutant pipeline_offer_ignored replay_pipeline \
  "offered limit ends the replay within its failures" \
  's/if offer = LIMIT & (ready | limit = 0) then/if offer = LIMIT \& ready then/'

# pipeline: buffer sizing, one entry tighter than the derived bound
mutant pipeline_sizing replay_pipeline \
  "full rate never fills the buffer" \
  's/^  ENTRIES : 4;/  ENTRIES : 8;/; s/^  LATENCY_MAX : 4;/  LATENCY_MAX : 2;/; s/latency + 7 > ENTRIES/latency + 6 > ENTRIES/'

# messages: ownership
mutant messages_full replay_messages \
  "write into an unacknowledged entry" \
  's/(mode = NORMAL & wr - ack < ENTRIES)/(mode = NORMAL \& wr - ack <= ENTRIES)/'

# messages: order
mutant messages_ack_unrecorded replay_messages \
  "acknowledge while recording is stopped" \
  's/^  if mode != FAULT & recorded then$/  if mode != FAULT then/'

mutant messages_results_kept replay_messages \
  "acknowledge while recording is stopped" \
  's/^      results\[index\].recorded := false;$/      results[index].recorded := results[index].recorded;/'

mutant messages_restart_after_ack replay_messages \
  "deadlock" \
  's/^  rp := ack;$/  rp := ack + 1;/'

mutant messages_extra_late replay_messages \
  "acknowledge out of write order" \
  '/^rule "offer"/,/^end;/{/extra := false;/d}'

mutant messages_literal_recording replay_messages \
  "acknowledge out of write order" \
  's/^  LITERAL_RECORDING : false;/  LITERAL_RECORDING : true;/'

# messages: data
mutant messages_flag_in_replay replay_messages \
  "device holds every acknowledged write in order" \
  's/^    if bad then$/    if bad \& mode = NORMAL then/'

# messages: deadlock
mutant messages_replay_never_ends replay_messages \
  "deadlock" \
  's/^    if notice.entry + 1 = wr then$/    if notice.entry = wr then/'

mutant messages_replay_never_ends_liveness replay_messages \
  "liveness property \"channel returns to accepting writes\" violated" \
  's/^    if notice.entry + 1 = wr then$/    if notice.entry = wr then/; /cover "fault after the count wrapped"/d; /cover "limit written after the count wrapped"/d' \
  --deadlock-detection off

# messages: fault
mutant messages_fault_sends replay_messages \
  "nothing new is sent after a fault" \
  '/^procedure enter_fault/,/^end;/{/withdraw_notice();/d}'

mutant messages_fails_kept replay_messages \
  "failure count differs from the burst's failures" \
  '/^procedure acknowledge/,/^end;/{/fails := 0;/d}'

mutant messages_count_saturates replay_messages \
  "failure count differs from the burst's failures" \
  's/fails := (fails + 1) % FAIL_COUNTS;/if fails + 1 < FAIL_COUNTS then fails := fails + 1; end;/'

# messages: exit from a replay with the limit off
mutant messages_offer_ignored replay_messages \
  "offered limit ends the replay within its failures" \
  '/^  rule "RETRY_LIMIT offer"/,/^  end;/{/set_limit(value);/d}'

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
