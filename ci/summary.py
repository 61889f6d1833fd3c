#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Print the CI steps' results and their count.")
    parser.add_argument("results", help="a file of lines: step, pass or fail, seconds, note (tab-separated)")
    parser.add_argument("--expect", type=int, default=0, help="steps that must have reported")
    args = parser.parse_args()

    rows = []
    path = Path(args.results)
    for line in path.read_text().splitlines() if path.is_file() else []:
        name, status, seconds, note = (line.split("\t") + ["", "", ""])[:4]
        rows.append((name, status, seconds, note))

    width = max((len(name) for name, *_ in rows), default=4)
    print(f"{'step':<{width}}  result  seconds")
    for name, status, seconds, note in rows:
        print(f"{name:<{width}}  {status:<6}  {seconds:>7}" + (f"  {note}" if note else ""))

    # A step that never reported counts as failed.
    passed = sum(status == "pass" for _, status, _, _ in rows)
    failed = len(rows) - passed + max(0, args.expect - len(rows))
    if args.expect > len(rows):
        print(f"{args.expect - len(rows)} of {args.expect} steps did not report")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
