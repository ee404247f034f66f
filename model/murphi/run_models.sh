#!/bin/bash
# Protocol models

set -u
models=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/shorelark/murphi}
seconds=${MODEL_SECONDS:-300}
threads=${MODEL_THREADS:-4}
failures=0
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur is not installed (Debian package rumur)"
  exit 1
fi

# Check one copy of a model. The expectation is pass, or the text of the
# error that the broken copy must stop on.
check() {
  local name=$1 expect=$2 source=$3
  shift 3
  local copy=$build/$name.m

  # Refuse an edit that no longer matches the model
  local edit
  for edit in "$@"; do
    if [ "$edit" != -e ] && [ -n "$edit" ] && sed -e "$edit" "$source" | cmp -s - "$source"; then
      echo "FAIL $name: the edit $edit changes nothing"
      failures=$((failures + 1))
      return
    fi
  done
  sed "$@" "$source" > "$copy"

  echo "building $name"
  if ! rumur --threads "$threads" --deadlock-detection off --quiet -o "$build/$name.c" "$copy" \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name does not build"
    failures=$((failures + 1))
    return
  fi
  echo "running $name, expecting ${expect}"
  local start=$SECONDS
  timeout "$seconds" "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
  local found
  found=$(grep -A2 'error trace for the error:\|liveness property' "$build/$name.log" \
          | grep -v 'error trace\|^--\|^\s*$' | head -1 | sed 's/^\s*//')
  if [ $status -eq 124 ]; then
    echo "FAIL $name ran past ${seconds} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && [ -n "$states" ]; then
    echo "PASS $name: no error, $states in ${took} s"
  elif [ "$expect" = pass ]; then
    echo "FAIL $name: status $status, ${found:-no error trace} (log $build/$name.log)"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] && [[ "$found" == *"$expect"* ]]; then
    echo "PASS $name fails as it must: $found ($states, ${took} s)"
  elif [ $status -ne 0 ]; then
    echo "FAIL $name fails for another reason: ${found:-status $status} (log $build/$name.log)"
    failures=$((failures + 1))
  else
    echo "FAIL $name passes although it is broken ($states)"
    failures=$((failures + 1))
  fi
}

pipeline=$models/context_pipeline.m
exchange=$models/exchange.m
fault() { echo "s/^  FAULT: 0;/  FAULT: $1;/"; }
no_liveness='/^liveness/,$d'
one_index='s/^  INDEXES: 2;/  INDEXES: 1;/'
slots='s/^  SLOT_RUN: false;/  SLOT_RUN: true;/'
two_exchanges=(
  -e 's/^  EXCHANGES: 1;/  EXCHANGES: 2;/' -e 's/^  LENGTH: 3;/  LENGTH: 2;/'
  -e 's/^  WINDOW: 3;/  WINDOW: 2;/' -e 's/^  LOSSES: 2;/  LOSSES: 1;/'
  -e 's/^  TIMEOUTS: 2;/  TIMEOUTS: 1;/' -e 's/^  TRIES: 5;/  TRIES: 3;/'
)
retries=(
  -e 's/^  HOST_RETRIES: false;/  HOST_RETRIES: true;/' -e 's/^  LENGTH: 3;/  LENGTH: 4;/'
  -e "$no_liveness"
)
respin='s/^  RESPIN: false;/  RESPIN: true;/'
# A copy that sends data at a wrong offset can also leave data lost behind a
# response, which a thread may reach first, so it leaves out that property
keep_data='/^invariant "lost data is given up/,+1d'

# Check the context pipeline, its progress, and the reservation and release of slots
check pipeline pass "$pipeline" -e "$no_liveness"
check pipeline_progress pass "$pipeline" -e "$one_index"
check slots pass "$pipeline" -e "$slots" -e "$no_liveness"

# Check their broken variants
check pipeline_oldest_wins "C3 decides on a stale context" "$pipeline" \
  -e "$(fault 1)" -e "$no_liveness"
check pipeline_key_before_select "a request revives a dead exchange" "$pipeline" \
  -e "$(fault 2)" -e "$no_liveness"
check pipeline_early_read "an unwritten result leaves the bypass" "$pipeline" \
  -e "$(fault 3)" -e "$no_liveness"
check pipeline_no_srr_flag "an SRR misses its C0 cycle" "$pipeline" \
  -e "$(fault 6)" -e "$no_liveness"
check pipeline_no_srr_flag_bound "an SRR misses its rewind command bound" "$pipeline" \
  -e "$(fault 6)" -e 's/^  SRR_C0: 2;/  SRR_C0: 3;/' -e "$no_liveness"
check pipeline_stuck_srr_flag "every transmit request is taken" "$pipeline" \
  -e "$(fault 7)" -e "$one_index"
check slots_shared_last_slot "both ports take one slot" "$pipeline" \
  -e "$slots" -e "$(fault 4)" -e "$no_liveness"
check slots_reservation_lag "both ports take one slot" "$pipeline" \
  -e "$slots" -e "$(fault 5)" -e "$no_liveness"
check slots_no_ending_flag "done for a slot that its port does not hold" "$pipeline" \
  -e "$slots" -e "$(fault 8)" -e "$no_liveness"

# Check the messages: base, respin, two exchanges and a host that retries
check exchange pass "$exchange" -e ''
check exchange_respin pass "$exchange" -e "$respin"
check exchange_two pass "$exchange" "${two_exchanges[@]}"
check exchange_retries pass "$exchange" "${retries[@]}"

# Check the broken variants of the messages
check exchange_no_tag_check "data frame carries data of another offset" "$exchange" \
  "${retries[@]}" -e "$(fault 1)" -e "$keep_data"
check exchange_timeout_clears_wait "data frame carries data of another offset" "$exchange" \
  -e "$(fault 2)" -e "$keep_data"
check exchange_stop_keeps_offset "data frame carries data of another offset" "$exchange" \
  -e "$(fault 3)" -e "$keep_data"
check exchange_initiative_in_read_only "one owner of the sequence initiative" "$exchange" \
  -e "$(fault 4)"
check exchange_dma_drops_answer "every busy tag has its answer under way" "$exchange" \
  -e "$(fault 5)"
check exchange_xfer_keeps_slot "every exchange completes" "$exchange" \
  -e "$(fault 6)"
check exchange_gives_up "lost data is given up only after a held response" "$exchange" \
  -e "$(fault 7)"

if [ $failures -ne 0 ]; then
  echo "MODELS FAIL ($failures)"
  exit 1
fi
echo "MODELS PASS"
