#!/usr/bin/env python3
# Idle bench design description

import argparse
import json
import sys

IDLE_BENCH = {
    "top": "join_engine_idle_tb",
    "files": ["tests/idle_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=idle"],
}
NOTE = "written by scripts/idle_design.py from {source}; edit design.json or the scripts, not this file"
NOTE_DESIGN = "written by scripts/idle_design.py from design.json; edit design.json or the script, not this file"
METAL_NOTE = "written by scripts/metal_design.py"


def fail(message):
    print(f"idle_design: FAIL, {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")


# Take every key of the design's description, with the idle bench in place of the testbench
# The metal revisions' description is itself written from design.json, and may be taken too.
def describe(design, source):
    generated = design.pop("generated", None)
    if generated is not None and not generated.startswith(METAL_NOTE):
        fail(f"{source} is written by another script ('{generated}')")
    if "bench" not in design:
        fail(f"{source} has no bench")
    note = NOTE_DESIGN if source == "design.json" else NOTE.format(source=source)
    idle = {"generated": note}
    idle.update(design)
    idle["bench"] = IDLE_BENCH
    return idle


def render(description):
    return json.dumps(description, indent=2) + "\n"


# Compare a written description with the one the design gives, key by key
def check(expected, path, source):
    found = read_json(path)
    with open(path) as stream:
        text = stream.read()
    keys = sorted(set(expected) | set(found))
    differing = [key for key in keys if expected.get(key) != found.get(key)]
    for key in differing:
        print(f"idle_design: {path} differs from {source} in '{key}'")
    if differing:
        fail(f"{path} is not the one that {source} gives; run make idle-design")
    if text != render(expected):
        fail(f"{path} holds the same keys in another layout; run make idle-design")
    print(f"idle_design: PASS, {path} equals {source} in all {len(keys) - 2} keys but the bench")


def main():
    parser = argparse.ArgumentParser(description="Write or check the idle bench's design description")
    parser.add_argument("design", help="the design's description (design.json or tests/metal_design.json)")
    parser.add_argument("output", help="the idle bench's description")
    parser.add_argument("--check", action="store_true", help="compare the output with what it would be")
    arguments = parser.parse_args()
    expected = describe(read_json(arguments.design), arguments.design)
    if arguments.check:
        check(expected, arguments.output, arguments.design)
        return
    with open(arguments.output, "w") as stream:
        stream.write(render(expected))
    print(f"idle_design: wrote {arguments.output} from {arguments.design}")


if __name__ == "__main__":
    main()
