#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some outputs of the top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} output declarations of {port}")

        header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"{args.netlist}: {port} is not in the port list")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
