#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

    stamp.py STAMP --in FILE... [--lines REGEX FILE...] [--value TEXT...]
             [--out FILE...] -- COMMAND...

The stamp holds a SHA-256 over the inputs' contents (for --lines, only the
lines that match REGEX) and the values. The
command runs when the stamp is missing or differs, or an output is missing,
and the stamp is written only after the command succeeds. File dates are
never read, because the checkout is laid anew each session.
"""

import hashlib
import os
import re
import subprocess
import sys


def read(path):
    if os.path.isdir(path):
        raise SystemExit(f"stamp: {path} is a folder, list its files")
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"stamp: input {path} can't be read ({error.strerror})")


def digest(files, selected, values):
    total = hashlib.sha256()
    for path in files:
        total.update(path.encode() + b"\0")
        total.update(hashlib.sha256(read(path)).digest())
    for pattern, path in selected:
        lines = [line for line in read(path).splitlines() if re.search(pattern.encode(), line)]
        total.update(path.encode() + b"\0" + hashlib.sha256(b"\n".join(lines)).digest())
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    return total.hexdigest()


def parse(argv):
    if "--" not in argv:
        raise SystemExit("stamp: no command after --")
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    if not head or not command:
        raise SystemExit("stamp: a stamp path and a command are needed")
    stamp, lists, key = head[0], {"--in": [], "--lines": [], "--value": [], "--out": []}, None
    for word in head[1:]:
        if word in lists:
            key = word
        elif key is None:
            raise SystemExit(f"stamp: unexpected argument {word}")
        else:
            lists[key].append(word)
    if not lists["--lines"]:
        selected = []
    elif len(lists["--lines"]) < 2:
        raise SystemExit("stamp: --lines needs a pattern and files")
    else:
        selected = [(lists["--lines"][0], path) for path in lists["--lines"][1:]]
    return stamp, lists["--in"], selected, lists["--value"], lists["--out"], command


def main():
    stamp, inputs, selected, values, outputs, command = parse(sys.argv[1:])
    wanted = digest(inputs, selected, values)
    try:
        with open(stamp) as handle:
            stored = handle.read().strip()
    except OSError:
        stored = ""
    missing = [path for path in outputs if not os.path.exists(path)]
    name = os.path.basename(stamp)
    if stored == wanted and not missing:
        print(f"{name}: inputs unchanged, stage not rerun")
        return 0
    reason = "missing " + " ".join(missing) if missing else "inputs changed"
    print(f"{name}: {reason}, running: {' '.join(command)}", flush=True)

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"{name}: command ended without {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
