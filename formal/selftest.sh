#!/bin/bash
# MCOR crossing proof selftest

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/formal/selftest
rm -rf "$out"
mkdir -p "$out"

# Run one task on a copy with one line broken by a sed edit, and pass only
# when the proof fails on an assertion there.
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
  if (cd "$copy/formal" && sby -f -d ../run fifo.sby "$task" > ../sby.log 2>&1); then
    echo "selftest: $name passed, expected a failed assertion"
    exit 1
  fi
  if ! grep -q "failed assertion" "$copy/sby.log"; then
    tail -20 "$copy/sby.log"
    echo "selftest: $name stopped without a failed assertion"
    exit 1
  fi
  grep "failed assertion" "$copy/sby.log" | sed 's/.*failed assertion/selftest:   failed assertion/'
  echo "selftest: $name fails as it should"
}

# write that ignores the synchronized fab reset, as before issue 29
broken_case write_in_reset prove rtl/mcor_ingest.sv \
  's|assign taken  = in_valid \&\& fab_reset_sync_n;|assign taken  = in_valid;|'

# flush while the parser has a beat waiting
broken_case flush_before_parser prove rtl/mcor_fifo_read.sv \
  's|\&\& empty \&\& !beat_valid;|\&\& empty;|'

# flush while the FIFO holds beats
broken_case flush_before_empty prove rtl/mcor_fifo_read.sv \
  's|\&\& empty \&\& !beat_valid;|\&\& !beat_valid;|'

# release that does not wait for the acknowledgement to fall
broken_case early_release handshake rtl/mcor_ingest.sv \
  's|if (!flush_ack_sync) begin|if (1'"'"'b1) begin|'

# port that reopens one cycle early, seen only by the harness
broken_case early_open handshake rtl/mcor_ingest.sv \
  '/RELEASE: begin/,/end/s|flush_state_next = CLOSED;|flush_state_next = OPEN;|'

echo "selftest: pass"
