#!/usr/bin/env bash
# ============================================================================
# prove_change.sh -- equivalence proof of a derived netlist change
# ============================================================================
# prove_change.sh GOLDEN CANDIDATE WORK_DIR: proves the candidate netlist
# register by register against the golden one, with scan_en held at 0 and
# clock gates read as enables. The registers whose next state differs are
# written to WORK_DIR/differs.txt, one a line. Exit 0 when the two are
# equal, 1 when registers differ and 2 when the checker gives no answer.
set -uo pipefail

golden="$1"
candidate="$2"
work="$3"
EQUIV_TOOL="${EQUIV_TOOL:-eqcheck}"

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
work="$(realpath "$work")"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
rm -f "$work/report.json" "$work/differs.txt"

libs=""
for lib in $EQUIV_LIBS; do
  libs="${libs:+$libs, }$lib"
done
printf '%s\n' \
  "input_paths: [in/golden.v, in/candidate.v]" \
  "verilog_design1_top: $DESIGN" \
  "verilog_design2_top: $DESIGN" \
  "liberty_files: [$libs]" \
  "registers: free" \
  "mode: settled" \
  "clock: [clk]" \
  "constants: {scan_en: 0}" \
  "clock_gates: as_enables" \
  "report_json: report.json" \
  "log_file: proof.log" \
  "threads: 4" \
  "budget_wall_s: 900" > "$work/job.yaml"

( cd "$work" && "$EQUIV_TOOL" --config job.yaml > run.log 2>&1 )
status=$?

python3 - "$work/report.json" "$work/differs.txt" "$status" <<'PYTHON'
import json, sys
report_path, differs_path, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    print("prove: no report (%s), checker exit %d" % (error, status))
    sys.exit(2)
verdict = report.get("verdict", "")
failing = (report.get("diagnosis") or {}).get("failing") or []
names = sorted({item["candidate"].rsplit(":", 1)[0] for item in failing if "candidate" in item})
open(differs_path, "w").write("".join(name + "\n" for name in names))
print("prove: %s, %d registers differ, checker exit %d" % (verdict, len(names), status))
if verdict == "EQUIVALENT" and status == 0:
    sys.exit(0)
if verdict == "NOT-EQUIVALENT" and names:
    sys.exit(1)
sys.exit(2)
PYTHON
