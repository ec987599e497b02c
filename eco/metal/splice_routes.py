#!/usr/bin/env python3
# Routed net splice

import argparse
import re
import sys


def fail(message):
    print(f"splice_routes: FAIL, {message}")
    sys.exit(1)


# Cut a DEF's NETS section into its statements, keyed by net name
def net_statements(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    body_start = text.index("\n", start + 1) + 1
    statements = {}
    order = []
    for statement in re.split(r"(?<=;)\n", text[body_start:end + 1]):
        match = re.match(r"\s*- (\S+)", statement)
        if match:
            statements[match.group(1)] = statement.rstrip("\n")
            order.append(match.group(1))
    return body_start, end, statements, order


def main():
    parser = argparse.ArgumentParser(description="Put the routed wiring of the changed nets into the patched DEF")
    parser.add_argument("patched_def", help="the patched layout, every net but the changed ones routed as released")
    parser.add_argument("routed_def", help="the layout in which the changed nets alone were routed")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("output")
    parser.add_argument("--moved", help="write the neighbouring nets that the router moved, one a line")
    options = parser.parse_args()

    # Take each name once, without the escapes that the database adds to brackets
    wanted = []
    for line in open(options.nets):
        if line.strip() and not line.startswith("#"):
            name = line.split()[0].replace("\\", "")
            if name not in wanted:
                wanted.append(name)
    patched = open(options.patched_def).read()
    routed = open(options.routed_def).read()
    start, end, patched_nets, order = net_statements(patched, options.patched_def)
    _, _, routed_nets, _ = net_statements(routed, options.routed_def)
    print(f"splice_routes: {len(patched_nets)} nets in the patched layout, {len(routed_nets)} routed, "
          f"{len(wanted)} to splice")

    # Take each changed net's statement from the routed layout, where it must be routed unless it has a
    # single pin left (a tie whose loads all moved to the patch)
    escaped = {name.replace("\\", ""): name for name in patched_nets}
    missing = []
    for name in wanted:
        key = escaped.get(name)
        if key is None or key not in routed_nets:
            missing.append(name)
            continue
        pins = len(re.findall(r"\( \S+ \S+ \)", routed_nets[key].split("+", 1)[0]))
        if "+ ROUTED" not in routed_nets[key] and pins > 1:
            missing.append(name)
            continue
        patched_nets[key] = routed_nets[key]
    if missing:
        fail(f"{len(missing)} changed nets are not routed in {options.routed_def}: {' '.join(missing[:10])}")

    # Take the neighbours that the router moved below Metal5 as well, so that the new wires and theirs agree;
    # the held nets have no wires in the routed layout and keep their own
    wanted_keys = {escaped[name] for name in wanted}
    moved = []
    for key in order:
        if key in wanted_keys or key not in routed_nets or "+ ROUTED" not in routed_nets[key]:
            continue
        if " ".join(routed_nets[key].split()) != " ".join(patched_nets[key].split()):
            patched_nets[key] = routed_nets[key]
            moved.append(key)
    print(f"splice_routes: {len(moved)} neighbouring nets moved by the router")
    if options.moved:
        with open(options.moved, "w") as stream:
            for key in moved:
                stream.write(key.replace("\\", "") + " moved\n")

    body = "\n".join(patched_nets[name] for name in order) + "\n"
    with open(options.output, "w") as stream:
        stream.write(patched[:start] + body + patched[end + 1:])
    print(f"splice_routes: wrote {options.output} with {len(wanted)} nets routed anew")


if __name__ == "__main__":
    main()
