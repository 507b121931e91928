#!/bin/sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_DIR:-$here/../../build/model}
limit=300
case_file=$(cd "$here/../.." && pwd)/tests/cases/duplicate_ack_model_counterexample/steps.txt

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
  threads=${MODEL_THREADS:-8}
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
    echo "model: $name: fails as expected: $error, $states states, $seconds s"
    return 0
  fi
  echo "model: $name: expected \"$expect\", got exit $status: ${error:-no error line}" >&2
  return 1
}

# plain words for each step of an error trace of messages.m
describe='
function value(name) {
  return (name in now) ? now[name] : state[name]
}

function word(prefix) {
  return "(path " value(prefix ".path") ", next_seq " value(prefix ".next_seq") ")"
}

function fail(text) {
  print "line " NR ": " text >"/dev/stderr"
  bad = 1
  exit 1
}

function entered(prefix) {
  return (prefix ".next_seq") in now && now[prefix ".next_seq"] != "Undefined"
}

function leaves_x(    kind, path, sequence, text) {
  kind = state["pipe[0].kind"]
  if (kind == "OPEN_OP")
    return "The open leaves X: the connection opens with generation " value("generation") " and base " value("base") "."
  if (kind == "CLOSE_OP")
    return "The close leaves X: the connection closes and its pending bits are discarded."
  if (kind == "REPORT_OP") {
    text = "A report operation leaves X"
    if ("cpl_buffer[0].base" in now && now["cpl_buffer[0].base"] != "Undefined")
      text = text ", puts the completion (base " now["cpl_buffer[0].base"] ") into the merge buffer"
    if (entered("ack_buffer[0]"))
      text = text " and puts the acknowledgment " word("ack_buffer[0]") " into the merge buffer"
    return text "."
  }
  if (kind != "RECORD_OP")
    fail("operation " kind " leaves X")

  path = state["pipe[0].path"]
  sequence = state["pipe[0].path_seq"]
  text = "The record of path " path ", sequence " sequence ", segment " place(state["pipe[0].segment"]) " leaves X"
  if (state["open"] != "true")
    return text " and is dropped, as the connection is closed."
  if ("base" in now)
    text = text ", base becomes " now["base"]
  if (("next_seq[" path "]") in now) {
    text = text ", next_seq[" path "] becomes " now["next_seq[" path "]"]
    if (entered("ack_buffer[0]"))
      text = text " and the acknowledgment " word("ack_buffer[0]") " enters the merge buffer"
    else if (now["ack_pending[" path "]"] == "true")
      text = text " and its acknowledgment is deferred to the pending bit"
    return text "."
  }
  if (sequence + 0 < state["next_seq[" path "]"] + 0) {
    if (now["ack_pending[" path "]"] == "true")
      return text ". It is a path duplicate and sets the pending bit of path " path "."
    if (state["ack_pending[" path "]"] == "true")
      return text ". It is a path duplicate and finds the pending bit of path " path " already set."
    return text ". It is a path duplicate and makes no word."
  }
  return text ". It is a gap and changes nothing."
}

function place(segment,    offset) {
  offset = (segment - state["base"] + seq_mod) % seq_mod
  if (offset >= half)
    return segment " (below the window)"
  if (offset >= window)
    return segment " (above the window)"
  return segment " (in the window)"
}

function pushed() {
  return "segment " place(now["pipe[" state["pipe_count"] "].segment"])
}

