# Fault input for the floorplan check: one macro turned the wrong way
import re
import sys

turned = False
for line in sys.stdin:
    if not turned and "RM_IHPSG13_1P_256x64_c2_bm_bist" in line:
        new, count = re.subn(r"\) (N|FS) ;", lambda m: ") " + ("FS" if m.group(1) == "N" else "N") + " ;", line)
        if count == 1:
            line = new
            turned = True
            print(f"turn_one_macro: {line.split()[1]}", file=sys.stderr)
    sys.stdout.write(line)
if not turned:
    sys.exit("turn_one_macro: no macro found")
