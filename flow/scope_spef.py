#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a block's SPEF as seen from a wrapper that holds it as one instance.")
    parser.add_argument("spef")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.spef) as source:
        lines = iter(source)
        header = []
        for line in lines:
            if line.startswith("*NAME_MAP"):
                break
            header.append(line)
        else:
            sys.exit(f"scope_spef: {args.spef} has no name map")

        # The name map comes before the ports, so it is held until they are read.
        names = []
        for line in lines:
            if line.startswith("*PORTS"):
                break
            names.append(line)
        else:
            sys.exit(f"scope_spef: {args.spef} has no ports")
        ports = []
        rest = []
        for line in lines:
            if line.startswith("*D_NET"):
                rest.append(line)
                break
            ports.append(line)
        port_names = {line.split()[0] for line in ports if line.strip()}
        if not port_names:
            sys.exit(f"scope_spef: {args.spef} lists no ports")

        # The timer's read_spef -path leaves the block's port nets without
        # their wires, because their nodes become hierarchical pins that no
        # driver or load of the wrapper reaches. Every name but the ports
        # therefore gets the instance path, and each port net is the
        # wrapper's own net of the same name.
        mapped = 0
        with open(args.output, "w") as output:
            output.writelines(header)
            output.write("*NAME_MAP\n")
            for line in names:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[1] not in port_names:
                    line = f"{fields[0]} {args.instance}/{fields[1]}\n"
                    mapped += 1
                elif fields and len(fields) != 2:
                    sys.exit(f"scope_spef: cannot read the name map line '{line.strip()}'")
                output.write(line)
            output.write("*PORTS\n")
            output.writelines(ports)
            output.writelines(rest)
            nets = len(rest)
            for line in lines:
                if line.startswith("*D_NET"):
                    nets += 1
                output.write(line)
    if not mapped or not nets:
        sys.exit(f"scope_spef: {args.spef} gave {mapped} names and {nets} nets")
    print(f"scope_spef: {args.output}, {mapped} names under {args.instance}, {len(port_names)} ports, {nets} nets")


if __name__ == "__main__":
    main()
