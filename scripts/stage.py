#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    # A stage runs again when the key of the stage before it, the content of its inputs or its
    # settings differ from those of its last successful run, or when an output is missing.
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--after", default="")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    key = hashlib.sha256()
    if args.after:
        previous = os.path.join(args.stamps, args.after + ".key")
        if not os.path.exists(previous):
            sys.exit(f"{args.name}: stage {args.after} has not run")
        with open(previous) as handle:
            key.update(handle.read().encode())
    for path in args.inputs:
        if not os.path.exists(path):
            sys.exit(f"{args.name}: input {path} is missing")
        key.update(path.encode())
        key.update(file_digest(path).encode())
    key.update(args.settings.encode())
    key = key.hexdigest()

    stamp = os.path.join(args.stamps, args.name + ".key")
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if os.path.exists(stamp) and outputs_present:
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"{args.name}: up to date")
                return 0

    os.makedirs(args.stamps, exist_ok=True)
    os.makedirs(os.path.dirname(args.log), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"{args.name}: running, log in {args.log}")
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "30", args.log])
        print(f"{args.name}: failed after {elapsed:.0f} s (exit {result.returncode})")
        return 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: finished without {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
