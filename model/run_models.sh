#!/bin/bash
# Protocol model checks

set -u

MODEL_DIR=$(cd "$(dirname "$0")" && pwd)
BUILD_DIR=${BUILD_DIR:-$MODEL_DIR/../build/model}
THREADS=${THREADS:-4}
TIME_LIMIT=300
failures=0

mkdir -p "$BUILD_DIR"

# Install the model checker
if ! command -v rumur >/dev/null; then
  echo "model: installing rumur"
  apt-get install -y rumur >/dev/null 2>&1 || { apt-get update >/dev/null && apt-get install -y rumur >/dev/null; }
fi
if ! command -v rumur >/dev/null; then
  echo "model: FAIL rumur is not installed and could not be"
  exit 1
fi
echo "model: $(rumur --version)"

# Compile and run one model; expect is pass or error
check() {
  local name=$1 source=$2 expect=$3
  local log=$BUILD_DIR/$name.log

  echo "model: $name: generating and compiling"
  if ! rumur --quiet --colour off --threads "$THREADS" --deadlock-detection stuck \
       --output "$BUILD_DIR/$name.c" "$source" ||
     ! cc -O2 -mcx16 -o "$BUILD_DIR/$name" "$BUILD_DIR/$name.c" -lpthread; then
    echo "model: $name: FAIL could not be built"
    failures=$((failures + 1))
    return
  fi

  echo "model: $name: running"
  timeout "$TIME_LIMIT" "$BUILD_DIR/$name" >"$log" 2>&1
  local status=$?
  local explored
  explored=$(grep -A2 'State Space Explored' "$log" | grep -o '[0-9]* states.*')
  local found
  found=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL ran past $TIME_LIMIT s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model: $name: pass, $explored"
  elif [ "$expect" = error ] && [ "$status" -ne 0 ] && [ -n "$found" ]; then
    echo "model: $name: error found as expected: $found"
  else
    echo "model: $name: FAIL (expected $expect, exit $status) ${found:-$explored}, see $log"
    failures=$((failures + 1))
  fi
}

# Write a copy of a model with constants replaced
variant() {
  local source=$1 target=$2
  shift 2
  local script=()
  for change in "$@"; do
    script+=(-e "s/^\(  ${change%%=*}:\) [^;]*;/\1 ${change#*=};/")
  done
  sed "${script[@]}" "$source" >"$target"
  for change in "$@"; do
    if ! grep -q "^  ${change%%=*}: ${change#*=};" "$target"; then
      echo "model: FAIL $(basename "$source") has no constant ${change%%=*}"
      failures=$((failures + 1))
    fi
  done
}

messages=$MODEL_DIR/wcb_messages.m
pipeline=$MODEL_DIR/wcb_pipeline.m

# Run the models as the design has them
check messages "$messages" pass
check pipeline "$pipeline" pass

# Rerun the messages with fewer entries than ways, where credits and depths bind
narrow=(NUM_VERIFY=1 DRAIN_DEPTH=1 REQUEST_DEPTH=2)
variant "$messages" "$BUILD_DIR/messages_narrow.m" "${narrow[@]}"
check messages_narrow "$BUILD_DIR/messages_narrow.m" pass

# Turn off each design rule and expect the models to find the fault
variant "$messages" "$BUILD_DIR/messages_no_address_wait.m" POP_WAITS_FOR_ADDRESS=false
check messages_no_address_wait "$BUILD_DIR/messages_no_address_wait.m" error

variant "$messages" "$BUILD_DIR/messages_no_credit.m" "${narrow[@]}" SEAL_NEEDS_CREDIT=false
check messages_no_credit "$BUILD_DIR/messages_no_credit.m" error

variant "$messages" "$BUILD_DIR/messages_short_requests.m" "${narrow[@]/REQUEST_DEPTH=2/REQUEST_DEPTH=1}"
check messages_short_requests "$BUILD_DIR/messages_short_requests.m" error

for rule in FORWARD_WORD BYPASS_PREVIOUS BYPASS_SWEEP_SEAL BASE_FROM_PREVIOUS \
            FORWARD_LINE SEAL_PASSES_ON SKIP_PREVIOUS_WAY; do
  name=pipeline_no_$(echo "$rule" | tr 'A-Z' 'a-z')
  variant "$pipeline" "$BUILD_DIR/$name.m" "$rule=false"
  check "$name" "$BUILD_DIR/$name.m" error
done

# Two ways never put three lines on the drain path, so the drain rule is checked with one register
variant "$pipeline" "$BUILD_DIR/pipeline_one_register.m" DRAIN_REGISTERS=1
check pipeline_one_register "$BUILD_DIR/pipeline_one_register.m" pass
variant "$pipeline" "$BUILD_DIR/pipeline_no_drain_waits_in_flight.m" DRAIN_REGISTERS=1 DRAIN_WAITS_IN_FLIGHT=false
check pipeline_no_drain_waits_in_flight "$BUILD_DIR/pipeline_no_drain_waits_in_flight.m" error

# Report
if [ "$failures" -ne 0 ]; then
  echo "model: FAIL, $failures check(s) failed"
  exit 1
fi
echo "model: PASS"
