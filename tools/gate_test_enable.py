#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)", re.S)

TIE_LOW = {
    "sky130_fd_sc_hd__conb_1": "LO",
    "sg13g2_tielo": "L_LO",
}


def net_pattern(net):
    return re.compile(r"(?<![\w\\$])" + re.escape(net.strip()) + r"(?![\w\[$])")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", required=True, help="test-enabled clock gate cell")
    parser.add_argument("--pin", default="SCE")
    parser.add_argument("--enable", default="scan_en")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if not re.search(r"^\s*input\s+%s\s*;" % re.escape(args.enable), text, re.M):
        sys.exit(f"{args.netlist}: no input port {args.enable}")

    instances = list(INSTANCE.finditer(text))
    tied_low = {}
    for match in instances:
        pin = TIE_LOW.get(match.group(2))
        if pin:
            for name, net in CONNECTION.findall(match.group(4)):
                if name == pin:
                    tied_low[net.strip()] = match

    # gatesyn ties the test enable of the gates that it infers low, so their
    # registers would clock only by chance in shift. Each such pin is moved to
    # scan_en, and a tie cell that is left unread is removed.
    gates = 0
    rewired = 0
    released = set()
    pieces = []
    last = 0
    for match in instances:
        if match.group(2) != args.gate:
            continue
        gates += 1
        body = match.group(4)
        connections = dict((name, net.strip()) for name, net in CONNECTION.findall(body))
        net = connections.get(args.pin)
        if net is None:
            sys.exit(f"{match.group(3).strip()}: no {args.pin} connection")
        if net == args.enable:
            continue
        if net not in tied_low:
            sys.exit(f"{match.group(3).strip()}: {args.pin} on {net}, neither {args.enable} nor a tie-low cell")
        new_body = re.sub(r"\.%s\(.*?\)" % args.pin, f".{args.pin}({args.enable})", body, flags=re.S)
        pieces.append(text[last:match.start(4)])
        pieces.append(new_body)
        last = match.end(4)
        rewired += 1
        released.add(net)
    pieces.append(text[last:])
    text = "".join(pieces)

    removed = 0
    for net in sorted(released):
        tie = tied_low[net]
        uses = len(net_pattern(net).findall(text))
        # One use is the tie cell's own pin and one is the wire declaration.
        if uses <= 2:
            text = text.replace(tie.group(0), "", 1)
            text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", "", text, count=1, flags=re.M)
            removed += 1

    open(args.output, "w").write(text)
    print(f"{gates} clock gates of {args.gate}, {rewired} test enables moved to {args.enable}, {removed} tie cells removed")


if __name__ == "__main__":
    main()
