#!/bin/bash
# MCOR crossing proof selftest

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/formal/selftest
rm -rf "$out"
mkdir -p "$out"

# Find the auxiliary invariants' lines in the harness
harness=formal/fifo_crossing_formal.sv
invariants_first=$(grep -n '^`ifdef INVARIANTS' "$harness" | cut -d: -f1)
invariants_last=$(awk -v first="$invariants_first" 'NR > first && /^`endif/ { print NR; exit }' "$harness")

# Run one task of a copy and pass only when it fails on an assertion
expect_failure() {
  local name=$1 task=$2 copy=$3 run=$4
  if (cd "$copy/formal" && sby -f -d "../$run" fifo.sby "$task" > "../$run.log" 2>&1); then
    echo "selftest: $name passed $task, expected a failed assertion"
    exit 1
  fi
  if ! grep -q "failed assertion" "$copy/$run.log"; then
    tail -20 "$copy/$run.log"
    echo "selftest: $name stopped $task without a failed assertion"
    exit 1
  fi
  grep "failed assertion" "$copy/$run.log" | sed 's/.*failed assertion/selftest:   failed assertion/'
}

# Count the failed assertions of a run that are auxiliary invariants
invariant_failures() {
  grep "failed assertion" "$1" | sed -n 's/.* at fifo_crossing_formal\.sv:\([0-9]*\)\..*/\1/p' |
    awk -v first="$invariants_first" -v last="$invariants_last" '$1 > first && $1 < last' | wc -l
}

# Run one task on a copy with one line broken by a sed edit. When prove
# fails only on auxiliary invariants, it runs again without them, so that
# a property of the stream or an RTL assertion is seen to fail.
broken_case() {
  local name=$1 task=$2 file=$3 edit=$4
  local copy=$out/$name
  mkdir -p "$copy/rtl" "$copy/formal"
  cp rtl/mcor_sync.sv rtl/mcor_reset_sync.sv rtl/mcor_ingest.sv rtl/mcor_fifo_read.sv rtl/mcor_clock_gate.sv "$copy/rtl/"
  cp formal/fifo.sby formal/*.sv formal/*.v "$copy/formal/"
  sed -i "$edit" "$copy/$file"
  if cmp -s "$file" "$copy/$file"; then
    echo "selftest: $name: the edit changed nothing in $file"
    exit 1
  fi
  echo "selftest: $name: $task on a copy of $file with"
  diff "$file" "$copy/$file" | sed -n 's/^> */selftest:   /p' || true
  expect_failure "$name" "$task" "$copy" run
  if [ "$task" = prove ] &&
     [ "$(invariant_failures "$copy/run.log")" = "$(grep -c "failed assertion" "$copy/run.log")" ]; then
    sed -i 's/ -D INVARIANTS / /' "$copy/formal/fifo.sby"
    echo "selftest: $name: only invariants failed, prove again without them"
    expect_failure "$name" prove "$copy" run_properties
  fi
  echo "selftest: $name fails as it should"
}

# verdict of 48dc342: the synchronized fab reset instead of the pin's sample
broken_case verdict_by_reset prove rtl/mcor_ingest.sv \
  's|assign taken  = in_valid \&\& in_tready;|assign taken  = in_valid \&\& fab_reset_sync_n;|'

# write that ignores the pin, as before issue 29
broken_case write_in_reset prove rtl/mcor_ingest.sv \
  's|assign taken  = in_valid \&\& in_tready;|assign taken  = in_valid;|'

# pin sample one flop short, so the write follows the next beat's edge
broken_case sample_one_flop prove rtl/mcor_ingest.sv \
  's|assign taken  = in_valid \&\& in_tready;|assign taken  = in_valid \&\& hold_tready;|'

# flush while the parser has a beat waiting
broken_case flush_before_parser prove rtl/mcor_fifo_read.sv \
  's|\&\& empty \&\& !beat_valid;|\&\& empty;|'

# Compare only the low pointer bits, so a full FIFO looks empty and the
# core flushes while it holds beats. Removing the read side's empty check,
# or raising the request one or two cycles early, is not a fault on its own:
# prove passes on each.
broken_case full_seen_empty prove rtl/mcor_fifo_read.sv \
  's|assign empty       = (read_gray == write_gray_sync);|assign empty       = (read_binary[2:0] == write_binary_sync[2:0]);|'

# release that does not wait for the acknowledgement to fall
broken_case early_release handshake rtl/mcor_ingest.sv \
  's|if (!flush_ack_sync) begin|if (1'"'"'b1) begin|'

# port that reopens one cycle early, seen only by the harness
broken_case early_open handshake rtl/mcor_ingest.sv \
  '/RELEASE: begin/,/end/s|flush_state_next = CLOSED;|flush_state_next = OPEN;|'

echo "selftest: pass"
