#!/usr/bin/env python3

import subprocess
import sys

PENDING = "signoff/pending"


def listed(key):
    with open(PENDING) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not line.startswith("#") and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        print("usage: open_item.py KEY -- COMMAND...", file=sys.stderr)
        return 2
    key = sys.argv[1]
    reason = listed(key)
    status = subprocess.call(sys.argv[3:])

    # A listed item that passes must leave the list, and an unlisted miss fails.
    if status == 0 and reason is not None:
        print(f"STALE {key}: passes but is listed as open in {PENDING}")
        return 1
    if status != 0 and reason is not None:
        print(f"OPEN {key}: exit {status}; listed: {reason}")
        return 0
    if status != 0:
        print(f"FAIL {key}: exit {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
