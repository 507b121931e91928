#!/bin/sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_DIR:-$here/../../build/model}
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd -P)

failures=0

# run NAME SOURCE EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the text of the error that the run must report
run() {
  name=$1
  source=$2
  expect=$3
  shift 3

  cp "$here/$source" "$out/$name.m" || return 1
  for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $const: " "$out/$name.m"; then
      echo "model: $name: no constant $const in $source" >&2
      return 1
    fi
    sed -i "s/^  $const: .*;/  $const: $value;/" "$out/$name.m"
  done

  # one thread for a mutant, so that its trace is a shortest one
  threads=8
  if [ "$expect" != pass ]; then
    threads=1
  fi
  rumur --threads "$threads" --deadlock-detection stuck \
    --output "$out/$name.c" "$out/$name.m" >"$out/$name.rumur.log" 2>&1 || {
    echo "model: $name: rumur failed, see $out/$name.rumur.log" >&2
    return 1
  }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1 || {
    echo "model: $name: compile failed, see $out/$name.cc.log" >&2
    return 1
  }

  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  error=$(grep -m 1 -E 'Assertion failed|" failed|undefined value|violated|deadlock' "$out/$name.log" \
    | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "model: $name: no answer within $limit s" >&2
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log" && [ -n "$states" ]; then
      echo "model: $name: pass, $states states, $seconds s"
      return 0
    fi
    echo "model: $name: failed (exit $status): ${error:-no error line}, see $out/$name.log" >&2
    return 1
  fi
  if [ "$status" -eq 1 ] && printf '%s\n' "$error" | grep -qF "$expect"; then
    echo "model: $name: fails as expected: $error"
    return 0
  fi
  echo "model: $name: expected \"$expect\", got exit $status: ${error:-no error line}" >&2
  return 1
}

run pipeline pipeline.m pass || failures=$((failures + 1))
run pipeline-no-two-ahead pipeline.m "record misses an earlier write" MUTATION=1 || failures=$((failures + 1))
run pipeline-no-three-ahead pipeline.m "read of undefined value" MUTATION=2 || failures=$((failures + 1))
run pipeline-no-x-select pipeline.m "record misses an earlier write" MUTATION=3 || failures=$((failures + 1))
run pipeline-oldest-first pipeline.m "record misses an earlier write" MUTATION=4 || failures=$((failures + 1))
run pipeline-or-merge pipeline.m "read of undefined value" MUTATION=5 || failures=$((failures + 1))
run pipeline-own-path-sram pipeline.m "record misses an earlier write" MUTATION=6 || failures=$((failures + 1))

run messages messages.m pass || failures=$((failures + 1))
run messages-resets messages.m pass RESETS=true PATH_SEQ_END=1 || failures=$((failures + 1))
run messages-report-at-insert messages.m "event for a closed connection" MUTATION=1 || failures=$((failures + 1))
run messages-close-no-drain messages.m "generation" MUTATION=2 || failures=$((failures + 1))
run messages-idle-only messages.m "result of another command" MUTATION=3 RESETS=true PATH_SEQ_END=1 || failures=$((failures + 1))
run messages-result-reset messages.m "read of undefined value" MUTATION=4 RESETS=true PATH_SEQ_END=1 || failures=$((failures + 1))
run messages-request-kept messages.m "command executed twice" MUTATION=5 RESETS=true PATH_SEQ_END=1 || failures=$((failures + 1))
run messages-event-dropped messages.m "final report equals final state" MUTATION=6 || failures=$((failures + 1))
run messages-busy-at-result messages.m "result of another command" MUTATION=7 || failures=$((failures + 1))
run messages-report-held-back messages.m "every state can drain" MUTATION=8 RESETS=true PATH_SEQ_END=1 || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed" >&2
  exit 1
fi
echo "model: all runs as expected"
