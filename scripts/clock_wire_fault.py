#!/usr/bin/env python3
# Copy of a DEF with one clock wire moved

import re
import sys

USAGE = "usage: clock_wire_fault.py INPUT_DEF OUTPUT_DEF [SHIFT]"
FIRST_POINT = re.compile(r"(\+ ROUTED \S+ \( )(-?\d+)( -?\d+(?: -?\d+)? \) \()")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(USAGE)
    source, target = sys.argv[1:3]
    shift = int(sys.argv[3]) if len(sys.argv) == 4 else 480
    lines = open(source).read().split("\n")

    # Move the first wire of the first routed clock net east
    net = None
    in_nets = False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets and line.lstrip().startswith("- "):
            net = line.split()[1] if re.search(r"\+ USE CLOCK\b", line) else None
        elif in_nets and net and FIRST_POINT.search(line):
            old = line
            lines[number] = FIRST_POINT.sub(lambda match: f"{match[1]}{int(match[2]) + shift}{match[3]}", line, 1)
            print(f"clock_wire_fault: net {net}: '{old.strip()}' -> '{lines[number].strip()}'", file=sys.stderr)
            break
    else:
        print(f"clock_wire_fault: no routed clock net in {source}", file=sys.stderr)
        return 1

    # Write the copy and name the net
    open(target, "w").write("\n".join(lines))
    print(net)
    return 0


if __name__ == "__main__":
    sys.exit(main())
