#!/usr/bin/env python3
"""Compare the port slacks of a timing model with the flat slacks of the same block."""

import argparse
import sys

CHECKS = ("setup", "hold", "max", "min", "through_max", "through_min")


def read_slacks(path):
    """{(check, port): slack in ps or None} from a list that scripts/model_slacks.tcl wrote."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"model: FAIL: cannot read {path}: {error.strerror}")
    if lines[-1:] != ["# end"]:
        sys.exit(f"model: FAIL: {path} is cut short, with no '# end' line")

    slacks = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split(maxsplit=3)
        if len(words) < 3 or words[0] not in CHECKS:
            sys.exit(f"model: FAIL: {path} line {number} is not a slack: {line}")
        key = (words[0], words[1])
        if key in slacks:
            sys.exit(f"model: FAIL: {path} line {number} repeats {words[0]} at {words[1]}")
        if words[2] == "-":
            slacks[key] = None
            continue
        try:
            slacks[key] = float(words[2])
        except ValueError:
            sys.exit(f"model: FAIL: {path} line {number} is not a slack: {line}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="slacks with the timing model")
    parser.add_argument("--flat", required=True, help="slacks of the flat netlist with its parasitics")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference allowed where the model is optimistic, in ps")
    parser.add_argument("--pessimism", type=float,
                        help="largest difference allowed where the model is pessimistic, in ps (default: the tolerance)")
    parser.add_argument("--title", default="", help="first line of the report")
    parser.add_argument("--not-judged", action="append", default=[], metavar="PORT=REASON",
                        help="a port whose differences are shown but not judged, with the reason")
    args = parser.parse_args()

    pessimism = args.tolerance if args.pessimism is None else args.pessimism
    not_judged = {}
    for entry in args.not_judged:
        port, _, reason = entry.partition("=")
        if not port or not reason.strip():
            sys.exit(f"model: FAIL: --not-judged {entry} needs a port and a reason")
        not_judged[port] = reason.strip()

    model = read_slacks(args.model)
    flat = read_slacks(args.flat)
    faults = []
    rows = []

    # Every port and check in both lists, timed in both or in neither
    for key in sorted(set(model) | set(flat)):
        check, port = key
        if key not in model or key not in flat:
            side = "model" if key in model else "flat"
            faults.append(f"{check} at {port} is listed in the {side} slacks only")
            continue
        if (model[key] is None) != (flat[key] is None):
            timed = "model" if model[key] is not None else "flat"
            faults.append(f"{check} at {port} is timed in the {timed} view only")
            continue
        if model[key] is None:
            continue
        difference = model[key] - flat[key]
        rows.append((check, port, model[key], flat[key], difference))
        if port in not_judged:
            continue
        if difference > args.tolerance or -difference > pessimism:
            sense = "optimistic" if difference > 0 else "pessimistic"
            faults.append(f"{check} at {port}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps, "
                          f"model {sense} by {abs(difference):.1f} ps")

    if args.title:
        print(f"model: {args.title}")
    print(f"model: slack differences, model minus flat, positive where the model is optimistic, "
          f"tolerance {args.tolerance:.1f} ps optimistic and {pessimism:.1f} ps pessimistic")
    for port, reason in sorted(not_judged.items()):
        found = [row for row in rows if row[1] == port]
        if not found:
            faults.append(f"{port} is listed as not judged but has no timed check")
            continue
        shown = ", ".join(f"{row[0]} {row[4]:+.2f} ps" for row in found)
        print(f"model: not judged at {port} ({shown}): {reason}")
    judged = [row for row in rows if row[1] not in not_judged]
    for check in CHECKS:
        found = [row for row in judged if row[0] == check]
        if not found:
            print(f"model: {check:<11}   0 port paths")
            continue
        high = max(found, key=lambda row: row[4])
        low = min(found, key=lambda row: row[4])
        print(f"model: {check:<11} {len(found):3d} port paths, differences from {low[4]:+.2f} ps at {low[1]} "
              f"to {high[4]:+.2f} ps at {high[1]}")
    untimed = sorted({port for (check, port), slack in model.items() if slack is None
                      and flat.get((check, port), 0) is None
                      and all(model.get((other, port)) is None for other in CHECKS)})
    if untimed:
        print(f"model: {len(untimed)} ports with no check of their own in either view: {' '.join(untimed)}")
    for fault in faults:
        print(f"model: FAIL: {fault}")
    if faults:
        print(f"model: FAIL: {len(faults)} faults in {len(judged)} port paths")
    else:
        print(f"model: PASS: {len(judged)} port paths within {args.tolerance:.1f} ps optimistic "
              f"and {pessimism:.1f} ps pessimistic of flat timing")

    print()
    print(f"{'check':<12} {'port':<24} {'model ps':>10} {'flat ps':>10} {'difference':>10}")
    for check, port, model_slack, flat_slack, difference in rows:
        print(f"{check:<12} {port:<24} {model_slack:10.2f} {flat_slack:10.2f} {difference:+10.2f}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
