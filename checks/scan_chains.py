#!/usr/bin/env python3
"""Chain lengths and polarity seen in the scan flush against the layout flow's chain reports."""

import argparse
import re
import sys
from pathlib import Path

REPORT_LINE = re.compile(r"chain (\d+): (\d+) flops, (\S+) to (\S+)$")
FLUSH_LINE = re.compile(r"CHAIN (\d+) length (?:none|(\d+) inverting ([01]) mismatches (\d+) of (\d+))$")


def read_report(path, chains):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(chains)):
        raise ValueError(f"{path}: chains {sorted(lengths)}, expected 0 to {chains - 1}")
    return [lengths[chain] for chain in range(chains)]


def read_flush(path):
    seen = {}
    for line in Path(path).read_text().splitlines():
        match = FLUSH_LINE.match(line.strip())
        if match:
            chain = int(match.group(1))
            if match.group(2) is None:
                seen[chain] = None
            else:
                seen[chain] = tuple(int(match.group(index)) for index in range(2, 6))
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, help="scan flush simulation log")
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--way-report", help="chain report of the way, for the whole engine")
    parser.add_argument("--ways", type=int, default=0)
    parser.add_argument("--chains", type=int, default=8, help="chains per level")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--seconds", default="?")
    args = parser.parse_args()

    try:
        expected = read_report(args.report, args.chains)
        if args.ways:
            way = read_report(args.way_report, args.chains)
            expected += way * args.ways
        seen = read_flush(args.log)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    wrong = []
    for chain, length in enumerate(expected):
        want_invert = length % 2
        result = seen.get(chain, "missing")
        if result == "missing":
            text = "no result in the simulation log"
        elif result is None:
            text = "output never known, chain broken or longer than the flush"
        else:
            found, invert, mismatches, compared = result
            problems = []
            if found != length:
                problems.append(f"length {found}, reported {length}")
            if found > args.max_length:
                problems.append(f"over {args.max_length}")
            if invert != (found % 2) or invert != want_invert:
                problems.append("wrong polarity")
            if mismatches:
                problems.append(f"{mismatches} of {compared} bits wrong")
            text = ", ".join(problems) if problems else "ok"
            text = f"{found} flops, {'inverting' if invert else 'non-inverting'}, {text}"
        if not text.endswith(", ok"):
            wrong.append(chain)
        print(f"chain {chain}: {text}")

    extra = sorted(set(seen) - set(range(len(expected))))
    if extra:
        wrong += extra
        print(f"chains in the log but not in the reports: {extra}")

    lengths = [result[0] for result in seen.values() if result not in (None, "missing")]
    span = f"{min(lengths)} to {max(lengths)} flops" if lengths else "no lengths"
    if wrong:
        print(f"FAIL {args.name}: {len(wrong)} of {len(expected)} chains wrong ({' '.join(map(str, wrong))}), "
              f"{span}, limit {args.max_length}, {args.seconds} s")
        return 1
    print(f"PASS {args.name}: {len(expected)} chains of {span} as reported, polarity as reported, "
          f"limit {args.max_length}, {args.seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
