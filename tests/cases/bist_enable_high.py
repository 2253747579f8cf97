#!/usr/bin/env python3
import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one macro's BIST enable pin tied high.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="\\u_core.u_tap_ram0.u_macro")
    parser.add_argument("--pin", default="A_BIST_EN")
    args = parser.parse_args()

    text = open(args.netlist).read()
    match = re.search(r"\s" + re.escape(args.instance) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"bist enable: instance {args.instance} not found")
    end = text.find(";", match.end())
    pin = re.compile(r"\." + args.pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, match.end(), end)
    if not pin:
        raise SystemExit(f"bist enable: {args.instance} has no {args.pin} pin")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(text[:pin.start(1)] + "1'b1" + text[pin.end(1):])
    print(f"bist enable: {args.pin} of {args.instance} tied high")


if __name__ == "__main__":
    main()
