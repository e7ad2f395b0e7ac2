#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in every threshold flavour the netlists use."""

import argparse
import re
import sys
from pathlib import Path

KIT_FLAVOUR = "R"


def convert(text, flavour, flop_delay):
    out = []
    in_timing = False
    in_flop = False
    for line in text.splitlines():
        # Timing sections only feed specify blocks, which a functional run ignores
        if re.match(r"\s*// Timing\s*$", line):
            in_timing = True
            continue
        if in_timing:
            if re.match(r"\s*endspecify\b", line):
                in_timing = False
            continue

        # The timing checks drove the delayed copies of the pins, so read the pins
        if re.match(r"\s*wire\s+delayed_[A-Z]+(\s*,\s*delayed_[A-Z]+)*\s*;", line):
            continue
        line = re.sub(r"\bdelayed_([A-Z]+)\b", r"\1", line)

        if re.match(r"\s*module\b", line):
            in_flop = False
        if re.match(r"\s*altos_dff", line):
            in_flop = True

        # Flop outputs change a little after the clock edge, so that a flop on a
        # deeper branch of the zero-delay clock tree never sees the new value
        if in_flop and re.match(r"\s*buf \(QN?,", line):
            line = line.replace("buf (", f"buf #({flop_delay}) (", 1)

        out.append(line)
    text = "\n".join(out) + "\n"
    return re.sub(rf"_ASAP7_75t_{KIT_FLAVOUR}\b", f"_ASAP7_75t_{flavour}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--flavours", default="L R SL")
    parser.add_argument("--flop-delay", default="0.02", help="clock to output, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob(f"asap7sc7p5t_*_{KIT_FLAVOUR}VT_TT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no kit models in {args.kit}")

    text = ""
    for flavour in args.flavours.split():
        for source in sources:
            text += convert(source.read_text(), flavour, args.flop_delay)
    if re.search(r"\bspecify\b|\bdelayed_[A-Z]+\b", text):
        sys.exit("cell_models: a timing section was left in")

    Path(args.out).write_text(text)
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    print(f"cell_models: {modules} modules from {len(sources)} files in {args.out}")


if __name__ == "__main__":
    main()
