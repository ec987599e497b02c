#!/usr/bin/env python3
# Input stamp

import hashlib
import pathlib
import sys


# Rewrite the stamp only when the sums of its inputs change, so that make
# redoes a stage when their content changes and not merely their dates.
def main():
    stamp = pathlib.Path(sys.argv[1])
    words = sys.argv[2:]
    settings = []
    if "--" in words:
        cut = words.index("--")
        words, settings = words[:cut], words[cut + 1:]
    lines = []
    for name in words:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}")
    lines.extend(f"setting {word}" for word in settings)
    text = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        print(f"stamp: {stamp} unchanged")
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} rewritten")


if __name__ == "__main__":
    main()
