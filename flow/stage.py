#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs or its command has changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} does not exist")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    total.update("\0".join(command).encode())
    for name in sorted(os.environ):
        if name.startswith("SPE_"):
            total.update(f"{name}={os.environ[name]}".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    if "--" not in sys.argv:
        sys.exit("stage: give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    stamp = args.outputs[0] + ".sha256"
    wanted = digest(sorted(set(args.inputs)), command)
    if all(os.path.exists(path) for path in args.outputs) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: up to date")
                return

    for path in args.outputs + [stamp]:
        if os.path.exists(path):
            os.remove(path)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print(f"{args.name}: running, log in {args.log}", flush=True)
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(args.log) as log:
            tail = log.readlines()[-25:]
        sys.stderr.write("".join(tail))
        sys.exit(f"{args.name}: failed with exit code {result.returncode}, see {args.log}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.name}: did not write {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
