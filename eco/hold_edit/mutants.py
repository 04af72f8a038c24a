#!/usr/bin/env python3
# ============================================================================
# mutants.py -- written mutants of the hold edit's patched RTL
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
INGRESS = "rtl/ref_ingress.sv"

# The hold edit cases, first without stalls (with the edit test) and then
# with the stalls of seed 1. A mutant is killed when either run fails.
RUNS = [
    "+case=hold_edit/edits +edit=phases,malformed,reset",
    "+case=hold_edit/phases +stall=1 +seed=1 +edit=edits,malformed,reset",
]

RUN_SECONDS = 300

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

LENGTH_DECODE = """\
        case (opcode)
            SET_TAPS,
            HOLD_EDIT: length = 3'd2;
            LOAD:      length = 3'd3;
            SET_GAIN,
            SET_STEP,
            SET_FLOOR,
            SET_ADAPT,
            SET_HOLD,
            READBACK,
            RESTART:   length = 3'd1;
            default:   length = 3'd0;
        endcase"""

EDIT_APPLY = "            if (opcode == HOLD_EDIT) begin"
EDIT_NEXT = "                hold <= beat_data[LANES-1:0] | (hold & ~beat_data[16 +: LANES]);"


# The opcode is matched with one bit left out, after the known opcodes, so
# an alias that is a known opcode keeps its own length but also edits.
def opcode_bit_ignored(bit):
    pattern = "".join("?" if 3 - index == bit else "1011"[index] for index in range(4))
    mask = 0xF & ~(1 << bit)
    decode = (LENGTH_DECODE.replace("case (opcode)", "casez (opcode)")
              .replace("            SET_TAPS,\n            HOLD_EDIT: length = 3'd2;",
                       "            SET_TAPS:  length = 3'd2;")
              .replace("            default:   length = 3'd0;",
                       f"            4'b{pattern}:   length = 3'd2;\n            default:   length = 3'd0;"))
    if "casez" not in decode or f"4'b{pattern}" not in decode or "HOLD_EDIT" in decode:
        raise RuntimeError("the length decode of the patched ingress has changed")
    apply = f"            if ((opcode & 4'd{mask}) == (HOLD_EDIT & 4'd{mask})) begin"
    return [(LENGTH_DECODE, decode), (EDIT_APPLY, apply)]


