#!/usr/bin/env python3
# Scan chain tracer
import re
import sys

USAGE = "usage: scan_chains.py NETLIST [--lengths]"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP_CELLS = re.compile(r"sg13g2_sdf\w+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(path):
    """Return the cells by instance and the driver of every net."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell_type, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        cells[instance] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = instance
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return cells, driver, aliases


def trace_chain(cells, driver, aliases, chain):
    """Walk back from scan_out through buffers and scan inputs (SCD) to scan_in."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        # Follow plain assignments first
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, inversions, None
        if net in seen:
            return None, inversions, f"loop at {net}"
        seen.add(net)

        instance = driver.get(net)
        if instance is None:
            return None, inversions, f"net {net} has no driver after {len(flops)} flops"
        cell_type, pins = cells[instance]

        # Step back through the cell that drives the net
        if SCAN_FLOP_CELLS.match(cell_type):
            flops.append(instance)
            net = pins.get("SCD")
        elif BUFFER_CELLS.match(cell_type):
            net = pins.get("A")
        elif INVERTER_CELLS.match(cell_type):
            inversions += 1
            net = pins.get("A")
        else:
            return None, inversions, f"net {net} comes from {cell_type} {instance} after {len(flops)} flops"
        if net is None or "'" in net:
            return None, inversions, f"{instance} has a constant or open scan input after {len(flops)} flops"


def chain_count(driver, aliases):
    ports = set(driver) | set(aliases)
    count = 0
    while f"scan_out[{count}]" in ports:
        count += 1
    return count


def main(argv):
    if len(argv) < 2:
        sys.exit(USAGE)
    cells, driver, aliases = read_netlist(argv[1])
    chains = chain_count(driver, aliases)
    if chains == 0:
        print("scan chains: no scan_out port found", file=sys.stderr)
        return 1

    # Trace every chain and report its length
    lengths = []
    failed = False
    for chain in range(chains):
        flops, inversions, problem = trace_chain(cells, driver, aliases, chain)
        if problem:
            print(f"chain {chain}: not traced, {problem}", file=sys.stderr)
            lengths.append(0)
            failed = True
            continue
        print(f"chain {chain}: {len(flops)} flops, {inversions} inversions", file=sys.stderr)
        lengths.append(len(flops))
    if "--lengths" in argv:
        print(" ".join(str(length) for length in lengths))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
