#!/usr/bin/env python3
# Metal revision design description

import argparse
import json
import os
import sys

PATCHED_FOLDER = "build/metal/rtl"
NEW_FILES = ["saturation_count.sv", "saturation_read.sv"]
NOTE = "written by scripts/metal_design.py from design.json; edit design.json or the script, not this file"


def fail(message):
    print(f"metal_design: FAIL, {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")


# Take every key of the design's description, with the patched copy of the RTL in place of the RTL
def describe(design):
    if "generated" in design:
        fail("the design's description already has a 'generated' key")
    top_file = f"rtl/{design['top']}.sv"
    if top_file not in design["files"]:
        fail(f"the design's description has no {top_file}")
    files = [f"{PATCHED_FOLDER}/{os.path.basename(path)}" for path in design["files"] if path != top_file]
    files += [f"{PATCHED_FOLDER}/{name}" for name in NEW_FILES]
    files.append(f"{PATCHED_FOLDER}/{design['top']}.sv")
    metal = {"generated": NOTE}
    metal.update(design)
    metal["files"] = files
    return metal


def render(description):
    return json.dumps(description, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the metal revision's design description")
    parser.add_argument("design", help="the design's description (design.json)")
    parser.add_argument("output", help="the metal revision's description")
    parser.add_argument("--check", action="store_true", help="compare the output with what it would be")
    arguments = parser.parse_args()
    expected = render(describe(read_json(arguments.design)))
    if arguments.check:
        try:
            found = open(arguments.output).read()
        except OSError as error:
            fail(f"cannot read {arguments.output} ({error.strerror})")
        if found != expected:
            fail(f"{arguments.output} is not the one that design.json gives; run make metal-design")
        print(f"metal_design: PASS, {arguments.output} is the one that design.json gives")
        return
    with open(arguments.output, "w") as stream:
        stream.write(expected)
    print(f"metal_design: wrote {arguments.output} from {arguments.design}")


if __name__ == "__main__":
    main()
