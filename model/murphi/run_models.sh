#!/bin/bash
# Protocol models

set -u
models=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/shorelark/murphi}
seconds=${MODEL_SECONDS:-300}
failures=0
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur is not installed (Debian package rumur)"
  exit 1
fi

# Check one copy of a model and compare the outcome with the expected one
check() {
  local name=$1 expect=$2 source=$3
  shift 3
  local copy=$build/$name.m
  sed "$@" "$source" > "$copy"
  echo "building $name"
  if ! rumur --threads 2 --deadlock-detection off --quiet -o "$build/$name.c" "$copy" \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name does not build"
    failures=$((failures + 1))
    return
  fi
  echo "running $name, expecting $expect"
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
  elif [ "$expect" = pass ] && [ $status -eq 0 ]; then
    echo "PASS $name: no error, $states in ${took} s"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && [ -n "$found" ]; then
    echo "PASS $name fails as it must: $found ($states, ${took} s)"
  elif [ "$expect" = pass ]; then
    echo "FAIL $name: $found (log $build/$name.log)"
    failures=$((failures + 1))
  else
    echo "FAIL $name passes although it is broken ($states)"
    failures=$((failures + 1))
  fi
}

pipeline=$models/context_pipeline.m
exchange=$models/exchange.m

# Check the context pipeline and its broken variants
check pipeline pass "$pipeline" -e ''
check pipeline_oldest_wins fail "$pipeline" -e 's/^  FAULT: 0;/  FAULT: 1;/'
check pipeline_key_before_select fail "$pipeline" -e 's/^  FAULT: 0;/  FAULT: 2;/'
check pipeline_early_read fail "$pipeline" -e 's/^  FAULT: 0;/  FAULT: 3;/'
check pipeline_shared_last_slot fail "$pipeline" -e 's/^  FAULT: 0;/  FAULT: 4;/'
check pipeline_reservation_lag fail "$pipeline" -e 's/^  FAULT: 0;/  FAULT: 5;/'

# Check the messages, base and respin, then two exchanges without liveness
check exchange pass "$exchange" -e ''
check exchange_respin pass "$exchange" -e 's/^  RESPIN: false;/  RESPIN: true;/'
check exchange_two pass "$exchange" \
  -e 's/^  EXCHANGES: 1;/  EXCHANGES: 2;/' -e 's/^  LENGTH: 3;/  LENGTH: 2;/' \
  -e 's/^  WINDOW: 3;/  WINDOW: 2;/' -e 's/^  LOSSES: 2;/  LOSSES: 1;/' \
  -e 's/^  TIMEOUTS: 2;/  TIMEOUTS: 1;/' -e 's/^  TRIES: 5;/  TRIES: 3;/' \
  -e '/^liveness/,$d'

# Check the broken variants of the messages
check exchange_no_tag_check fail "$exchange" -e 's/^  FAULT: 0;/  FAULT: 1;/'
check exchange_timeout_clears_wait fail "$exchange" -e 's/^  FAULT: 0;/  FAULT: 2;/'
check exchange_stop_keeps_offset fail "$exchange" -e 's/^  FAULT: 0;/  FAULT: 3;/'
check exchange_no_data_srr_after_rsp fail "$exchange" -e 's/^  FAULT: 0;/  FAULT: 4;/'
check exchange_initiative_in_read_only fail "$exchange" -e 's/^  FAULT: 0;/  FAULT: 5;/'
check exchange_dma_drops_answer fail "$exchange" -e 's/^  FAULT: 0;/  FAULT: 6;/'

if [ $failures -ne 0 ]; then
  echo "MODELS FAIL ($failures)"
  exit 1
fi
echo "MODELS PASS"
