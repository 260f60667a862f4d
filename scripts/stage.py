#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, key, command):
    hasher = hashlib.sha256()
    hasher.update(key.encode())
    hasher.update("\0".join(command).encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(name.encode() + b"\0")
        with path.open("rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(chunk)
    return hasher.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: no command after --")
    split = argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--key", default="")
    parser.add_argument("--log")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]

    stamp = Path(args.stamp)
    wanted = digest(args.inputs, args.key, command)
    present = all(Path(name).exists() for name in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and present:
        print(f"stage: {stamp.stem} is up to date")
        return 0

    stamp.unlink(missing_ok=True)
    if args.log:
        Path(args.log).parent.mkdir(parents=True, exist_ok=True)
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    if result.returncode != 0:
        if args.log:
            print("".join(Path(args.log).read_text(errors="replace").splitlines(True)[-30:]))
            print(f"stage: {stamp.stem} failed, log in {args.log}")
        return result.returncode
    missing = [name for name in args.outputs if not Path(name).exists()]
    if missing:
        sys.exit(f"stage: {stamp.stem} left no {' '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
