#!/usr/bin/env python3
# ============================================================================
# scale_output_arc.py -- deliberate test bug: slow one model output arc
# ============================================================================

import re
import sys

# A built model is damaged in place, so the clock-to-output of one pin is
# 10% slower than flat timing gives.
if len(sys.argv) != 3:
    sys.exit("usage: scale_output_arc.py LIBERTY PIN")
LIBERTY, PIN = sys.argv[1:]
SCALE = 1.1


def pin_block(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"{LIBERTY}: no pin {name}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    sys.exit(f"{LIBERTY}: pin {name} is not closed")


def scale_values(match):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?",
                     lambda number: f"{float(number.group()) * SCALE:.2f}",
                     match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    text = open(LIBERTY).read()
    start, end = pin_block(text, PIN)
    block = text[start:end]
    tables = r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^;]*)(\);)"
    block, count = re.subn(tables, scale_values, block)
    if count == 0:
        sys.exit(f"{LIBERTY}: no delay table under pin {PIN}")
    open(LIBERTY, "w").write(text[:start] + block + text[end:])
    print(f"{LIBERTY}: {count} delay tables of {PIN} scaled by {SCALE}")


if __name__ == "__main__":
    main()
