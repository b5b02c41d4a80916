#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("instance", help="scan flop, as in the members list")
    parser.add_argument("fault", choices=["open-si", "se-low"])
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # The instance statement runs from its name to the next semicolon.
    escaped = "\\" + args.instance + " "
    start = text.find(escaped + " (")
    if start < 0:
        start = text.find(" " + args.instance + " (")
    if start < 0:
        sys.exit(f"no instance {args.instance} in {args.source}")
    end = text.index(";", start)
    statement = text[start:end]

    # open-si puts SI back on the flop's own QN, as before stitching, so the
    # chain is cut there. se-low leaves the chain whole in the netlist and the
    # flop captures D during shift.
    if args.fault == "open-si":
        output = re.search(r"\.QN\(([^()]*)\)", statement)
        if output is None:
            sys.exit(f"{args.instance} has no QN connection")
        changed, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({output.group(1)})", statement)
    else:
        changed, count = re.subn(r"\.SE\([^()]*\)", lambda _: ".SE(1'b0)", statement)
    if count != 1:
        sys.exit(f"{args.instance} has no single pin to change")

    with open(args.target, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{args.fault} on {args.instance} in {args.target}")


if __name__ == "__main__":
    main()
