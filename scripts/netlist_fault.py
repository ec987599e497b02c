#!/usr/bin/env python3
# Netlist fault insertion
import re
import sys

import scan_chains

USAGE = """usage: netlist_fault.py cut-scan NETLIST COPY CHAIN
       netlist_fault.py hold-reset NETLIST COPY NET"""


def tie_pin(text, instance, pin, value):
    """Return the text with one pin of one instance tied to a constant."""
    for match in scan_chains.INSTANCE.finditer(text):
        if scan_chains.net_name(match.group(2)) != instance:
            continue
        body = match.group(3)
        tied, count = re.subn(r"\.%s\s*\((\\\S+\s|[^()\s]+)\s*\)" % pin, f".{pin}({value})", body)
        if count != 1:
            sys.exit(f"netlist fault: {instance} has no pin {pin}")
        start, end = match.span(3)
        return text[:start] + tied + text[end:]
    sys.exit(f"netlist fault: no instance {instance}")


def main(argv):
    if len(argv) != 5 or argv[1] not in ("cut-scan", "hold-reset"):
        sys.exit(USAGE)
    mode, netlist, copy, target = argv[1:]
    cells, driver, aliases = scan_chains.read_netlist(netlist)

    # Cut a chain in its middle by tying one scan input low
    if mode == "cut-scan":
        chain = int(target)
        flops, _, problem = scan_chains.trace_chain(cells, driver, aliases, chain)
        if problem:
            sys.exit(f"netlist fault: chain {chain} not traced, {problem}")
        instance = flops[len(flops) // 2]
        pin, value = "SCD", "1'b0"
        print(f"netlist fault: chain {chain} cut at flop {len(flops) // 2} of {len(flops)} ({instance})")

    # Hold the reset pin of the flop behind one net inactive
    else:
        instance = driver.get(target, driver.get("\\" + target))
        if instance is None or not scan_chains.SCAN_FLOP_CELLS.match(cells[instance][0]):
            sys.exit(f"netlist fault: net {target} does not come from a flop")
        pin, value = "RESET_B", "1'b1"
        print(f"netlist fault: reset of {instance} held inactive")

    with open(netlist) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(tie_pin(text, instance, pin, value))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
