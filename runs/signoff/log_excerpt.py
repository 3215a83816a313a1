#!/usr/bin/env python3
"""Sign-off console log excerpt"""

import sys

# Read the console log of a run that wrote no report
log_path, excerpt_path, run_name, stopped = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
with open(log_path) as file:
    log = file.read().splitlines()

# Keep each check's verdict line and its first four detail lines, each cut at 300 characters
lines = [
    f"Excerpt of the sign-off console log of run {run_name}, written by",
    "runs/signoff/log_excerpt.py. The run wrote no report.json, because it",
    f"was stopped {stopped}. Checks not listed below had not finished.",
    "",
]
details = 0
for line in log:
    if line.split(" ", 1)[0] in ("PASS", "FAIL", "OPEN", "N/A", "ERROR"):
        lines.append(line[:300])
        details = 0
    elif line.startswith("        ") and details < 4 and len(lines) > 4:
        lines.append(line[:300])
        details += 1
with open(excerpt_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"excerpt: {sum(1 for line in lines if not line.startswith(' '))} lines written to {excerpt_path}")
