#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path


def listed(pending, key):
    if not pending.exists():
        return None
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1].strip() if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("key")
    arguments = sys.argv[1:]
    if "--" not in arguments:
        print("usage: pending_gate.py [--pending FILE] KEY -- COMMAND ...")
        return 2
    split = arguments.index("--")
    args = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    if not command:
        print(f"{args.key}: no command given")
        return 2

    status = subprocess.run(command).returncode
    reason = listed(Path(args.pending), args.key)

    if status == 0 and reason is not None:
        print(f"{args.key}: passes but stands in {args.pending}; remove the row")
        return 1
    if status != 0 and reason:
        print(f"{args.key}: OPEN, listed in {args.pending}: {reason}")
        return 0
    if status != 0 and reason == "":
        print(f"{args.key}: listed in {args.pending} without a reason")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
