#!/usr/bin/env python3
"""Each SRAM macro's power in a sign-off run against its full-load estimate.

The static drop analysis of a sign-off run is fed with the power of every
instance, taken from that run's power analysis of the workload. This script
reads those figures for the SRAM macros (the watts list of the run's
ir/VDD.tcl), finds each macro's kind in the level's final netlist, and checks
that every macro draws at least the full-load estimate of its kind, so that
the drop was judged with no less than the planned macro power. It fails when
a file is missing, when no figure is found for a macro of the netlist, or
when a macro is below its estimate.
"""

import argparse
import re
import sys

# Full-load estimates, in watts (doc/plan.rst, Power grid)
ESTIMATE = {
    "fakeram_256x128": 3.0e-3,
    "fakeram_256x64": 2.0e-3,
}


def netlist_macros(path):
    """Instance name -> macro kind, for every SRAM macro in a netlist."""
    macros = {}
    pattern = re.compile(r"^\s*(fakeram_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                macros[name] = match.group(1)
    return macros


def run_watts(path):
    """Instance name -> watts from a sign-off run's drop analysis script."""
    with open(path) as script:
        text = script.read()
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    if not match:
        raise ValueError(f"no watts list in {path}")
    tokens = re.findall(r'"([^"]*)"', match.group(1))
    if not tokens or len(tokens) % 2:
        raise ValueError(f"the watts list in {path} does not pair names with figures")
    return {name.replace("\\", ""): float(value) for name, value in zip(tokens[::2], tokens[1::2])}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--watts", required=True, help="ir/VDD.tcl of the level's sign-off run")
    parser.add_argument("--count", type=int, required=True, help="macros the level must hold")
    parser.add_argument("--name", required=True, help="name printed with the verdict")
    args = parser.parse_args()

    try:
        macros = netlist_macros(args.netlist)
        watts = run_watts(args.watts)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    failures = []
    if len(macros) != args.count:
        failures.append(f"{len(macros)} macros in {args.netlist}, not {args.count}")
    lowest = None
    for name, kind in sorted(macros.items()):
        if kind not in ESTIMATE:
            failures.append(f"{name} is a {kind}, which has no estimate")
            continue
        if name not in watts:
            failures.append(f"no power figure for {name}")
            continue
        ratio = watts[name] / ESTIMATE[kind]
        print(f"  {name} ({kind}): {watts[name] * 1e3:.3f} mW, estimate {ESTIMATE[kind] * 1e3:.1f} mW")
        if ratio < 1.0:
            failures.append(f"{name} draws {watts[name] * 1e3:.3f} mW, under its {ESTIMATE[kind] * 1e3:.1f} mW")
        if lowest is None or ratio < lowest[0]:
            lowest = (ratio, name)
    if failures:
        for failure in failures:
            print(f"FAIL {args.name}: {failure}")
        return 1
    print(f"PASS {args.name}: {len(macros)} macros at or above their full-load estimate, "
          f"lowest {lowest[1]} at {lowest[0]:.2f} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
