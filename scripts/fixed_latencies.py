#!/usr/bin/env python3
# ============================================================================
# fixed_latencies.py -- bank access and adaptation loop latency limits
# ============================================================================

import re
import sys

# The specification's two fixed latencies, in cycles of clk
LIMITS = {"bank_access_cycles": 5, "adaptation_loop_cycles": 8}


def main():
    if len(sys.argv) < 2:
        print("usage: fixed_latencies.py LOG...")
        print("FAIL")
        return 1

    found = {}
    faults = []
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            faults.append(f"cannot read {path}: {error.strerror}")
            continue
        status = re.search(r"^SIMULATOR EXIT (\d+)", text, re.M)
        if not status or status.group(1) != "0" or not re.search(r"^PASS$", text, re.M):
            faults.append(f"the bench of {path} did not pass")
        for name, value in re.findall(r"^FIGURE (\w+) (\d+)", text, re.M):
            if name in LIMITS:
                found[name] = int(value)

    for name, limit in LIMITS.items():
        if name not in found:
            faults.append(f"no figure {name} was printed")
            continue
        print(f"FIGURE {name} {found[name]}")
        if found[name] > limit:
            faults.append(f"{name} is {found[name]}, above {limit}")

    for fault in faults:
        print(f"FAULT {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
