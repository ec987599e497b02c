#!/usr/bin/env python3
# Strict antenna deck run

import argparse
import collections
import hashlib
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Limit and the largest ratio that may stand, for the cumulative metal and via rules
METAL_LIMITS = (200.0, 220.0)
VIA_LIMITS = (20.0, 20.0)

# Each edit must match exactly as often as given, so that a new kit deck that no longer fits the edits
# stops the run instead of giving the kit's own check under the strict name.
# The first edit drops the deck's whole-net diode flag, so every net is held to the limit without a diode.
# The other two give each layer's step the diffusion that the net reaches up to that layer, and count
# the layer's area only while none is reached, so that a driver joined only from a higher metal does not
# protect the gates below it.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]


def write_deck(kit_deck, deck):
    text = kit_deck.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            sys.exit(f"antenna_strict: FAIL, edit {pattern!r} matched {count} times in {kit_deck}, not {expected}")

    # Point the deck at the kit's rule values, which it finds beside itself
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna_strict: FAIL, no script_dir line in {kit_deck}")
    deck.write_text(text)
    print(f"antenna_strict: wrote {deck} from {kit_deck}")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_deck(deck, gds, top, report, log):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", "threads=1", "-rd", "run_mode=deep"]
    print("antenna_strict: " + " ".join(command), flush=True)
    start = time.monotonic()
    with log.open("w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if re.search(r"Executing|Evaluating|Creating|polygons in the design|ERROR", line):
                print("antenna_strict: " + line.split(" : ", 1)[-1].strip(), flush=True)
        status = process.wait()
    seconds = time.monotonic() - start
    if status != 0:
        sys.exit(f"antenna_strict: FAIL, klayout ended with status {status}, see {log}")
    return seconds


# Ratio that a rule holds the gate to, from the item's net properties
def ratio_name(rule):
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    metal_sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
    vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    via_sums = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
    kind, _, layer = rule.partition("_")
    if kind == "Ant.b" and layer in metals:
        return metal_sums[metals.index(layer)], METAL_LIMITS
    if kind == "Ant.d" and layer in vias:
        return via_sums[vias.index(layer)], VIA_LIMITS
    return None, None


def summarize(report):
    root = ElementTree.parse(report).getroot()
    counts = collections.Counter()
    gates = {}
    unrated = collections.Counter()
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        counts[rule] += 1
        values = {}
        polygon = ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
        name, limits = ratio_name(rule)
        if name is None or name not in values:
            unrated[rule] += 1
            continue

        # Keep each gate's worst ratio against its limit, since the cumulative rules repeat a gate
        # on every layer above the one that first breaks the limit
        share = values[name] / limits[0]
        if polygon not in gates or share > gates[polygon][0]:
            gates[polygon] = (share, rule, values[name], limits)
    return counts, gates, unrated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-deck", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", type=pathlib.Path, required=True)
    parser.add_argument("--summary-only", action="store_true", help="summarize the report of an earlier run")
    arguments = parser.parse_args()

    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    deck = folder / "antenna_strict.drc"
    report = folder / "antenna_strict.lyrdb"
    log = folder / "antenna_strict.log"
    wall = folder / "wall_seconds.txt"
    if not arguments.gds.is_file():
        sys.exit(f"antenna_strict: FAIL, no layout {arguments.gds}")

    # Run the deck
    digest = sha256(arguments.gds)
    print(f"antenna_strict: layout {arguments.gds}, sha256 {digest[:12]}", flush=True)
    if not arguments.summary_only:
        report.unlink(missing_ok=True)
        write_deck(arguments.kit_deck, deck)
        seconds = run_deck(deck, arguments.gds, arguments.top, report, log)
        wall.write_text(f"{seconds:.0f} {digest}\n")
    if not report.is_file() or not wall.is_file():
        sys.exit(f"antenna_strict: FAIL, no report of a finished run in {folder}")
    seconds, run_digest = wall.read_text().split()
    if run_digest != digest:
        sys.exit(f"antenna_strict: FAIL, the report in {folder} is of another layout (sha256 {run_digest[:12]})")

    # Count the violations by rule
    counts, gates, unrated = summarize(report)
    lines = [f"layout {arguments.gds}", f"sha256 {digest}", f"wall time {float(seconds) / 60:.1f} min", "",
             f"{'rule':<18} {'violations':>10}"]
    for rule in sorted(counts, key=lambda name: (-counts[name], name)):
        lines.append(f"{rule:<18} {counts[rule]:>10}")
    lines.append(f"{'total':<18} {sum(counts.values()):>10}")

    # List every gate over its limit, worst first
    breaking = [polygon for polygon, (_, _, ratio, limits) in gates.items() if ratio > limits[1]]
    lines.append(f"gates over their limit: {len(gates)}, {len(gates) - len(breaking)} of them may stand, "
                 f"{len(breaking)} break it; {sum(unrated.values())} violations without a ratio")
    for polygon, (_, rule, ratio, limits) in sorted(gates.items(), key=lambda gate: -gate[1][0]):
        verdict = "may stand" if ratio <= limits[1] else "breaks"
        lines.append(f"  {rule:<16} ratio {ratio:10.1f} against {limits[0]:.0f}  {verdict:<9} gate {polygon}")
    for rule, count in sorted(unrated.items()):
        lines.append(f"  {rule:<16} {count} without a ratio")

    if breaking or unrated:
        lines.append("antenna_strict: FAIL")
    elif gates:
        lines.append("antenna_strict: PASS, with ratios that may stand")
    else:
        lines.append("antenna_strict: PASS")
    summary = folder / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"antenna_strict: summary in {summary}")
    if breaking or unrated:
        sys.exit(1)


if __name__ == "__main__":
    main()