MUTANTS = [
    ("opcode_bit_0", "decode ignores opcode bit 0 (SET_HOLD, 10, also edits)",
     opcode_bit_ignored(0)),
    ("opcode_bit_1", "decode ignores opcode bit 1 (opcode 9 is taken as HOLD_EDIT)",
     opcode_bit_ignored(1)),
    ("opcode_bit_2", "decode ignores opcode bit 2 (opcode 15 is taken as HOLD_EDIT)",
     opcode_bit_ignored(2)),
    ("opcode_bit_3", "decode ignores opcode bit 3 (SET_STEP, 3, also edits)",
     opcode_bit_ignored(3)),
    ("beat_count_wraps", "beat counter wraps at four, so a six-beat packet ends at position 2",
     [("beats_seen <= (position == 3'd4) ? 2'd3 : position[1:0];",
       "beats_seen <= position[1:0];")]),
    ("masks_swapped", "set and clear fields swapped",
     [(EDIT_NEXT, "                hold <= beat_data[16 +: LANES] | (hold & ~beat_data[LANES-1:0]);")]),
    ("clear_ignored", "clear field ignored",
     [(EDIT_NEXT, "                hold <= beat_data[LANES-1:0] | hold;")]),
    ("set_ignored", "set field ignored",
     [(EDIT_NEXT, "                hold <= hold & ~beat_data[16 +: LANES];")]),
    ("clear_wins", "a lane in both fields is released",
     [(EDIT_NEXT, "                hold <= (beat_data[LANES-1:0] | hold) & ~beat_data[16 +: LANES];")]),
    ("mask_replaced", "set field replaces the mask, as SET_HOLD does",
     [(EDIT_NEXT, "                hold <= beat_data[LANES-1:0];")]),
    ("set_from_argument", "set field read from the header's argument",
     [(EDIT_NEXT, "                hold <= argument[LANES-1:0] | (hold & ~beat_data[16 +: LANES]);")]),
    ("clear_field_shifted", "clear field read from bits 22:17",
     [(EDIT_NEXT, "                hold <= beat_data[LANES-1:0] | (hold & ~beat_data[17 +: LANES]);")]),
    ("no_last_beat", "edit applied at its second beat without the last-beat check",
     [("assign accepted = packet_beat & beat_last & marker_ok",
       "assign accepted = packet_beat & (beat_last | opcode == HOLD_EDIT) & marker_ok")]),
    ("lane_checked", "lane field checked against LANES, as for SET_TAPS",
     [("assign lane_named = opcode == SET_TAPS || opcode == LOAD || opcode == READBACK;",
       "assign lane_named = opcode == SET_TAPS || opcode == LOAD || opcode == READBACK || opcode == HOLD_EDIT;")]),
    # Fields kept in three added registers and applied a cycle later
    ("edit_late", "edit applied one cycle after a SET_HOLD would be",
     [("    logic                pending_restart;\n",
       "    logic                pending_restart;\n    logic                edit_late;\n"
       "    logic [LANES-1:0]    edit_set;\n    logic [LANES-1:0]    edit_clear;\n"),
      (EDIT_APPLY + "\n" + EDIT_NEXT + "\n            end\n        end\n    end\n",
       "        end\n        if (!rst && edit_late) begin\n"
       "            hold <= edit_set | (hold & ~edit_clear);\n        end\n    end\n\n"
       "    always_ff @(posedge clk) begin\n        edit_late <= accepted & (opcode == HOLD_EDIT);\n"
       "        edit_set <= beat_data[LANES-1:0];\n        edit_clear <= beat_data[16 +: LANES];\n"
       "    end\n")]),
    ("lane_only", "edit changes only the bit of the lane named",
     [(EDIT_NEXT, "                hold <= (hold & ~(LANES'(1) << lane[2:0])) | ((beat_data[LANES-1:0] "
                  "| (hold & ~beat_data[16 +: LANES])) & (LANES'(1) << lane[2:0]));")]),
]

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------


def apply_mutant(source_dir, work_dir, edits):
    if os.path.exists(work_dir):
        shutil.rmtree(work_dir)
    shutil.copytree(source_dir, os.path.join(work_dir, "src"))
    path = os.path.join(work_dir, "src", INGRESS)
    with open(path) as handle:
        text = handle.read()
    for old, new in edits:
        found = text.count(old)
        if found != 1:
            raise RuntimeError(f"{INGRESS}: expected text found {found} times: {old.splitlines()[0].strip()}")
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)


def file_list(design, source_dir, work_dir):
    paths = []
    for name in design["files"] + design["bench"]["files"]:
        inside = os.path.relpath(os.path.join(PROJECT, name), source_dir)
        if inside.startswith(os.pardir):
            raise RuntimeError(f"{name} of the design description lies outside {source_dir}")
        paths.append(os.path.join(work_dir, "src", inside))
    return paths


