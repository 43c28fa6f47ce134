#!/usr/bin/env python3
"""Compare two port_slacks.tcl reports, figure by figure, within a tolerance."""

import argparse
import sys


def read_report(path):
    slacks = {}
    done = False
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0] not in ("slack", "slack:"):
                continue
            if words == ["slack:", "done"]:
                done = True
                continue
            if len(words) != 6 or words[2] != "setup" or words[4] != "hold":
                raise ValueError(f"{path}: unread line: {line.strip()}")
            slacks[words[1]] = {"setup": words[3], "hold": words[5]}
    if not done:
        with open(path) as report:
            errors = [line.strip() for line in report if line.startswith("Error")]
        raise ValueError(f"{path}: the session did not finish" + (f" ({errors[-1]})" if errors else ""))
    if not slacks:
        raise ValueError(f"{path}: no slack lines")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--skip", action="append", default=[], help="a figure that the candidate lacks by design")
    args = parser.parse_args()

    try:
        reference = read_report(args.reference)
        candidate = read_report(args.candidate)
    except (OSError, ValueError) as error:
        print(f"{args.label}: {error}")
        return 1

    failures = 0
    print(f"{args.label}: {'group':<16} {'check':<6} {'reference':>10} {'candidate':>10} {'diff ps':>8}")
    for group in [name for name in reference if name not in args.skip]:
        for check in ("setup", "hold"):
            expected = reference[group][check]
            found = candidate.get(group, {}).get(check)
            if found is None:
                verdict, diff = "MISSING", ""
            elif expected == "none" or found == "none":
                verdict = "ok" if expected == found else "DIFFERS"
                diff = ""
            else:
                difference = (float(found) - float(expected)) * 1000.0
                diff = f"{difference:+.1f}"
                verdict = "ok" if abs(difference) <= args.tolerance_ps else "DIFFERS"
            if verdict != "ok":
                failures += 1
            print(f"{args.label}: {group:<16} {check:<6} {expected:>10} {found or '-':>10} {diff:>8} {verdict}")
    for group in candidate:
        if group not in reference and group not in args.skip:
            print(f"{args.label}: {group}: not in the reference")
            failures += 1

    if failures:
        print(f"{args.label}: FAIL, {failures} figures beyond {args.tolerance_ps} ps or missing")
        return 1
    print(f"{args.label}: PASS, every figure within {args.tolerance_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
