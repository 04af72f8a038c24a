#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh -- reset bench from X, random and all-ones starts
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

SIM_TOOL="${SIM_TOOL:-poppy}"
BENCH="${BENCH:-tests/reset/reset_tb.sv}"
OUT="${1:-build/reset}"
LIMIT_S=300

# The design description and the RTL defines (NAME=VALUE words) come from
# the Makefile, which picks them for the lane count.
DESIGN_JSON="${DESIGN_JSON:-}"
RTL_DEFINES="${RTL_DEFINES:-}"

command -v "$SIM_TOOL" > /dev/null || { echo "reset: $SIM_TOOL is missing"; exit 1; }
[ -f "$BENCH" ] || { echo "reset: $BENCH is missing"; exit 1; }
[ -n "$DESIGN_JSON" ] || { echo "reset: DESIGN_JSON is not set"; exit 1; }
[ -f "$DESIGN_JSON" ] || { echo "reset: $DESIGN_JSON is missing"; exit 1; }
mkdir -p "$OUT"

# ---- file list ----
# The time precision is 1 ps, so the simulator reports times in ps. The
# file list takes quotes away unless they are escaped.
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON") || exit 1
defines=()
for define in $RTL_DEFINES; do
  defines+=("+define+${define//\"/\\\"}")
done
printf '%s\n' --timescale 1ns/1ps "${defines[@]}" $rtl tb/models/*.v "$BENCH" > "$OUT/files.f"

# ---- one start state ----
# A run passes when the bench ends with BENCH PASS and no message of the
# simulator falls at or after the release of the first reset. Assertions of
# the design description's RTL files that fire earlier see registers that no
# reset has cleared yet, and are only counted. Every line of the log must be
# understood.
check_log() {
  local log="$1" status="$2"
  awk -v status="$status" -v rtl="$rtl" '
    function bad(text) { problems++; print "  " text }
    BEGIN { count = split(rtl, files, " "); for (i = 1; i <= count; i++) design_file[files[i]] = 1 }
    /^ERROR: .*:[0-9]+: / {
      if (pending != "") bad("no time for: " pending)
      pending = $0
      next
    }
    /^       Time: [0-9]+  Scope: / {
      if (pending == "") { bad("time without a message: " $0); next }
      messages++
      message_text[messages] = pending
      message_time[messages] = $2
      pending = ""
      next
    }
    /^reset bench: first reset released at [0-9]+ ps$/ { release = $(NF - 1); next }
    /^reset bench: [0-9]+ resets, / { summary = 1; next }
    /^BENCH PASS$/ { verdict = "pass"; next }
    /^BENCH FAIL$/ { verdict = "fail"; next }
    /^[^ ]+:[0-9]+: warning: / { next }
    /^poppy: note: / { next }
    /^$/ { next }
    { bad("unparsed line: " $0) }
    END {
      if (pending != "") bad("no time for: " pending)
      if (release == "") bad("no release time printed")
      for (i = 1; i <= messages && release != ""; i++) {
        if (message_time[i] + 0 >= release + 0)
          bad("at " message_time[i] " ps, after the first reset: " message_text[i])
        else if (message_text[i] !~ /^ERROR: [^: ]+:[0-9]+: \[ProcAssertFail\] / ||
                 !((path = substr(message_text[i], 8, index(substr(message_text[i], 8), ":") - 1)) in design_file))
          bad("at " message_time[i] " ps, not an assertion of the RTL: " message_text[i])
        else
          early++
      }
      if (!summary) bad("no summary line")
      if (verdict != "pass") bad("no BENCH PASS")
      if (status != 0 && status != 1) bad("simulator exit status " status)
      if (status == 1 && early == 0) bad("exit status 1 with no early assertion to explain it")
      if (status == 0 && early != 0) bad("exit status 0 despite failed assertions")
      printf "  %d assertion messages before the first reset was released at %s ps\n", early, release
      exit problems > 0
    }
  ' "$log"
}

run_start() {
  local name="$1"
  shift
  local log="$OUT/$name.log"
  timeout "$LIMIT_S" "$SIM_TOOL" sim -f "$OUT/files.f" --top reset_tb --seed 1 "$@" > "$log" 2>&1
  local status=$?
  echo "$name: exit status $status, log $log"
  if check_log "$log" "$status"; then
    echo "$name: pass"
    return 0
  fi
  echo "$name: FAIL"
  return 1
}

# ---- start states ----
failed=0
run_start four_state || failed=1
run_start random_1 --two-state=random:1 --two-state-module spur_canceller || failed=1
run_start random_7 --two-state=random:7 --two-state-module spur_canceller || failed=1
run_start all_ones --two-state=1 --two-state-module spur_canceller || failed=1

if [ "$failed" -ne 0 ]; then
  echo "reset bench: FAIL"
  exit 1
fi
echo "reset bench: pass from all four start states"
