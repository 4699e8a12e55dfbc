#!/usr/bin/env python3
import hashlib
import os
import sys


def digest(inputs):
    total = hashlib.sha256()
    for path in inputs:
        part = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                part.update(block)
        total.update(f"{path} {part.hexdigest()}\n".encode())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("current", "write"):
        sys.exit("usage: stamp.py current|write OUTPUT INPUT...")
    action, output, inputs = sys.argv[1], sys.argv[2], sys.argv[3:]
    stamp = output + ".sha256"
    value = digest(inputs)
    if action == "write":
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return
    current = (os.path.exists(output) and os.path.exists(stamp)
               and open(stamp).read().strip() == value)
    sys.exit(0 if current else 1)


if __name__ == "__main__":
    main()