function describe(    text) {
  if (rule == "software writes open")
    return "Software writes an open command."
  if (rule == "software writes close")
    return "Software writes a close command."
  if (rule == "request synchronizer")
    return "The command request reaches the core."
  if (rule == "core takes command")
    return "The core puts the command into the pipeline."
  if (rule == "operation leaves X")
    return leaves_x()
  if (rule == "insert report operation")
    return "A report operation enters the pipeline."
  if (rule == "completion leaves merge buffer")
    return "The completion (base " value("cpl_queue[0].base") ") moves from the merge buffer to the queue."
  if (rule == "acknowledgment leaves merge buffer")
    return "The acknowledgment " word("ack_queue[0]") " moves from the merge buffer to the queue."
  if (rule == "consumer takes completion")
    return "cpl_data transfers the completion (base " state["cpl_queue[0].base"] ")."
  if (rule == "consumer takes acknowledgment") {
    text = "ack_data transfers the acknowledgment (path " state["ack_queue[0].path"] ", next_seq " state["ack_queue[0].next_seq"] ")"
    if (now["network_full"] == "true")
      text = text ", which enters the network to the sender"
    return text "."
  }
  if (rule == "network loses acknowledgment")
    return "The network loses the acknowledgment (path 0, next_seq " state["network.next_seq"] ")."
  if (rule == "sender takes acknowledgment") {
    text = "The sender takes the acknowledgment (path 0, next_seq " state["network.next_seq"] ")"
    if ("unacknowledged" in now)
      return text " and its window moves to " now["unacknowledged"] "."
    return text " and ignores it."
  }
  if (rule == "sender sends" || rule == "sender retransmits") {
    if (rule == "sender sends")
      text = "The sender sends path 0 sequence " state["unacknowledged"]
    else
      text = "The timeout of the sender expires and it sends path 0 sequence " state["unacknowledged"] " again (retransmission " value("retransmissions") ")"
    if (parameter["arrives"] == "false")
      return text ", and the record is lost."
    return text " with " pushed() "."
  }
  if (rule == "record arrives")
    return "Path " parameter["path"] " sends sequence " state["peer_sent[" parameter["path"] "]"] " with " pushed() "."
  if (rule == "record lost")
    return "Path " parameter["path"] " loses sequence " state["peer_sent[" parameter["path"] "]"] "."
  if (rule == "record repeated")
    return "Path 1 sends sequence " parameter["path_seq"] " again with " pushed() "."
  if (rule == "mailbox takes result")
    return "The mailbox takes the result of the command."
  if (rule == "mailbox sees acknowledge fall" || rule == "mailbox sees core idle")
    return "The mailbox clears busy."
  if (rule == "acknowledge synchronizer" || rule == "idle synchronizer" || rule == "ready synchronizer")
    return "The APB side sees the " substr(rule, 1, index(rule, " ") - 1) " flag of the core change."
  if (rule == "close drained")
    return "The close finds the outputs drained."
  if (rule == "core drops acknowledge")
    return "The core drops its acknowledge."
  if (rule ~ /^(core|apb) reset (asserted|released)$/)
    return "The " (rule ~ /^core/ ? "core" : "APB") " reset is " (rule ~ /asserted$/ ? "asserted" : "released") "."
  if (rule == "traffic and software stop")
    return "Traffic and software stop."
  fail("no words for rule \"" rule "\"")
}

NR == 1 || /^End of the error trace\.$/ || /^$/ {
  next
}

error == "" {
  error = $0
  sub(/^[ \t]*/, "", error)
  next
}

/^Startstate "[^"]*" fired\.$/ {
  rule = ""
  next
}

/^Rule "[^"]*"(, [a-z_]+: [A-Za-z_0-9]+)* fired\.$/ {
  line = $0
  sub(/^Rule "/, "", line)
  sub(/ fired\.$/, "", line)
  rule = substr(line, 1, index(line, "\"") - 1)
  split("", parameter)
  count = split(substr(line, index(line, "\"") + 1), field, ", ")
  for (i = 2; i <= count; i++) {
    split(field[i], pair, ": ")
    parameter[pair[1]] = pair[2]
  }
  next
}

/^[A-Za-z_][A-Za-z_0-9.\[\]]*:[A-Za-z_0-9]+$/ {
  split($0, pair, ":")
  now[pair[1]] = pair[2]
  next
}

/^----------$/ {
  if (rule != "") {
    steps++
    printf "%2d. %s\n", steps, describe()
  }
  for (name in now)
    state[name] = now[name]
  split("", now)
  next
}

{
  fail("unparsed line: " $0)
}

END {
  if (bad)
    exit 1
  if (steps == 0 || error == "")
    fail("no steps")
  print ""
  print "The model then stops on: " error " (" state["retransmissions"] " retransmissions since the last acknowledgment that the sender took)."
}
'

