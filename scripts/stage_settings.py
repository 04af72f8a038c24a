#!/usr/bin/env python3
# ============================================================================
# stage_settings.py -- flow settings that one layout stage depends on
# ============================================================================

import sys

STAGE_SECTIONS = {
    "floorplan": "floorplan",
    "place": "placement",
    "cts": "clock tree",
    "route": "routing",
    "final": "final",
}

if len(sys.argv) < 3 or sys.argv[1] not in STAGE_SECTIONS:
    sys.exit("usage: stage_settings.py STAGE CONFIG.. (STAGE: %s)" % " ".join(STAGE_SECTIONS))

stage = sys.argv[1]
own = STAGE_SECTIONS[stage]
others = set(STAGE_SECTIONS.values()) - {own}

# Sections that belong to another stage are left out. Every other section
# (design, libraries, repair and any new one) is an input of every stage.
# A derivative's file follows the common one, and each file needs the
# stage's own section.
kept = []
for path in sys.argv[2:]:
    section = None
    lines = []
    for line in open(path):
        if line.startswith("# ---- ") and line.rstrip().endswith(" ----"):
            section = line.strip()[7:-5]
        if section not in others:
            lines.append(line)
    if not any(line.startswith("# ---- %s ----" % own) for line in lines):
        sys.exit("stage_settings.py: no section '%s' in %s" % (own, path))
    kept += lines
sys.stdout.write("".join(kept))
