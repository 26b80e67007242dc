#!/usr/bin/env python3
"""Worst paths excerpt"""
import pathlib
import re
import sys

# Read the arguments
if len(sys.argv) != 4:
    sys.exit("usage: worst_paths.py TIMING_FOLDER RUN OUTPUT")
folder, run, output = sys.argv[1:]

# Name the report folder relative to the repository
# The sign-off writes its reports to build/signoff/LEVEL/timing of the checkout that runs it. A
# copy kept outside this checkout is named by that place, so the record holds no machine folder.
root = pathlib.Path(__file__).resolve().parent.parent
timing = pathlib.Path(folder).resolve()
if timing.is_relative_to(root):
    shown = timing.relative_to(root)
elif timing.name == "timing":
    shown = pathlib.Path("build/signoff") / timing.parent.name / timing.name
else:
    sys.exit(f"worst paths: {folder} is outside the repository and is not a sign-off timing folder")

lines = [
    f"Worst setup and hold path of each mode and corner, run {run} (routed, extracted).",
    f"Written by scripts/worst_paths.py from the sign-off's timing reports in {shown}.",
    "",
]

# Take the worst path of each report
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            with open(f"{folder}/{mode}/{corner}/{kind}.rpt") as report:
                text = report.read()
            worst = None
            for path in re.split(r"(?=^Startpoint:)", text, flags=re.M):
                match = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path, re.M)
                if match and (worst is None or float(match.group(1)) < worst[0]):
                    worst = (float(match.group(1)), path[:match.end()].strip())
            if worst is None:
                sys.exit(f"worst paths: no path in {folder}/{mode}/{corner}/{kind}.rpt")
            lines += [f"=== {mode} {corner} {kind}: worst slack {1000 * worst[0]:.1f} ps", worst[1], ""]

with open(output, "w") as excerpt:
    excerpt.write("\n".join(lines) + "\n")
print(f"worst paths: {output}")
