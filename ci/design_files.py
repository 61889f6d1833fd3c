#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def listed(path):
    words = []
    for line in Path(path).read_text().splitlines():
        words += line.split("//", 1)[0].split()
    return words


def main():
    parser = argparse.ArgumentParser(description="Compare each design description's RTL with its kit's file list.")
    parser.add_argument("pairs", nargs="*", default=["designs/hap.json=rtl/files_sky130.f", "designs/hap_ihp.json=rtl/files_ihp.f"],
                        help="DESIGN.json=FILES.f")
    parser.add_argument("--write", action="store_true", help="copy each file list into its design description")
    args = parser.parse_args()

    failed = 0
    for pair in args.pairs:
        design, file_list = pair.split("=", 1)
        stated = json.loads(Path(design).read_text()).get("files") or []
        wanted = listed(file_list)
        if stated == wanted:
            print(f"pass {design}: the {len(wanted)} files of {file_list}")
            continue
        if args.write:
            text = Path(design).read_text()
            described = json.loads(text)
            described["files"] = wanted
            Path(design).write_text(json.dumps(described, indent=2) + "\n")
            print(f"wrote the {len(wanted)} files of {file_list} into {design}")
            continue
        failed += 1
        missing = [name for name in wanted if name not in stated]
        extra = [name for name in stated if name not in wanted]
        print(f"FAIL {design} differs from {file_list}")
        for name in missing:
            print(f"  not in {design}: {name}")
        for name in extra:
            print(f"  not in {file_list}: {name}")
        if not missing and not extra:
            print("  the same files in another order")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
