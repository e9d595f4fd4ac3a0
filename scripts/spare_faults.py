#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Bad layouts for the spare cell check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-pin", nargs=2, metavar=("SPARE", "REGISTER"),
                        help="move the spare's clock pin onto the net of the register's clock pin")
    parser.add_argument("--remove", help="drop the components whose names start with this")
    args = parser.parse_args()

    with open(args.def_file) as def_file:
        text = def_file.read()
    if args.clock_pin:
        spare, register = args.clock_pin
        spare_pin = f" ( {spare} CLK )"
        if spare_pin not in text:
            print(f"FAIL no pin{spare_pin}")
            return 1
        text = text.replace(spare_pin, "", 1)
        escaped = re.escape(register).replace(r"\[", r"\\\[").replace(r"\]", r"\\\]")
        match = re.search(r"\( %s\S* CLK \)" % escaped, text)
        if not match:
            print(f"FAIL no clock pin of {register}")
            return 1
        text = text[:match.end()] + spare_pin + text[match.end():]
    if args.remove:
        lines = text.split("\n")
        kept = [line for line in lines if not line.lstrip().startswith(f"- {args.remove}")]
        if len(kept) == len(lines):
            print(f"FAIL no component {args.remove}*")
            return 1
        text = "\n".join(kept)
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
