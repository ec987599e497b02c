#!/usr/bin/env python3
# Flow slack against the pending list
import re
import sys

report_path = sys.argv[1]
pending_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

# Read the final report's worst slacks
text = open(report_path).read()
figures = {}
for corner, kind in (("slow", "setup"), ("fast", "hold")):
    match = re.search(rf"^{corner} {kind} wns (-?\d+\.\d+) tns (-?\d+\.\d+)", text, re.M)
    if not match:
        sys.exit(f"check_slack: FAIL, no {corner} {kind} line in {report_path}")
    figures[kind] = (float(match.group(1)), float(match.group(2)))

# Read the open items of this check, keyed flow_setup_slack and flow_hold_slack
pending = set()
for line in open(pending_path):
    match = re.match(r"^(flow_(?:setup|hold)_slack)\s", line)
    if match:
        pending.add(match.group(1))

# Judge each kind
failures = 0
for kind, (worst, total) in figures.items():
    key = f"flow_{kind}_slack"
    if worst < 0 and key in pending:
        print(f"OPEN {kind}: WNS {worst:.3f} ns, TNS {total:.3f} ns (listed as pending)")
    elif worst < 0:
        print(f"FAIL {kind}: WNS {worst:.3f} ns, TNS {total:.3f} ns, not listed in {pending_path}")
        failures += 1
    elif key in pending:
        print(f"FAIL {kind}: WNS {worst:.3f} ns is met, but {key} is still listed as pending")
        failures += 1
    else:
        print(f"PASS {kind}: WNS {worst:.3f} ns")
if failures:
    sys.exit(f"check_slack: FAIL, {failures} findings")
print("check_slack: PASS")
