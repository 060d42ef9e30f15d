#!/usr/bin/env python3
"""Hand-off view faults"""

import os
import re
import sys

HANDOFF = os.environ.get("HANDOFF", "build/ivf_slice/handoff")


def edit(path, pattern, replace):
    with open(path) as file:
        text = file.read()
    text, count = re.subn(pattern, replace, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"damage_views: nothing to change in {path}")
    with open(path, "w") as file:
        file.write(text)
    print(f"damage_views: changed {path}")


def moved_pin():
    # Move res_valid 5 um north along the east edge
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x0:g} {y0 + 5:g} {x1:g} {y1 + 5:g} ;"
    edit(f"{HANDOFF}/ivf_slice.lef", r"(PIN res_valid\n.*?RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+) ;", shift)


def edited_arc():
    # Make the rising setup of fab_in_valid 300 ps longer in the slow model
    def longer(match):
        return f"{match.group(1)}{float(match.group(2)) + 300:.5f}"
    edit(f"{HANDOFF}/ivf_slice_SS.lib",
         r'(pin\("fab_in_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")'
         r'([-\d.]+)', longer)


faults = {"moved_pin": moved_pin, "edited_arc": edited_arc}
if len(sys.argv) != 2 or sys.argv[1] not in faults:
    sys.exit(f"usage: damage_views.py {'|'.join(faults)}")
faults[sys.argv[1]]()
