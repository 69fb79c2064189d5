#!/bin/bash
set -u
cd "$(dirname "$0")/.."

OUT=${RELEASE_LATENCY_OUT:-build/checks/release_latency}
LIMIT=${RELEASE_LATENCY_LIMIT:-10}
CREDITS=${RELEASE_LATENCY_CREDITS:-16}
TIMEOUT=${RELEASE_LATENCY_TIMEOUT:-900}
WORDS=2600

fail() {
  echo "RELEASE LATENCY FAIL: $*"
  exit 1
}

# SOURCES
# The four-state bench carries the traffic, and the check reads its registers by absolute name.
SOURCES=(scripts/four_state_tb.sv scripts/release_latency_check.sv rtl/d2d_pkg.sv $(ls rtl/*.sv | grep -v d2d_pkg.sv) tb/models/*.sv)
for source in "${SOURCES[@]}"; do
  [ -f "$source" ] || fail "missing source $source"
done
mkdir -p "$OUT" || fail "cannot create $OUT"

# PHY TRAFFIC
python3 scripts/four_state_words.py $WORDS "$OUT/words.hex" --lines "$OUT/lines.hex" || fail "the traffic generator stopped"

# COMPILE
iverilog -g2012 -o "$OUT/release_latency.vvp" -s four_state_tb -s release_latency_check \
  -Pfour_state_tb.TRAFFIC_WORDS=$WORDS -Pfour_state_tb.INITIAL_CREDITS=$CREDITS -Prelease_latency_check.SENT_LINES=$WORDS -Prelease_latency_check.LIMIT=$LIMIT \
  "${SOURCES[@]}" >"$OUT/compile.log" 2>&1
status=$?
grep -v "warning: Some design elements have no explicit time unit\|inherit the default timescale\|: *: The inherited" "$OUT/compile.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

# SIMULATE
timeout "$TIMEOUT" vvp -n "$OUT/release_latency.vvp" +traffic="$OUT/words.hex" +lines="$OUT/lines.hex" >"$OUT/run.log" 2>&1
status=$?
grep "^Release to mesh port\|^RELEASE LATENCY" "$OUT/run.log" | head -20
[ $status -ne 124 ] || fail "the simulation ran past $TIMEOUT s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $OUT/run.log"
[ "$(grep -c '^RELEASE LATENCY PASS$' "$OUT/run.log")" -eq 1 ] || fail "see $OUT/run.log"