# steps NAME: the error trace of run NAME into NAME.trace, and its steps into
# the test case
steps() {
  name=$1

  sed -n '/^The following is the error trace/,/^End of the error trace/p' "$out/$name.log" >"$out/$name.trace"
  if ! grep -q '^End of the error trace' "$out/$name.trace"; then
    echo "model: $name: no error trace in $out/$name.log" >&2
    return 1
  fi
  for const in SEQ_MOD WINDOW HALF; do
    if ! grep -q "^  $const: [0-9][0-9]*;" "$out/$name.m"; then
      echo "model: $name: no constant $const in $out/$name.m" >&2
      return 1
    fi
  done
  awk -v seq_mod="$(sed -n 's/^  SEQ_MOD: \([0-9]*\);/\1/p' "$out/$name.m")" \
    -v window="$(sed -n 's/^  WINDOW: \([0-9]*\);/\1/p' "$out/$name.m")" \
    -v half="$(sed -n 's/^  HALF: \([0-9]*\);/\1/p' "$out/$name.m")" \
    "$describe" "$out/$name.trace" >"$out/$name.steps" || {
    echo "model: $name: trace not put into words, see $out/$name.trace" >&2
    return 1
  }

  {
    echo "Written by make model (model/murphi/run.sh) from the counterexample that the message model finds"
    echo "under the release 1.2 rule, in which a path duplicate makes no word. The model has one connection,"
    echo "opened at base 6, with segment numbers modulo 8, a window of two segments and an acknowledgment merge"
    echo "buffer of one entry. Path 0 is driven by a sender with a window of one record, which sends its oldest"
    echo "unacknowledged sequence again once nothing of its path is left in the block or in the network."
    echo
    cat "$out/$name.steps"
  } >"$out/$name.case" || return 1
  if ! cmp -s "$out/$name.case" "$case_file"; then
    mkdir -p "$(dirname "$case_file")" && cp "$out/$name.case" "$case_file" || return 1
    echo "model: $name: wrote $case_file"
  fi
  echo "model: $name: $(grep -c '^ *[0-9][0-9]*\. ' "$out/$name.steps") steps, trace in $out/$name.trace"
}

run pipeline pipeline.m pass || failures=$((failures + 1))
run pipeline-no-two-ahead pipeline.m "record misses an earlier write" MUTATION=1 || failures=$((failures + 1))
run pipeline-no-three-ahead pipeline.m "read of undefined value" MUTATION=2 || failures=$((failures + 1))
run pipeline-no-x-select pipeline.m "record misses an earlier write" MUTATION=3 || failures=$((failures + 1))
run pipeline-oldest-first pipeline.m "record misses an earlier write" MUTATION=4 || failures=$((failures + 1))
run pipeline-or-merge pipeline.m "read of undefined value" MUTATION=5 || failures=$((failures + 1))
run pipeline-own-path-sram pipeline.m "record misses an earlier write" MUTATION=6 || failures=$((failures + 1))

# pending bits of one row under both rules
run pipeline-pending pipeline.m pass PENDING=true ROWS=1 || failures=$((failures + 1))
run pipeline-pending-1.2 pipeline.m "a duplicate's key stays pending" PENDING=true ROWS=1 DUPLICATE_REPORTED=false \
  || failures=$((failures + 1))
run pipeline-late-clear pipeline.m "bit cleared without a newer word" PENDING=true ROWS=1 MUTATION=7 \
  || failures=$((failures + 1))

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

# the sender of path 0 under both rules
# the 1.2 run must stop on the stalled path, and its trace is a test case
run messages-sender messages.m pass SENDER=true PATH_SEQ_END=1 || failures=$((failures + 1))
if run messages-sender-1.2 messages.m "sender retransmits a bounded number of times" \
  SENDER=true PATH_SEQ_END=1 DUPLICATE_REPORTED=false; then
  steps messages-sender-1.2 || failures=$((failures + 1))
else
  failures=$((failures + 1))
fi
run messages-sender-1.2-stalled messages.m pass SENDER=true PATH_SEQ_END=1 DUPLICATE_REPORTED=false RETRANSMISSIONS=3 \
  || failures=$((failures + 1))
run messages-report-other-path messages.m "final report equals final state" MUTATION=9 SENDER=true PATH_SEQ_END=1 \
  || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed" >&2
  exit 1
fi
echo "model: all runs as expected"
