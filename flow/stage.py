#!/usr/bin/env python3
"""Runs a flow stage only when the content of its inputs or its command changed.

    stage.py --stamp FILE [--log FILE] --outputs OUT.. --inputs IN.. -- COMMAND..
"""

import argparse
import hashlib
import os
import subprocess
import sys


# The stamp is a SHA-256 over the command and every input file (folders whole)
def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in inputs:
        files = [path]
        if os.path.isdir(path):
            files = sorted(
                os.path.join(folder, name)
                for folder, _, names in os.walk(path)
                for name in names
            )
        for name in files:
            total.update(b"\0" + name.encode() + b"\0")
            with open(name, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: missing input {' '.join(missing)}")

    wanted = digest(command, args.inputs)
    name = os.path.basename(args.stamp).rsplit(".", 1)[0]
    if os.path.exists(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as stream:
            if stream.read().strip() == wanted:
                print(f"stage {name}: inputs unchanged, kept")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"stage {name}: {' '.join(command)}", flush=True)
    if args.log:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    if result.returncode:
        if args.log:
            with open(args.log) as log:
                sys.stdout.writelines(log.readlines()[-30:])
        print(f"stage {name}: failed with exit {result.returncode}")
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: did not write {' '.join(missing)}")
        return 1
    with open(args.stamp, "w") as stream:
        stream.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