def build(verilate, design, source_dir, work_dir):
    binary = os.path.join(work_dir, "obj", "bench")
    models = sorted(os.path.join(PROJECT, "tb", "models", name)
                    for name in os.listdir(os.path.join(PROJECT, "tb", "models")))
    command = (shlex.split(verilate)
               + ["--binary", "--timing", "-j", "1", "--timescale", "1ns/1ps", "-Wno-fatal",
                  "--top-module", design["bench"]["top"], "-Mdir", os.path.join(work_dir, "obj"),
                  "-o", "bench"]
               + file_list(design, source_dir, work_dir) + models)
    with open(os.path.join(work_dir, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work_dir).returncode
    if status != 0 or not os.path.isfile(binary):
        return None
    return binary


# The stage of the run in which the first error fell: the self-test ahead of
# the first case, a case, or the edit test.
def first_failure(lines):
    stage = "self-test"
    current = ""
    started = False
    for line in lines:
        heading = re.match(r"case (\S+), stall", line)
        if heading:
            if started:
                stage = heading.group(1)
            started = True
            current = heading.group(1)
        elif line.startswith("self-test:"):
            stage = current
        elif line.startswith("ERROR"):
            if "edit test" in line:
                stage = "edit test"
            return stage, line.strip()
    return stage, ""


def run_bench(binary, plusargs, log_path):
    command = [binary] + shlex.split(plusargs)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=PROJECT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return False, "time-out", f"no end within {RUN_SECONDS} s"
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    last = next((line for line in reversed(lines) if line.strip() and not line.startswith("- ")), "")
    passed = (status == 0 and last.strip() == "BENCH PASS"
              and not any(line.startswith(("ERROR", "BENCH FAIL", "%Error")) for line in lines))
    if passed:
        return True, "", ""
    stage, line = first_failure(lines)
    return False, stage, line or f"exit {status}, last line '{last.strip()}'"


def judge(name, edits, args, design):
    work_dir = os.path.join(args.out, name)
    try:
        apply_mutant(args.sources, work_dir, edits)
        binary = build(args.verilate, design, args.sources, work_dir)
    except (RuntimeError, OSError) as error:
        return name, "error", [("", str(error))]
    if binary is None:
        return name, "error", [("", f"build failed, see {os.path.join(work_dir, 'build.log')}")]
    # Every run goes on after a failure, so that a mutant that the self-test
    # catches first is also seen to fail in a case.
    failures = []
    for index, plusargs in enumerate(args.run, start=1):
        passed, stage, line = run_bench(binary, plusargs, os.path.join(work_dir, f"run{index}.log"))
        if not passed:
            failures.append((f"run {index}, {stage}", line))
    return name, "killed" if failures else "passed", failures


def main():
    parser = argparse.ArgumentParser(description="Run the hold edit cases on written mutants of the "
                                                 "patched reference ingress.")
    parser.add_argument("--verilate", required=True,
                        help="command that builds the bench, followed by Verilator's options")
    parser.add_argument("--design", required=True, help="design description of the hold edit")
    parser.add_argument("--sources", required=True, help="patched copy of rtl/ and tb/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append",
                        help="plusargs of one bench run, in order (default: the hold edit cases)")
    parser.add_argument("--only", nargs="*", help="mutants to run (default: all)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.run = args.run or RUNS
    args.sources = os.path.abspath(args.sources)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    with open(args.design) as handle:
        design = json.load(handle)
    chosen = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    unknown = set(args.only or []) - {mutant[0] for mutant in MUTANTS}
    if unknown:
        print(f"unknown mutants: {', '.join(sorted(unknown))}")
        return 1
    descriptions = {name: text for name, text, _ in MUTANTS}

    # The unchanged copy must pass every run, or no verdict means anything
    jobs = [("unchanged", [])] + [(name, edits) for name, _, edits in chosen]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: judge(job[0], job[1], args, design), jobs))

    status = 0
    print(f"{'mutant':22s}  {'verdict':8s}  change")
    for name, verdict, failures in results:
        print(f"{name:22s}  {verdict:8s}  {descriptions.get(name, 'the patched RTL as it is')}")
        for where, line in failures:
            print(f"{'':22s}  {where + ': ' if where else ''}{line}")
        expected = "passed" if name == "unchanged" else "killed"
        if verdict != expected:
            status = 1
    killed = sum(1 for name, verdict, _ in results if name != "unchanged" and verdict == "killed")
    print(f"{killed} of {len(results) - 1} mutants killed, unchanged copy "
          f"{results[0][1]}: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
