#!/usr/bin/env python3
"""Passes a bench log only when the bench said BENCH PASS and reported no failure.

    python3 scripts/check_bench_log.py LOG [LOG..]

The simulator exits 0 when the bench fails, so its exit code alone passes a failing run. A log fails on any line
that begins with BENCH FAIL or ERROR (the bench's own errors and those of bound checkers), and when no line reads
BENCH PASS, as after a crash or a run cut short. Each failing log gets one line with the reason.
"""

import argparse
import sys
from pathlib import Path

FAILING = ("BENCH FAIL", "ERROR")


def verdict(path):
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        return f"cannot read the log ({error.strerror})"
    for number, line in enumerate(lines, 1):
        if line.strip().startswith(FAILING):
            return f"line {number}: {line.strip()[:200]}"
    if not any(line.strip() == "BENCH PASS" for line in lines):
        return f"no BENCH PASS line in {len(lines)} lines"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()

    failed = 0
    for path in args.logs:
        reason = verdict(path)
        if reason:
            print(f"bench log: FAIL {path}, {reason}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
